# One corner a session: with several corners loaded, a fast view would take
# the slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set build_dir build/trf_lane
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_db $build_dir/$::env(VIEW_STAGE).odb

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
read_sdc $view_sdc

# VIEW
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
estimate_parasitics -placement
write_timing_model -library_name trf_lane_$corner -cell_name trf_lane $build_dir/views/trf_lane.$corner.lib
