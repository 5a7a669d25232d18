set previous_stage place
source flow/trf_top/setup.tcl
source flow/lib/macros.tcl
source flow/lib/stitch.tcl

# LOCK-UP LATCHES
# Chain k runs through chain k mod 2 of lane k/2 and leaves the lane into a
# latch beside its scan output. The latch is open while the clock is low,
# so it holds the lane's bit through the high phase, whatever the lane's
# clock arrival, and the top's segment takes it at the next rising edge.
set block [ord::get_db_block]
set clock [[$block findBTerm clk] getNet]
set latch_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set scan_in {}
set scan_out {}
for {set chain 0} {$chain < 8} {incr chain} {
  set tile [expr {$chain / 2}]
  set lane_chain [expr {$chain % 2}]
  set lane [find_macro trf_lane u_lane$tile]
  set lane_output [$lane findITerm scan_out\[$lane_chain\]]
  set lane_net [$lane_output getNet]
  if {$lane_net eq "NULL"} {
    set lane_net [odb::dbNet_create $block u_lane${tile}_scan_out_$lane_chain]
    $lane_output connect $lane_net
  }
  set latch [odb::dbInst_create $block $latch_master scan_lockup_lane${tile}_$lane_chain]
  [$latch findITerm D] connect $lane_net
  [$latch findITerm GATE_N] connect $clock
  lassign [stitch_centre [$lane_output getBBox]] x y
  set units [$block getDefUnits]
  set inward [expr {[[$lane getBBox] yMin] > [[$block getDieArea] yMax] / 2 ? -10 * $units : 10 * $units}]
  $latch setLocation [expr {int($x)}] [expr {int($y + $inward)}]
  $latch setPlacementStatus PLACED
  lappend scan_in scan_lockup_lane${tile}_$lane_chain/Q
  lappend scan_out scan_out\[$chain\]
}

# CHAINS
# The top's registers are shared out in eight segments by location, each
# ending on a flop with a reset, so that every scan output is cleared by
# reset like the other outputs. The reset synchronizer stays off the ends.
# Registers behind one clock gate follow each other: interleaved with
# others, their shift hops between subtrees took 364 hold cells, and the
# hold cells reached 2.0% of the cell area.
proc clock_group {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return free
}
set chains [stitch_scan_chains -chains 8 -scan_in $scan_in -scan_out $scan_out \
  -last_master sky130_fd_sc_hd__sdfrtp_* -never_last {u_reset_sync.*} -group clock_group]

# REPAIR
# The new hops and the port buffers are repaired and legalized outside the
# clock channel and the root.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
repair_design
legalize_top
check_placement

check_scan_chains $chains $scan_in $scan_out
check_scan_enable scan_en

estimate_parasitics -placement
report_stage stitch
save_stage stitch
