set previous_stage scan
set corners {ss_100C_1v60 ff_n40C_1v95}
source flow/trf_lane/setup.tcl
source flow/trf_lane/tree.tcl

# TREE
# The root, points, gates and leaf drivers are placed by script; the tree
# builder makes only the subtrees below the gates and leaf drivers, and the
# script then sizes and balances the whole. A leaf takes at most 40
# registers within 400 um. Leaves of 30 within 200 um gave two levels where
# one had served, and a gate's registers then spread by up to 0.19 ns at this
# stage against 0.05 ns. The free registers run at the full rate, and their
# leaves are built apart with the span that the clock power estimate chose.
build_lane_tree
set free_nets [lsearch -all -inline -regexp $tree_subtree_nets {^clk_lane_group[0-9]+_net$}]
set gated_nets [lsearch -all -inline -not -regexp $tree_subtree_nets {^clk_lane_group[0-9]+_net$}]
clock_tree_synthesis -clk_nets $gated_nets -root_buf sky130_fd_sc_hd__clkbuf_8 \
  -buf_list $tree_sizes {*}$::env(PNR_CTS_SKEW_LIMIT) \
  -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 400
clock_tree_synthesis -clk_nets $free_nets -root_buf sky130_fd_sc_hd__clkbuf_8 \
  -buf_list $tree_sizes {*}$::env(PNR_CTS_SKEW_LIMIT) \
  -sink_clustering_enable -sink_clustering_size $lane_free_leaf_size -sink_clustering_max_diameter $lane_free_leaf_span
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
# Setup at the slow corner with 0.35 ns in hand, since sign-off is held to
# 0.25 ns and routing took up to 0.1 ns, then hold at the fast one with
# 0.1 ns. The registers stay where the tree found them.
estimate_parasitics -placement
set locked [lock_clock_sinks]
repair_timing -setup -setup_margin 0.35
repair_timing -hold -hold_margin 0.1
unlock_cells $locked
detailed_placement
check_placement

estimate_parasitics -placement
report_lane_clock
report_lane_timing clock
report_stage clock
save_stage clock
