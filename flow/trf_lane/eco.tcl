set previous_stage route
set corners {ss_100C_1v60 ff_n40C_1v95}
set ::clock_tree_built 1
source flow/trf_lane/setup.tcl

# EXTRACTED WIRES
# The route stage extracted its layout after saving it. Repair reads those
# parasitics, and any net that this stage changes is estimated.
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.$corner.spef
}
report_lane_timing eco_start
set setup_ends [sta::endpoint_violation_count max]
set hold_ends [sta::endpoint_violation_count min]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set fanouts [sta::max_fanout_violation_count]
puts "eco: on the extracted wires $setup_ends ends miss setup, $hold_ends miss hold, $slews pins are over slew, $caps over capacitance, $fanouts over fanout"
set report $build_dir/reports/eco.extracted.rpt
file mkdir [file dirname $report]
close [open $report w]
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
foreach corner $corners {
  tee -file $report -append -quiet [list report_checks -path_delay max -corner $corner -digits 3]
  tee -file $report -append -quiet [list report_checks -path_delay min -corner $corner -digits 3]
}

# STANDING LAYOUT
source flow/trf_lane/tree.tcl
set fine_in_place 1
index_rows
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
foreach net [$block getNets] {
  set pins([$net getName]) [net_pins $net]
}

# The router follows every change from here on.
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental

# CLOCK SLEW
# Sign-off holds register clock pins to 150 ps at the typical corner, about
# 0.25 ns at the slow one. The tree was sized to 0.21 ns on the placement's
# wire estimate, and the extracted leaves of the widest subtrees reach 0.255
# ns, so the driver of every leaf over 0.23 ns takes the next size up.
set clock_slew_limit 0.23
set clock_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
proc slow_leaves {limit} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match *__*df* [[[$iterm getInst] getMaster] getName]]} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
    if {$worst > $limit && $driver ne {}} {
      lappend drivers $driver
    }
  }
  return $drivers
}
set slow_leaves [slow_leaves $clock_slew_limit]
puts "eco: [llength $slow_leaves] clock leaves over $clock_slew_limit ns at the slow corner"
set moved_leaves 0
foreach driver $slow_leaves {
  set size [lsearch $clock_sizes [[$driver getMaster] getName]]
  if {$size >= 0 && $size < [llength $clock_sizes] - 1} {
    set master [lindex $clock_sizes [expr {$size + 1}]]
    set in_place [expr {[room_for $driver $master] ne {}}]
    $driver setDoNotTouch 0
    replace_cell [get_cells [$driver getName]] [get_lib_cells */$master]
    if {$in_place} {
      grow_in_place $driver
    } else {
      $driver setPlacementStatus PLACED
      incr moved_leaves
    }
  }
}
puts "eco: $moved_leaves of them grow where no site is free beside them and are legalized"

# Those are legalized before the balance, so that it sees where they land.
if {$moved_leaves > 0} {
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lindex $before([$inst getName]) 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend standing $inst
    }
  }
  detailed_placement
  unlock_cells $standing
  index_rows
}


# CLOCK BALANCE
# The branches were balanced on the placement's wire estimate, and routing
# moved them apart: in release 1.5 they landed 0.05 to 0.22 ns later, more
# where the subtree's wire was longer. On the extracted wires at the slow
# corner without derates, each branch is brought back to the lane's routed
# mean by its trims' and gate's masters, or by dropping a trim, so that no
# cell or wire is added, and a cell grows only where free sites lie beside
# it. A subtree root keeps its size here: its net is the branch's longest,
# and routed again it landed branches up to 0.08 ns from where they were
# aimed.
set fine_topology 0
set tree_swap_in_place 1
free_clock_tree
unset_timing_derate
set tree_late_only 1
set branches [find_branches]
set sum 0.0
set count 0
dict for {name branch} $branches {
  set sinks [lindex $branch 2]
  set sum [expr {$sum + [mean_arrival_names $sinks] * [llength $sinks]}]
  incr count [llength $sinks]
}
set balance_target [expr {$sum / $count}]
set balanced [fine_balance $branches $balance_target]

