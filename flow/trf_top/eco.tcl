# Each step is a session of its own, in one mode: the first starts from the
# route stage, a later one from the step before it. A round is a step in
# the functional mode and one in shift mode, whose constraints time the
# reset and scan ports as data.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 0}]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : 0}]
set previous_stage [expr {$step > 0 ? "eco" : "route"}]
set corners {ss_100C_1v60 ff_n40C_1v95}
set ::clock_tree_built 1
source flow/trf_top/setup.tcl
source flow/lib/macros.tcl
source flow/trf_top/htree.tcl
source flow/trf_top/routing.tcl

# EXTRACTED WIRES
# The stage before extracted its layout after saving it; repair reads those
# parasitics, and any net that this round changes is estimated.
foreach corner $corners {
  read_spef -corner $corner $build_dir/$previous_stage.$corner.spef
}
# MARGINS
# Sign-off extracts the layout again: it read 0.512 ns of slew on a clock
# gate's test enable where this stage read under 0.5, and -0.009 ns of hold
# where this stage read +0.001. Slew is repaired against 0.47 ns here.
set_max_transition 0.47 [current_design]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set setup_ends [sta::endpoint_violation_count max]
set hold_ends [sta::endpoint_violation_count min]

# INPUT REMOVAL
# A port's budget counts from the register at the mean clock arrival. Timed
# flat with the lanes' registers, that register comes 0.28 ns earlier at ss
# and 0.10 ns at ff than in the top's own timing through the lanes' views,
# so rst_n into the reset synchronizer met removal here by 0.24 ns and
# missed it flat by 0.043 ns in shift mode. Reset and set pins reached from
# an input port are held to 0.3 ns of removal slack here, by a delay cell
# ahead of them. Data pins reached from an input port are held to 0.12 ns of
# hold at the fast corner: in release 1.3 cand_valid into the input pin
# register met hold here by about 0.04 ns and missed it flat by 0.010 ns.
set input_hold_margin 0.3
set input_data_margin 0.12
proc short_input_ends {margin data_margin} {
  set ends [dict create]
  foreach port [get_ports -filter "direction == input"] {
    if {[get_name $port] eq "clk"} {
      continue
    }
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
      foreach path [find_timing_paths -from $port -path_delay min -corner $corner -group_path_count 1000 \
          -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {[string first / $name] < 0} {
          continue
        }
        set slack [get_property $path slack]
        if {[lindex [split $name /] end] in {RESET_B SET_B}} {
          set lack [expr {$margin - $slack}]
        } elseif {$corner eq "ff_n40C_1v95" && $slack < $data_margin} {
          set lack [expr {$data_margin - $slack}]
        } else {
          continue
        }
        if {[dict exists $ends $name]} {
          set lack [expr {max($lack, [lindex [dict get $ends $name] 1])}]
        }
        dict set ends $name [list [get_name [get_nets -of_objects $pin]] $lack]
      }
    }
  }
  return $ends
}
set input_ends [short_input_ends $input_hold_margin $input_data_margin]

# NEAR HOLD
# Register pins within 0.02 ns of hold at the fast corner take a delay cell
# ahead of them too, where setup has a nanosecond to spare; the repair would
# pad every end within its margin instead, and the hold cells are near their
# area limit.
set near_hold_margin 0.02
proc near_hold_ends {margin} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -corner ff_n40C_1v95 -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup > 1.0} {
      dict set ends $name [list [get_name [get_nets -of_objects $pin]] [expr {$margin - [get_property $path slack]}]]
    }
  }
  return $ends
}
set near_ends [near_hold_ends $near_hold_margin]
set input_ends [dict merge $input_ends $near_ends]

