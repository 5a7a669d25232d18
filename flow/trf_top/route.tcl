set previous_stage groute
set corners {ss_100C_1v60 ff_n40C_1v95}
set ::clock_tree_built 1
source flow/trf_top/setup.tcl

# GLOBAL ROUTE
# The routes are made again from the saved database with the same layers
# and adjustments. Without -allow_congestion the router stops on any
# overflow, so no detailed route starts on a congested global route.
set_routing_layers -signal met1-met4 -clock met1-met4
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0.0
}
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/route.congestion.rpt

# Nor does it start while setup misses by more than 3% of the period at the
# slow corner on the global routes.
estimate_parasitics -global_routing
report_top_timing route_start
set worst [expr {1e9 * [sta::worst_slack_scene [sta::find_scene ss_100C_1v60] max]}]
if {$worst < -0.25} {
  error [format "route: setup misses by %.3f ns at the slow corner; no detailed route" $worst]
}

# TRUNK GUIDES
# The trunk, the arms and the branches run on met4 and met5: met4 up the
# west channel and through the tile gaps, met5 along the spine in the band
# that the power grid leaves free. The clock layer rule of a second global
# route reaches only the nets that drive no sink, so the guides of those nets
# are taken from it and every other net keeps the guides of the first.
proc read_guide_file {file} {
  set channel [open $file]
  set guides [dict create]
  set net {}
  set lines {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "("} {
      continue
    } elseif {$line eq ")"} {
      dict set guides $net $lines
      set net {}
      set lines {}
    } elseif {$net eq {}} {
      set net $line
    } else {
      lappend lines $line
    }
  }
  close $channel
  return $guides
}

set trunk_nets {clk clk_trunk_* clk_root_net clk_arm_* clk_branch_*}
write_guides $build_dir/route.signal.guide
set_routing_layers -signal met1-met4 -clock met4-met5
global_route -allow_congestion
write_guides $build_dir/route.trunk.guide
set signal_guides [read_guide_file $build_dir/route.signal.guide]
set trunk_guides [read_guide_file $build_dir/route.trunk.guide]
set channel [open $build_dir/route.guide w]
set taken 0
dict for {net lines} $signal_guides {
  foreach pattern $trunk_nets {
    if {[string match $pattern $net]} {
      set lines [dict get $trunk_guides $net]
      incr taken
      break
    }
  }
  puts $channel $net
  puts $channel "("
  foreach line $lines {
    puts $channel $line
  }
  puts $channel ")"
}
close $channel
puts "trunk guides: $taken nets on met4 and met5"
read_guides $build_dir/route.guide

# MET5 FOR THE TRUNK ALONE
# The top keeps met5 for the supplies and the clock trunk. The router leaves
# its guides where a wire is cheaper a layer up, and so put some sixty
# signal nets on met5 with a top layer of met5. While it runs, met5 is
# blocked outside the trunk's guides, and in later passes outside the
# trunk's own met5 wires. A top layer of met4 would not serve: the router
# then routes the trunk again below met5.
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

# The trunk's met5 wires, each widened by a track's spacing.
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
        lappend boxes [list [expr {[$shape xMin] - 800}] [expr {[$shape yMin] - 800}] \
          [expr {[$shape xMax] + 800}] [expr {[$shape yMax] + 800}]]
      }
    }
  }
  return $boxes
}

# Each met5 guide is opened by one routing cell above and below: the free
# met5 tracks along the spine can lie in the next row of cells, and an arm
# whose guide missed them was routed on met1 to met4 200 um away.
set guide_boxes {}
foreach net [[ord::get_db_block] getNets] {
  if {[trunk_net $net]} {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq "met5"} {
        set box [$guide getBox]
        set cell_height [expr {min([$box dx], [$box dy])}]
        lappend guide_boxes [list [$box xMin] [expr {[$box yMin] - $cell_height}] \
          [$box xMax] [expr {[$box yMax] + $cell_height}]]
      }
    }
  }
}
set blockages [block_met5 $guide_boxes]
puts "met5: [llength $guide_boxes] trunk guides, [llength $blockages] blockages"