# The legalizer still moved some grown cells by a site or a row, so they are
# legalized here and every branch trimmed once more where they landed.
proc legalize_changed {} {
  set standing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] in {PLACED FIRM} && [info exists ::before($name)]
        && [lindex $::before($name) 0] eq [[$inst getMaster] getName]} {
      lappend standing [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    } elseif {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach entry $standing {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
  index_rows
}
legalize_changed
incr balanced [fine_balance $branches $balance_target]
legalize_changed

# A branch still more than 0.05 ns off found no room to grow in place: a
# gate's branch was left 0.14 ns early on one clkbuf_1 once its second trim
# went. Its cells may then take any master, the legalizer puts them beside
# where they stood, and every branch is trimmed in place once more.
set stuck [dict create]
dict for {name branch} $branches {
  if {abs([branch_error [lindex $branch 2] $balance_target]) > 0.05} {
    dict set stuck $name $branch
  }
}
if {[dict size $stuck] > 0} {
  puts "eco: [dict size $stuck] branches still over 0.05 ns off grow without room"
  set fine_in_place 0
  incr balanced [fine_balance $stuck $balance_target]
  set fine_in_place 1
  legalize_changed
  incr balanced [fine_balance $branches $balance_target]
  legalize_changed
}
set tree_late_only 0
read_constraints
keep_clock_tree
puts [format "eco: clock balance changed %d branches, aimed at the routed mean %.3f ns" $balanced $balance_target]

# SETUP MARGIN
# Setup is also repaired where the lane meets it by less than 0.2 ns, on
# the balanced tree. Flat timing of the block follows this slack, not
# sign-off's (design review R31): it is held to 0.10 ns and has found lane
# paths up to 0.04 ns worse than the lane alone gives them, on the derates
# of the top's part of the clock path. Sign-off, held to 0.25 ns, has read
# the lane's register paths 0.08 to 0.17 ns better than this stage, but
# its input paths only 0.05 ns better: at a floor of 0.15 ns the routed
# lane kept +0.186 ns here and +0.236 ns at sign-off, on res_ready into the
# result skid.
set setup_floor 0.2
set setup_short [expr {1e9 * [sta::worst_slack_scene [sta::find_scene ss_100C_1v60] max] < $setup_floor}]

set repaired [expr {$balanced + [llength $slow_leaves] + $setup_short + $setup_ends + $hold_ends + $slews + $caps + $fanouts > 0}]
if {!$repaired} {
  puts "eco: nothing to repair, no cell or net changed"
} else {
  # STANDING CELLS
  # Every placed cell is locked while repair runs and new cells are
  # legalized, so that no standing cell moves.
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists before([$inst getName])]
        && [lindex $before([$inst getName]) 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }

  # REPAIR
  # Each kind is repaired only where it misses, with the margins of the
  # clock and global route stages. The router resizes no locked cell, so
  # repair works by new buffers, and a tenth of each slew and load limit is
  # kept in hand because their wires are estimated until extracted. Hold
  # repair leaves alone the ends that already meet its margin, through the
  # router's own option from the environment; by default it pads those too.
  if {$slews + $caps + $fanouts > 0} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  # Setup repair may resize the standing cells, which are freed for it and
  # locked again; a resized cell then finds room at legalization.
  if {[sta::endpoint_violation_count max] > 0 || $setup_short} {
    foreach name [array names before] {
      if {[lindex $before($name) 2] eq "PLACED"} {
        [$block findInst $name] setPlacementStatus PLACED
      }
    }
    repair_timing -setup -setup_margin [expr {$setup_floor + 0.05}]
    foreach name [array names before] {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [lindex $before($name) 2] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  if {[sta::endpoint_violation_count min] > 0} {
    repair_timing -hold -hold_margin 0.1 {*}$::env(PNR_HOLD_MISSED_ONLY)
  }

  # LEGALIZATION
  # A cell that repair resized is freed to find room.
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
      lappend added $inst
    } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
      lappend resized $inst
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  check_placement
  set moved {}
  set removed 0
  foreach name [array names before] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr removed
      continue
    }
    $inst setPlacementStatus [lindex $before($name) 2]
    if {[lindex $before($name) 1] ne [$inst getLocation] && [lsearch -exact $resized $inst] < 0} {
      lappend moved $inst
    }
  }
  global_connect

  # ROUTING
  # Every net of a new, resized or moved cell, and every net whose pins
  # changed, is routed again.
  set nets {}
  foreach inst [concat $added $resized $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  # A trim that the balance built again may keep its name and pins, but its
  # net lost its wire with it.
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {([info exists pins($name)] && $pins($name) ne [net_pins $net])
        || ([$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
      lappend nets $net
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $build_dir/reports/eco.drc.rpt -verbose 1

  # CHECKS
  set antennas [check_antennas -report_file $build_dir/reports/eco.antenna.rpt]
  puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, $removed removed, [llength $nets] nets routed again, $antennas antenna nets"
}

save_stage eco

# EXTRACTION
# A changed layout is extracted again, after the database is saved, as in
# the route stage.
if {$repaired} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach {corner extreme} {ss_100C_1v60 max ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $rules.$extreme.calibre
    write_spef $build_dir/eco.$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $build_dir/eco.$corner.spef
  }
  puts "eco: after repair [sta::endpoint_violation_count max] ends miss setup, [sta::endpoint_violation_count min] miss hold, [sta::max_slew_violation_count] pins are over slew, [sta::max_capacitance_violation_count] over capacitance, [sta::max_fanout_violation_count] over fanout"
}
report_lane_timing eco
report_stage eco