# SRAM HOLD
# The SRAM hold check takes a negative library hold time as 0, and the
# views are typical only. SRAM inputs under 0.12 ns of hold at the fast
# corner, 0.064 ns with the check at 0, take a delay cell ahead of them
# where setup has a nanosecond to spare: with release 1.4's tree a bank
# interface's write address into hit bank 3 was left 0.002 ns.
set sram_hold_margin 0.12
proc sram_hold_ends {margin} {
  set ends [dict create]
  set pins {}
  foreach inst [get_cells -filter "ref_name =~ sky130_sram_*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {clk0 clk1} && [llength [get_nets -quiet -of_objects $pin]] > 0} {
        lappend pins $pin
      }
    }
  }
  foreach path [find_timing_paths -to $pins -path_delay min -corner ff_n40C_1v95 -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup > 1.0} {
      dict set ends [get_full_name $pin] [list [get_name [get_nets -of_objects $pin]] [expr {$margin - [get_property $path slack]}]]
    }
  }
  return $ends
}
set sram_ends [sram_hold_ends $sram_hold_margin]
set input_ends [dict merge $input_ends $sram_ends]
puts "eco: $slews pins over slew, $caps over capacitance, $setup_ends ends miss setup, $hold_ends miss hold on the routed wires"
puts "eco: [dict size $input_ends] pins from input ports under $input_hold_margin ns of removal slack or $input_data_margin ns of hold, register pins under $near_hold_margin ns of hold ([dict size $near_ends]) or SRAM inputs under $sram_hold_margin ns ([dict size $sram_ends])"
report_check_types -max_slew -max_capacitance -violators

# DRIVERS OF SLOW NETS
# Nets that cross the 60 um channels between the SRAM rows can leave the
# detailed route with long detours. Repair then buffers them, and the new
# nets, in the same channel, detoured further (slews of 1.1 to 1.25 ns).
# A buffer or inverter that drives a net over the slew limit is first swapped
# for the strongest of its kind, which carries such a detour, and repair
# buffers only what that leaves.
proc upsize_slew_drivers {} {
  set block [ord::get_db_block]
  tee -variable text -quiet {report_check_types -max_slew -violators}
  set swapped 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq ""} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(sky130_fd_sc_hd__(?:buf|clkbuf|inv|clkinv))_[0-9]+$} $master -> kind]} {
      continue
    }
    if {$master ne "${kind}_16"} {
      $inst swapMaster [[ord::get_db] findMaster ${kind}_16]
      puts "eco: [$inst getName] $master to ${kind}_16 for $pin_name"
      incr swapped
    }
  }
  return $swapped
}

# CLOCK BALANCE
# Skew and the taps' spread are judged with the derates, less only the tree
# that two sinks share, and the four taps share only the root: 0.07 ns of
# nominal spread between taps becomes 0.19 ns, and 0.56 ns of skew over all
# sinks 0.94 ns. The global route stage balanced the tree on its routes'
# estimates, which put the taps 0.4 ns late and left top branches 0.5 ns
# apart once routed. The first step balances the extracted tree at the slow
# corner without derates: each tap's branch buffer and tap take the masters
# that bring it nearest the latest tap, and each branch's trims, gate or
# leaf driver are set as in the lane's fine balance, with trims added or
# taken away, toward the mean tap plus the routed lane's mean insertion. The
# cells and nets that change are legalized and routed again below.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set balance_tree [expr {$step == 0}]

