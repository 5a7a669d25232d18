set previous_stage clock
set corners {ss_100C_1v60 ff_n40C_1v95}
set ::clock_tree_built 1
source flow/trf_top/setup.tcl
source flow/lib/macros.tcl
source flow/trf_top/htree.tcl

# SHIFT HOLD
# This stage reads the shift constraints, in which rst_n is a timed input
# and every scan enable is on, and repairs hold at both corners before the
# functional stages that follow.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
report_top_timing clock
repair_hold
legalize_top
check_placement

estimate_parasitics -placement
report_top_timing hold
report_stage hold
save_stage hold
