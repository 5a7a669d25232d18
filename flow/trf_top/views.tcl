# One corner a session: with several corners loaded, a fast view would take
# the slow corner's clock-to-output and hide hold misses in the chip.
set corner $::env(VIEW_CORNER)
set build_dir [expr {[info exists ::env(VIEW_BUILD_DIR)] ? $::env(VIEW_BUILD_DIR) : "build/trf_top"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set lane_view_dir [expr {[info exists ::env(LANE_VIEW_DIR)] ? $::env(LANE_VIEW_DIR) : "build/trf_lane/views"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref

# LIBRARIES
# The SRAMs' run-time copies of the flow, typical only, at every corner.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $build_dir/views/${sram}_TT_1p8V_25C.lib
}
read_liberty $lane_view_dir/trf_lane.$corner.lib
read_db $build_dir/final.odb

# CONSTRAINTS
# The driving cells name the slow library and would be counted into every
# arc, so the view is written from a copy of the SDC without them.
set source_channel [open $::env(FLOW_SDC)]
set text [string map [list "\\\n" " "] [read $source_channel]]
close $source_channel
file mkdir $view_dir
set view_sdc $view_dir/trf_top.$corner.sdc
set view_channel [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $view_channel $line
  }
}
close $view_channel
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The kit's rules for the corner's extreme: maximum at the slow corner,
# nominal at the typical one and minimum at the fast one.
set extreme [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
extract_parasitics -ext_model_file $kit/../libs.tech/openlane/rules.openrcx.sky130A.$extreme.calibre
write_spef $view_dir/trf_top.$corner.spef
read_spef $view_dir/trf_top.$corner.spef

# VIEW
write_timing_model -library_name trf_top_$corner -cell_name trf_top $view_dir/trf_top.$corner.lib
