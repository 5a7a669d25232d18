set build_dir [expr {[info exists ::env(VIEW_BUILD_DIR)] ? $::env(VIEW_BUILD_DIR) : "build/trf_lane"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
read_db $build_dir/$::env(VIEW_STAGE).odb

# The netlist with supply pins keeps every cell, taps and fill too, for LVS.
file mkdir $view_dir
write_verilog -include_pwr_gnd $view_dir/trf_lane.pg.v
