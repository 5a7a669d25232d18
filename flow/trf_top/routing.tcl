# MET5 FOR THE TRUNK ALONE
# The top keeps met5 for the supplies and the clock trunk. The router leaves
# its guides where a wire is cheaper a layer up, and so put some sixty
# signal nets on met5 with a top layer of met5. While it runs, met5 is
# blocked outside the trunk's guides, and in later passes outside the
# trunk's own met5 wires. A top layer of met4 would not serve: the router
# then routes the trunk again below met5.
set trunk_nets {clk clk_trunk_* clk_root_net clk_arm_* clk_branch_*}

proc trunk_net {net} {
  global trunk_nets
  foreach pattern $trunk_nets {
    if {[string match $pattern [$net getName]]} {
      return 1
    }
  }
  return 0
}

# Blockages on met5 over the die but the boxes given.
proc block_met5 {boxes} {
  set block [ord::get_db_block]
  set met5 [[ord::get_db_tech] findLayer met5]
  set die [$block getDieArea]
  set edges [list [$die yMin] [$die yMax]]
  foreach box $boxes {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  set edges [lsort -integer -unique $edges]
  set blockages {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$y1 <= $bottom && $y2 >= $top} {
        lappend spans [list $x1 $x2]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend blockages [odb::dbObstruction_create $block $met5 $x $bottom $x1 $top]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < [$die xMax]} {
      lappend blockages [odb::dbObstruction_create $block $met5 $x $bottom [$die xMax] $top]
    }
  }
  return $blockages
}

proc unblock {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

# Nets other than the trunk with wires on met5.
proc met5_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [trunk_net $net]} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# The trunk's met5 wires, each widened by twice met5's spacing, the spacing
# of the trunk's non-default rule. At one spacing the blockages broke that
# rule, and the router moved the trunk down to met1 to clear it. The band is
# still too narrow for another wire beside the trunk.
proc trunk_met5_boxes {} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![trunk_net $net] || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
        lappend boxes [list [expr {[$shape xMin] - 3200}] [expr {[$shape yMin] - 3200}] \
          [expr {[$shape xMax] + 3200}] [expr {[$shape yMax] + 3200}]]
      }
    }
  }
  return $boxes
}

# Length of the trunk's met5 wires in um.
proc trunk_met5_length {} {
  set length 0
  foreach box [trunk_met5_boxes] {
    lassign $box x1 y1 x2 y2
    incr length [expr {max($x2 - $x1, $y2 - $y1) - 6400}]
  }
  return [expr {$length / double([[ord::get_db_block] getDefUnits])}]
}

# ANTENNAS
# Diodes on the detailed routes, each round routed again, until the
# router's check is clean.
proc antenna_nets {} {
  tee -variable text -quiet {check_antennas}
  if {![regexp {Found ([0-9]+) net violations} $text -> count]} {
    error "no antenna count in the check's output"
  }
  return $count
}

# ANTENNAS AS OPENROAD SEES THEM
# The router's check passed six nets that OpenROAD's check, which sign-off
# runs, finds over the ratio at an SRAM data pin, a lane's scan input or a
# scan data pin beside them. OpenROAD's check runs on the routed DEF, each
# pin that it names gets a diode on a free site beside it, and the router
# connects the diodes, for up to three rounds.
proc openroad_antenna_pins {stage round} {
  global build_dir
  set def $build_dir/reports/$stage.antenna$round.def
  set report $build_dir/reports/$stage.openroad_antenna$round.rpt
  set log $build_dir/logs/$stage.antenna$round.log
  file delete -force $report
  write_def $def
  if {[catch {exec env ANTENNA_DEF=$def ANTENNA_REPORT=$report openroad -exit -no_init -no_splash \
      flow/trf_top/antenna_check.tcl >& $log}]} {
    error "$stage: OpenROAD's antenna check failed, see $log"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {antenna check: ([0-9]+) nets} $text -> count] || ![file exists $report]} {
    error "$stage: no count or report from OpenROAD's antenna check, see $log"
  }
  set channel [open $report]
  set pins {}
  set net {}
  set pin {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin {}
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne {}} {
      if {[lsearch -exact $pins [list $net $pin]] < 0} {
        lappend pins [list $net $pin]
      }
    }
  }
  close $channel
  if {[llength $pins] == 0 && $count > 0} {
    error "$stage: OpenROAD's antenna check found $count nets but no pin in $report"
  }
  return $pins
}

