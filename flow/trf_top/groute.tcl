set previous_stage hold
set corners {ss_100C_1v60 ff_n40C_1v95}
set ::clock_tree_built 1
source flow/trf_top/setup.tcl
source flow/lib/macros.tcl
source flow/trf_top/htree.tcl

# HOLD
# Hold in the functional mode; the stage before repaired it in shift mode.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
report_top_timing hold
repair_hold
legalize_top
check_placement

# LAYERS
# Signals and the leaf subtrees route on met1 to met4. The top's crowding is
# at the channel mouths by the SRAMs' ports, not over its logic, so no
# capacity is held back: cuts of 0.2 on met1 and met2 and 0.1 above left
# three times the overflow.
set_routing_layers -signal met1-met4 -clock met1-met4
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0.0
}

# GLOBAL ROUTE
# Overflow is allowed here so that the stage reports it and saves its
# database; the route stage refuses to start the detailed route on it.
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $build_dir/reports/groute.congestion.rpt
estimate_parasitics -global_routing
report_top_timing groute_first

# BALANCE ON THE ROUTES
# The tree was balanced on wires estimated from the placement; its leaves
# come out up to 0.5 ns later on the global routes. The delay chains are set
# again on the routes' estimates, at the slow corner as before and without
# derates, which the SDC puts back.
global_route -start_incremental
lassign [lane_insertion build/trf_lane/logs/clock.log] lane_early lane_late
free_clock_tree
unset_timing_derate
set htree_late_only 1
set target [balance_leaves [find_leaves] [expr {($lane_early + $lane_late) / 2.0}] -global_routing]
set htree_late_only 0
puts [format "htree: every top sink aimed at %.3f ns on the global routes" $target]
keep_clock_tree
read_constraints

# REPAIR
# Slack on the routes' wires at both corners; new cells are routed in place.
set locked [lock_clock_sinks]
repair_design
repair_timing -setup -setup_margin 0.1
unlock_cells $locked
repair_hold
legalize_top
global_route -end_incremental -congestion_report_file $build_dir/reports/groute.congestion.rpt
check_placement

# ANTENNAS
# The clock tree was kept from timing repair; its nets are freed now so that
# antenna repair and the router may cure them too.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    unset_dont_touch [get_nets -quiet [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        unset_dont_touch [get_cells -quiet [[$iterm getInst] getName]]
      }
    }
  }
}
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement
estimate_parasitics -global_routing
report_top_timing groute

report_stage groute
save_stage groute

# NETLIST AND PARASITICS
# Flat timing reads these until the top is routed and extracted.
write_verilog $build_dir/groute.v
estimate_parasitics -global_routing -spef_file $build_dir/groute.spef
foreach corner $corners {
  file rename -force $build_dir/groute_$corner.spef $build_dir/groute.$corner.spef
}
