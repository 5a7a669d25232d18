set previous_stage scan
set corners {ss_100C_1v60 ff_n40C_1v95}
source flow/trf_lane/setup.tcl

# TREE
# The lane's registers hang below its clock pin on the bank-facing edge; the
# top balances its own sinks to this tree's measured insertion.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable

# CONSTRAINTS
# Port delays count from the mean clock arrival at the registers once a tree
# is built, so the SDC is read again.
set ::clock_tree_built 1
read_constraints

# REPAIR
# Setup at the slow corner, then hold at the fast one, each with 0.1 ns in
# hand for the routed wires.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

estimate_parasitics -placement
report_lane_clock
report_lane_timing clock
report_stage clock
save_stage clock