proc add_antenna_diode {name pin_name} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set pin_name [string map {\\ {}} $pin_name]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "$stage: no instance for antenna pin $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "$stage: no pin $pin_name"
  }
  set box [$iterm getBBox]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] $name]
  place_clock_cell $diode [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] 30
  [$diode findITerm DIODE] connect [$iterm getNet]
}

# A diode did not mend an SRAM input that OpenROAD's check finds over the
# met4 side-area ratio: the check leaves the diode's area out at that pin
# while the router's own check passes it. Nor did one mend a register's
# reset pin whose met1 side area stayed at 459 against 400. A pin that the
# round's diode leaves over the ratio gets a buffer of its own beside it, so
# that the long net ends on a cell's input and the pin sees only the few
# microns from the buffer. The nets are routed again on fresh guides.
proc macro_pin {pin_name} {
  set pin_name [string map {\\ {}} $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

proc buffer_macro_pins {stage round pin_names} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  global_route -start_incremental
  set index 0
  foreach pin_name $pin_names {
    set pin_name [string map {\\ {}} $pin_name]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set box [$iterm getBBox]
    set name antenna_buffer_${stage}_${round}_$index
    set buffer [insert_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} $pin_name]] -buffer_cell sky130_fd_sc_hd__buf_2 \
      -buffer_name $name -net_name ${name}_net]
    place_clock_cell $buffer [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] 30
    $buffer setPlacementStatus FIRM
    puts "$stage: buffer [$buffer getName] before $pin_name"
    incr index
  }
  global_route -end_incremental
}

# CLOSING THE ROUTES
# After a detailed route with no blockage left: met5 is blocked outside the
# trunk's own met5 wires, stray nets are routed again, antennas are repaired
# against both checks, and any net but the trunk left on met5 fails.
proc close_routes {stage} {
  global build_dir
  set trunk_before [trunk_met5_length]
  set blockages [block_met5 [trunk_met5_boxes]]
  set strays [met5_nets]
  if {[llength $strays] > 0} {
    puts "met5: [llength $strays] nets besides the trunk, routed again"
    foreach net $strays {
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route -bottom_routing_layer met1 -top_routing_layer met5 \
      -output_drc $build_dir/reports/$stage.drc.rpt -verbose 1
  }
  set round 0
  while {[set violations [antenna_nets]] > 0} {
    puts "$stage: antenna round $round, $violations nets"
    if {$round == 3} {
      error "$stage: $violations nets still break an antenna rule after 3 rounds"
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
    check_placement
    detailed_route -bottom_routing_layer met1 -top_routing_layer met5 \
      -output_drc $build_dir/reports/$stage.drc.rpt -verbose 1
    incr round
  }
  set round 0
  while {[llength [set pins [openroad_antenna_pins $stage $round]]] > 0} {
    puts "$stage: OpenROAD antenna round $round, [llength $pins] pins: [lrange $pins 0 5]"
    if {$round == 3} {
      error "$stage: [llength $pins] pins still over an antenna ratio in OpenROAD's check after 3 rounds"
    }
    set index 0
    set buffered {}
    foreach entry $pins {
      lassign $entry net pin
      if {$round > 0} {
        lappend buffered $pin
      } else {
        add_antenna_diode antenna_${stage}_${round}_$index $pin
        incr index
      }
    }
    if {[llength $buffered] > 0} {
      buffer_macro_pins $stage $round $buffered
    }
    global_connect
    check_placement
    detailed_route -bottom_routing_layer met1 -top_routing_layer met5 \
      -output_drc $build_dir/reports/$stage.drc.rpt -verbose 1
    incr round
  }
  puts "$stage: OpenROAD's antenna check clean after $round rounds"
  check_antennas -report_file $build_dir/reports/$stage.antenna.rpt
  unblock $blockages
  set strays [met5_nets]
  if {[llength $strays] > 0} {
    error "$stage: [llength $strays] nets besides the clock trunk on met5: [lmap net [lrange $strays 0 9] {$net getName}]"
  }
  puts "$stage: no net but the clock trunk on met5"

  # The later passes may move the trunk too, so it must keep its met5.
  set trunk_after [trunk_met5_length]
  puts [format "%s: clock trunk %.0f um on met5, %.0f um before the later passes" $stage $trunk_after $trunk_before]
  if {$trunk_after < 0.9 * $trunk_before || $trunk_after == 0} {
    error "$stage: the clock trunk lost its met5 wires"
  }
}
