set build_dir build/trf_lane
read_db $build_dir/$::env(VIEW_STAGE).odb

# The lane routes on met1 to met4 everywhere, so the abstract blocks those
# layers whole and shows only the pins.
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/trf_lane.lef

# The netlist that goes with it, without fill and taps.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $build_dir/views/trf_lane.v
