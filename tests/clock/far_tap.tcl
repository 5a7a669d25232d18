set previous_stage stitch
source flow/trf_top/setup.tcl
source flow/lib/macros.tcl
source flow/trf_top/htree.tcl

# FAR TAP
# Every group in the north lanes' channel is fed from tap 0, so that those
# beside lane 1, up to 1.9 mm away, land later than the target.
rename region_of own_region_of
proc region_of {x y} {
  set region [own_region_of $x $y]
  return [expr {$region eq "tile1" ? "tile0" : $region}]
}

# TREE
lassign [lane_insertion build/trf_lane/logs/clock.log] lane_early lane_late
build_htree
clock_tree_synthesis -clk_nets $tree_subtree_nets -root_buf sky130_fd_sc_hd__clkbuf_8 \
  -buf_list $tree_sizes {*}$::env(PNR_CTS_SKEW_LIMIT)
set_propagated_clock [all_clocks]
merge_leaf_drivers
size_clock_cells
if {[catch {balance_branches [find_branches] [list top_target [expr {($lane_early + $lane_late) / 2.0}]]} message]} {
  puts $message
  if {[string match "*branches land later than the target*" $message]} {
    puts "PASS the tree stops on groups fed from the far tap"
    exit 0
  }
}
puts "FAIL the tree was balanced with groups fed from the far tap"
exit 1
