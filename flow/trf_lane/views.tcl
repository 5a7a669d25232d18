# One corner a session: with several corners loaded, a fast view would take
# the slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set build_dir build/trf_lane
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_db $build_dir/$stage.odb

# CONSTRAINTS
# The driving cells name the slow library and would be counted into every
# arc, so the view is written from a copy of the SDC without them.
set source_channel [open $::env(FLOW_SDC)]
set text [string map [list "\\\n" " "] [read $source_channel]]
close $source_channel
file mkdir $build_dir/views
set view_sdc $build_dir/views/trf_lane.$corner.sdc
set view_channel [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $view_channel $line
  }
}
close $view_channel
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $view_sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# The routed lane is extracted with the kit's rules for the corner's extreme
# (maximum at the slow corner, minimum at the fast one); earlier stages are
# estimated.
if {$stage eq "final"} {
  set extreme [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
  extract_parasitics -ext_model_file $kit/../libs.tech/openlane/rules.openrcx.sky130A.$extreme.calibre
  write_spef $build_dir/views/trf_lane.$corner.spef
  read_spef $build_dir/views/trf_lane.$corner.spef
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

# VIEW
write_timing_model -library_name trf_lane_$corner -cell_name trf_lane $build_dir/views/trf_lane.$corner.lib
