set previous_stage groute
set corners {ss_100C_1v60 ff_n40C_1v95}
set ::clock_tree_built 1
source flow/trf_lane/setup.tcl

# DETAILED ROUTE
# The global route and its guides are made again from the saved database,
# with the same layers and adjustments.
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $build_dir/reports/route.drc.rpt -verbose 1

# CHECKS
check_antennas -report_file $build_dir/reports/route.antenna.rpt

estimate_parasitics -global_routing
report_lane_timing route
report_stage route
save_stage route

# EXTRACTION
# For the ECO stage's repair, after the database is saved, since extraction
# drops the router's patches. The kit's rules are taken as in the final
# stage, maximum at the slow corner and minimum at the fast one.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner extreme} {ss_100C_1v60 max ff_n40C_1v95 min} {
  extract_parasitics -ext_model_file $rules.$extreme.calibre
  write_spef $build_dir/route.$corner.spef
}
