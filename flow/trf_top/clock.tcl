set previous_stage stitch
source flow/trf_top/setup.tcl
source flow/lib/macros.tcl
source flow/trf_top/htree.tcl

# TREE
# The trunk, arms, branches, taps, distributions, gates and leaf drivers are
# placed by script; the tree builder makes only the subtrees below the gates
# and leaf drivers, and the script then sizes and balances the whole.
lassign [lane_insertion build/trf_lane/logs/clock.log] lane_early lane_late
set lane_mean [expr {($lane_early + $lane_late) / 2.0}]
puts [format "htree: lane insertion %.3f to %.3f ns, aiming at %.3f" $lane_early $lane_late $lane_mean]
build_htree
# The router's own bound on skew inside a tree, if it has one, is set tight.
clock_tree_synthesis -clk_nets $tree_subtree_nets -root_buf sky130_fd_sc_hd__clkbuf_8 \
  -buf_list $tree_sizes {*}$::env(PNR_CTS_SKEW_LIMIT)
set_propagated_clock [all_clocks]

# SIZING AND BALANCE
merge_leaf_drivers
size_clock_cells
set target [balance_branches [find_branches] [list top_target $lane_mean]]
report_tile_reach $target $lane_mean
puts [format "htree: every top sink aimed at %.3f ns" $target]

keep_clock_tree

# LEGALIZATION
# The tree's own cells are fixed; the leaf buffers are legalized with the
# logic, outside the west channel and the root.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize_top
check_placement

# CONSTRAINTS
# Port delays count from the mean clock arrival at the registers once the
# tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_constraints

# REPAIR
estimate_parasitics -placement
set locked [lock_clock_sinks]
repair_timing -setup
unlock_cells $locked
legalize_top
check_placement

estimate_parasitics -placement
report_clock_latency
report_stage clock
save_stage clock
