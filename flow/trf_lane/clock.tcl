set previous_stage scan
set corners {ss_100C_1v60 ff_n40C_1v95}
source flow/trf_lane/setup.tcl
source flow/trf_lane/tree.tcl

# TREE
# The root, points, gates and leaf drivers are placed by script; the tree
# builder makes only the subtrees below the gates and leaf drivers, and the
# script then sizes and balances the whole. The subtrees' sinks are taken
# in clusters of up to 40 registers: with the builder's own small clusters
# a gate of 40 registers spread over 400 um got three levels, 0.35 ns later
# than the rest, and every other branch a trim to match.
build_lane_tree
clock_tree_synthesis -clk_nets $tree_subtree_nets -root_buf sky130_fd_sc_hd__clkbuf_8 \
  -buf_list $tree_sizes {*}$::env(PNR_CTS_SKEW_LIMIT) \
  -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 400
set_propagated_clock [all_clocks]

# The tree builder's buffers are legalized before the tree is balanced, so
# that the final legalization moves none of them: moved afterwards, they
# left branches up to 0.14 ns off their target.
detailed_placement

# SIZING AND BALANCE
# With the fast corner loaded too, the early arrival is the fast corner's,
# so the tree is balanced on the slow corner's late arrival without derates.
size_clock_cells
unset_timing_derate
set tree_late_only 1
set branches [find_branches]
estimate_parasitics -placement
set target [balance_branches $branches [list expr [lane_target $branches]]]
fine_balance $branches $target
set tree_late_only 0
keep_clock_tree
detailed_placement
check_placement

# CONSTRAINTS
# Port delays count from the mean clock arrival at the registers once a tree
# is built, so the SDC is read again.
set ::clock_tree_built 1
read_constraints

# REPAIR
# Setup at the slow corner, then hold at the fast one, each with 0.1 ns in
# hand for the routed wires. The registers stay where the tree found them.
estimate_parasitics -placement
set locked [lock_clock_sinks]
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
unlock_cells $locked
detailed_placement
check_placement

estimate_parasitics -placement
report_lane_clock
report_lane_timing clock
report_stage clock
save_stage clock
