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

# SIZING
# Each clock cell takes the smallest size that meets its slew target on the
# platform's layer values. The targets were set on these values, and on
# them the routed lane met sign-off's clock slew limit of 150 ps at the
# typical corner with 140 ps (release 1.6); sized on the kit's rules below,
# the same tree took 178 clkbuf_16 against 130, for no limit.
size_clock_cells

# BALANCE
# The branches are balanced on estimates that foretell the extraction at
# the slow corner (design review R29, run record "Lane clock lateness"). On
# the platform's layer values the estimate gave the clock wire a fifth less
# capacitance than the routed lane's extraction, and each cell of the tree
# a heavier load than it saw, so every branch landed 0.05 to 0.25 ns (mean
# 0.13) after its aim; the wires' own delay changed by 3 ps, and the layers
# did not matter. With the kit's rules for the slow corner the same
# placement estimated within 0.003 ns of the routed mean, and each branch
# -0.05 to +0.09 ns from its routed arrival. Data paths are repaired on the
# platform's values again, as before: on the kit's rules the repair here
# resized 10,690 cells against 6,442 and added 1,200 cells that the routed
# lane did not need (setup +0.36 ns at the route stage against a margin of
# 0.2 ns). With the fast corner loaded too, the early arrival is the fast
# corner's, so the tree is balanced on the slow corner's late arrival
# without derates.
set estimate_rules $kit/../libs.tech/openlane/rules.openrcx.sky130A.max.calibre
source $::env(PNR_ESTIMATE_RULES_TCL)
unset_timing_derate
set tree_late_only 1
set branches [find_branches]
estimate_parasitics -placement
set target [balance_branches $branches [list expr [lane_target $branches]]]
fine_balance $branches $target
set tree_late_only 0
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
keep_clock_tree
detailed_placement
check_placement

# CONSTRAINTS
# Port delays count from the mean clock arrival at the registers once a tree
# is built, so the SDC is read again.
set ::clock_tree_built 1
read_constraints

# REPAIR
# Setup at the slow corner with 0.15 ns in hand, then hold at the fast one
# with 0.1 ns. Flat timing of the block follows the flow's own lane slack,
# not sign-off's (design review R31): it is held to 0.10 ns and has run up
# to 0.04 ns below the lane alone, so the flow's final lane slack is held to
# 0.15 ns at each stage; sign-off has read the lane 0.08 to 0.17 ns better
# than the flow. The registers stay where the tree found them.
estimate_parasitics -placement
set locked [lock_clock_sinks]
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.1
unlock_cells $locked
detailed_placement
check_placement

estimate_parasitics -placement
report_lane_clock
report_lane_timing clock
report_stage clock
save_stage clock
