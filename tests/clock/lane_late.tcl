set previous_stage scan
set corners {ss_100C_1v60 ff_n40C_1v95}
source flow/trf_lane/setup.tcl
source flow/trf_lane/tree.tcl

# EARLY TARGET
# The lane is aimed 0.2 ns below the latest branch that its tree reaches
# with no balancing delay, which then lands late. The top's reach and the
# trims' room are set aside here: the lane's own target is the later of the
# two, and 0.2 ns below the top's reach may still lie after every branch.
build_lane_tree
clock_tree_synthesis -clk_nets $tree_subtree_nets -root_buf sky130_fd_sc_hd__clkbuf_8 \
  -buf_list $tree_sizes {*}$::env(PNR_CTS_SKEW_LIMIT) \
  -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 400
set_propagated_clock [all_clocks]
detailed_placement
size_clock_cells
unset_timing_derate
set tree_late_only 1
set branches [find_branches]
estimate_parasitics -placement
set lane_top_reach 0.0
set lane_trim_room 0.0
set tree_branch_room 0.0
set early [expr {[lane_target $branches] - 0.2}]
if {[catch {balance_branches $branches [list expr $early]} message]} {
  puts $message
  if {[string match "*branches land later than the target*" $message]} {
    puts "PASS the lane's tree stops on branches later than its target"
    exit 0
  }
}
puts "FAIL the lane's tree was balanced to a target below its latest branch"
exit 1
