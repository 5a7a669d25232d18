set previous_stage power
source flow/trf_lane/setup.tcl

# GLOBAL PLACEMENT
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
