set previous_stage power
source flow/trf_lane/setup.tcl

# GLOBAL PLACEMENT
# A tie cell next to some cells breaks the kit's npc.2 rule, so it gets one
# site of room on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.68

# REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