# DETAILED ROUTE
detailed_route -bottom_routing_layer met1 -top_routing_layer met5 \
  -output_drc $build_dir/reports/route.drc.rpt -verbose 1
unblock $blockages
set blockages [block_met5 [trunk_met5_boxes]]
set strays [met5_nets]
if {[llength $strays] > 0} {
  puts "met5: [llength $strays] nets besides the trunk, routed again"
  foreach net $strays {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -bottom_routing_layer met1 -top_routing_layer met5 \
    -output_drc $build_dir/reports/route.drc.rpt -verbose 1
}

# ANTENNAS
# Diodes on the detailed routes, each round routed again, until the check
# is clean.
proc antenna_nets {} {
  tee -variable text -quiet {check_antennas}
  if {![regexp {Found ([0-9]+) net violations} $text -> count]} {
    error "route: no antenna count in the check's output"
  }
  return $count
}
set round 0
while {[set violations [antenna_nets]] > 0} {
  puts "route: antenna round $round, $violations nets"
  if {$round == 3} {
    error "route: $violations nets still break an antenna rule after 3 rounds"
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
  check_placement
  detailed_route -bottom_routing_layer met1 -top_routing_layer met5 \
    -output_drc $build_dir/reports/route.drc.rpt -verbose 1
  incr round
}

# ANTENNAS AS OPENROAD SEES THEM
# The router's check passed six nets that OpenROAD's check, which sign-off
# runs, finds over the ratio at an SRAM data pin, a lane's scan input or a
# scan data pin beside them. OpenROAD's check runs on the routed DEF, each
# pin that it names gets a diode on a free site beside it, and the router
# connects the diodes, for up to three rounds.
source flow/trf_top/htree.tcl

proc openroad_antenna_pins {round} {
  global build_dir
  set def $build_dir/reports/route.antenna$round.def
  set report $build_dir/reports/route.openroad_antenna$round.rpt
  set log $build_dir/logs/route.antenna$round.log
  file delete -force $report
  write_def $def
  if {[catch {exec env ANTENNA_DEF=$def ANTENNA_REPORT=$report openroad -exit -no_init -no_splash \
      flow/trf_top/antenna_check.tcl >& $log}]} {
    error "route: OpenROAD's antenna check failed, see $log"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {antenna check: ([0-9]+) nets} $text -> count] || ![file exists $report]} {
    error "route: no count or report from OpenROAD's antenna check, see $log"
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
    error "route: OpenROAD's antenna check found $count nets but no pin in $report"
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
    error "route: no instance for antenna pin $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "route: no pin $pin_name"
  }
  set box [$iterm getBBox]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] $name]
  place_clock_cell $diode [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] 30
  [$diode findITerm DIODE] connect [$iterm getNet]
}

set round 0
while {[llength [set pins [openroad_antenna_pins $round]]] > 0} {
  puts "route: OpenROAD antenna round $round, [llength $pins] pins: [lrange $pins 0 5]"
  if {$round == 3} {
    error "route: [llength $pins] pins still over an antenna ratio in OpenROAD's check after 3 rounds"
  }
  set index 0
  foreach entry $pins {
    add_antenna_diode antenna_signoff_${round}_$index [lindex $entry 1]
    incr index
  }
  global_connect
  check_placement
  detailed_route -bottom_routing_layer met1 -top_routing_layer met5 \
    -output_drc $build_dir/reports/route.drc.rpt -verbose 1
  incr round
}
puts "route: OpenROAD's antenna check clean after $round rounds"
check_antennas -report_file $build_dir/reports/route.antenna.rpt
unblock $blockages

# Any net but the trunk on met5 fails the stage.
set strays [met5_nets]
if {[llength $strays] > 0} {
  error "route: [llength $strays] nets besides the clock trunk on met5: [lmap net [lrange $strays 0 9] {$net getName}]"
}
puts "route: no net but the clock trunk on met5"

report_stage route
save_stage route
