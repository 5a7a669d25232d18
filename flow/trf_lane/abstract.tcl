set build_dir build/trf_lane
read_db $build_dir/$::env(VIEW_STAGE).odb

# The lane routes on met1 to met4 everywhere, so the abstract blocks those
# layers whole and shows only the pins.
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/trf_lane.lef

# The netlist that goes with it, without fill and taps.
write_verilog $build_dir/views/trf_lane.v
