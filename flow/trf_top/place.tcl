set previous_stage power
source flow/trf_top/setup.tcl
source flow/lib/macros.tcl

# GLOBAL PLACEMENT
# A tie cell next to some cells breaks the kit's npc.2 rule, so it gets one
# site of room on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# A density of 0.40 left the fewest global routing overflows at the mouths
# of the channels by the SRAMs' read-write ports: 0.60 left three times as
# many, and 0.30 or less spread the logic so far that they rose again.
global_placement -timing_driven -routability_driven -density 0.40

# REPAIR
# Each tie output gets a tie cell of its own beside its load: a shared one
# far from the reset synchronizer left 1.3 ns of slew on its input.
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
estimate_parasitics -placement
repair_design

# LEGALIZATION
legalize_top
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
