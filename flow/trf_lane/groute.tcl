set previous_stage clock
set corners {ss_100C_1v60 ff_n40C_1v95}
set ::clock_tree_built 1
source flow/trf_lane/setup.tcl

# LAYERS
# The lane routes on met1 to met4 only. Capacity is reduced most on met1 and
# met2, where pin access crowds, and by as much as leaves the global route
# with no gcell edge over its adjusted capacity.
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# ROUTE
global_route -congestion_report_file $build_dir/reports/groute.congestion.rpt
estimate_parasitics -global_routing
report_lane_timing groute_first

# REPAIR
# Slack on the routes' wires, both corners, with the clock stage's margins,
# and the new cells routed in place.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/groute.congestion.rpt
check_placement

# ANTENNAS
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement

estimate_parasitics -global_routing
report_lane_clock
report_lane_timing groute
report_stage groute
save_stage groute
