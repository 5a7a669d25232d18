set previous_stage eco
set corners {ss_100C_1v60 ff_n40C_1v95}
set ::clock_tree_built 1
source flow/trf_lane/setup.tcl

# FILL
# Plain fill cells only: decap cells put in after routing can come too close
# to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
report_stage final
save_stage final
set hold_figures [hold_cell_figures]
set channel [open $build_dir/reports/hold_cells.rpt w]
puts $channel [format "hold cells %d area %.1f um2 cell area %.1f um2" \
  [dict get $hold_figures hold_cells] [dict get $hold_figures hold_area] [dict get $hold_figures cell_area]]
close $channel
write_verilog $build_dir/final.v

# EXTRACTION
# The kit's rules from its Calibre decks, maximum at the slow corner and
# minimum at the fast one, as sign-off extracts.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner extreme} {ss_100C_1v60 max ff_n40C_1v95 min} {
  extract_parasitics -ext_model_file $rules.$extreme.calibre
  write_spef $build_dir/final.$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.$corner.spef
}
report_lane_clock
report_lane_timing final
# Slew and load over both corners on the extracted wires; the flow check
# reads this line.
puts "final: slew [sta::max_slew_violation_count] pins over, capacitance [sta::max_capacitance_violation_count] pins over"
tee -file $build_dir/reports/final.rpt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
foreach corner $corners {
  tee -file $build_dir/reports/final.rpt -append -quiet [list report_checks -path_delay max -corner $corner -digits 3]
  tee -file $build_dir/reports/final.rpt -append -quiet [list report_checks -path_delay min -corner $corner -digits 3]
}
