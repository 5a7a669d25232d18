set build_dir [expr {[info exists ::env(VIEW_BUILD_DIR)] ? $::env(VIEW_BUILD_DIR) : "build/trf_top"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
read_db $build_dir/final.odb
file mkdir $view_dir

# ABSTRACT
# The top routes on met1 to met5 over the whole die, so the abstract blocks
# every layer and shows only the pins.
write_abstract_lef -bloat_occupied_layers $view_dir/trf_top.lef

# NETLISTS
# The plain netlist leaves out taps and fill, which hold no logic. The one
# with supply pins keeps every cell, for LVS.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $view_dir/trf_top.v
write_verilog -include_pwr_gnd $view_dir/trf_top.pg.v
