# Each round is a session of its own: the first starts from the route
# stage, a later one from the round before it.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 0}]
set previous_stage [expr {$round > 0 ? "eco" : "route"}]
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
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set setup_ends [sta::endpoint_violation_count max]
set hold_ends [sta::endpoint_violation_count min]
puts "eco: $slews pins over slew, $caps over capacitance, $setup_ends ends miss setup, $hold_ends miss hold on the routed wires"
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

if {$slews + $caps + $setup_ends + $hold_ends > 0} {
  # REPAIR
  # Cells that stand are locked while the new and resized ones are
  # legalized, so that only those move.
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set_routing_layers -signal met1-met4 -clock met1-met4
  global_route -start_incremental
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
  # Every net of a new, resized or moved cell is routed again.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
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

# A round that repaired something saves the stage and extracts it for the
# next round, which checks it again; one that found nothing leaves the
# stage as the round before saved it, or as routed.
if {$slews + $caps + $setup_ends + $hold_ends > 0} {
  report_stage eco
  save_stage eco
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach {corner extreme} {ss_100C_1v60 max ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $rules.$extreme.calibre
    write_spef $build_dir/eco.$corner.spef
  }
  puts "eco: round $round repaired"
} else {
  if {$round == 0} {
    report_stage eco
    save_stage eco
  }
  puts "eco: round $round clean"
}
