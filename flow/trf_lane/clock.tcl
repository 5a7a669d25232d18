set previous_stage place
source flow/trf_lane/setup.tcl

# TREE
# The lane's registers hang below its clock pin on the bank-facing edge; the
# top balances its own sinks to this tree's measured insertion.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# CONSTRAINTS
# Port delays count from the mean clock arrival at the registers once a tree
# is built, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_stage clock
save_stage clock