if {$slews + $caps + $setup_ends + $hold_ends + [dict size $input_ends] + $balance_tree > 0} {
  # REPAIR
  # Cells that stand are locked while the new and resized ones are
  # legalized, so that only those move.
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set_routing_layers -signal met1-met4 -clock met1-met4
  global_route -start_incremental
  if {$balance_tree} {
    foreach net [$block getNets] {
      set pins_before([$net getName]) [net_pins $net]
    }
    source flow/lib/fine_balance.tcl
    set fine_in_place 0
    set fine_topology 1
    free_clock_tree
    unset_timing_derate
    set tree_late_only 1
    balance_taps
    lassign [lane_insertion build/trf_lane/logs/final.log] lane_early lane_late
    set balance_target [top_target [expr {($lane_early + $lane_late) / 2.0}]]
    set branches [find_branches]
    foreach pass {1 2 3} {
      fine_balance $branches $balance_target
    }
    set tree_late_only 0
    read_constraints
  }
  keep_clock_tree
  set locked [lock_clock_sinks]
  if {$slews + $caps > 0} {
    upsize_slew_drivers
    repair_design -slew_margin 10
  }
  if {[sta::endpoint_violation_count max] > 0} {
    repair_timing -setup -setup_margin 0.1
  }
  unlock_cells $locked
  # Reset pins take a clock delay buffer (0.85 to 0.97 ns at ss, twice the
  # drive of the delay gates): behind a delay gate, the reset synchronizer's
  # far registers gained too little removal slack for their slower edge, and
  # one delay gate a round left them short after four rounds.
  set nets [dict create]
  set lacks [dict create]
  dict for {pin entry} $input_ends {
    lassign $entry net lack
    dict lappend nets $net $pin
    if {![dict exists $lacks $net] || $lack > [dict get $lacks $net]} {
      dict set lacks $net $lack
    }
  }
  set index 0
  dict for {net pins} $nets {
    set pattern [lmap pin $pins {string map {[ \\[ ] \\]} $pin}]
    set cell sky130_fd_sc_hd__dlygate4sd1_1
    if {[lsearch -regexp $pins {/(RESET_B|SET_B)$}] >= 0} {
      set cell sky130_fd_sc_hd__clkdlybuf4s50_2
    }
    set delay [insert_buffer -load_pins [get_pins $pattern] -buffer_cell $cell \
      -buffer_name input_hold_${round}_$index -net_name input_hold_${round}_${index}_net]
    set_dont_touch [get_cells [$delay getName]]
    puts [format "eco: %s %s ahead of %d ends on %s, %.3f ns short" [$delay getName] [string range $cell 17 end] [llength $pins] $net [dict get $lacks $net]]
    incr index
  }
  if {[sta::endpoint_violation_count min] > 0} {
    repair_hold {*}$::env(PNR_HOLD_MISSED_ONLY)
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] ne "LOCKED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  legalize_top
  check_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)]} {
      $inst setPlacementStatus [lindex $before($name) 2]
      if {[lindex $before($name) 1] ne [$inst getLocation] && [lsearch -exact $changed $inst] < 0} {
        lappend changed $inst
      }
    }
  }

  # ROUTING
  # Every net of a new, resized or moved cell is routed again, and every net
  # that the balance gave other pins.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  if {$balance_tree} {
    foreach net [$block getNets] {
      if {[info exists pins_before([$net getName])] && $pins_before([$net getName]) ne [net_pins $net]
          && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $changed] cells new, resized or moved, [llength $nets] nets routed again"
  global_route -end_incremental
  set blockages [block_met5 [trunk_met5_boxes]]
  detailed_route -bottom_routing_layer met1 -top_routing_layer met5 \
    -output_drc $build_dir/reports/eco.drc.rpt -verbose 1
  unblock $blockages
  close_routes eco
}

# A step that repaired something saves the stage and extracts it for the
# next step, which checks it again; one that found nothing leaves the
# stage as the step before saved it, or as routed.
set mode [lindex [split [file tail $::env(FLOW_SDC)] .] 1]
if {$slews + $caps + $setup_ends + $hold_ends + [dict size $input_ends] + $balance_tree > 0 || $step == 0} {
  report_stage eco
  save_stage eco
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach {corner extreme} {ss_100C_1v60 max ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $rules.$extreme.calibre
    write_spef $build_dir/eco.$corner.spef
  }
}
if {$slews + $caps + $setup_ends + $hold_ends + [dict size $input_ends] + $balance_tree > 0} {
  puts "eco: round $round $mode repaired"
} else {
  puts "eco: round $round $mode clean"
}
