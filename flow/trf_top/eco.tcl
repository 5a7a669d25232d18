set previous_stage route
set corners {ss_100C_1v60 ff_n40C_1v95}
set ::clock_tree_built 1
source flow/trf_top/setup.tcl
source flow/lib/macros.tcl
source flow/trf_top/htree.tcl
source flow/trf_top/routing.tcl

# EXTRACTED WIRES
# The route stage extracted its layout after saving it; repair reads those
# parasitics, and any net that this stage changes is estimated.
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.$corner.spef
}
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts "eco: $slews pins over slew, $caps over capacitance on the routed wires"

if {$slews + $caps > 0} {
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
  repair_design -slew_margin 10
  unlock_cells $locked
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

report_stage eco
save_stage eco
