# CLOCK LEAVES
# The lane's clock arrivals at the slow corner, nominal (derates taken off),
# from a database and, where given, its extraction at that corner, by branch
# (each gate or leaf driver with every sink behind it) and by leaf (each net
# that drives register clock pins): sinks, span and the earliest, mean and
# latest arrival. Writes a table for the run records and a summary line.
#   CLOCK_LEAVES_DB     the database
#   CLOCK_LEAVES_SPEF   its extraction at ss, or empty for the placement's estimate
#   CLOCK_LEAVES_OUT    the table (tab-separated)
#   FLOW_SDC            the level's constraints
set corner ss_100C_1v60
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_db $::env(CLOCK_LEAVES_DB)
source flow/lib/clock_tree.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {$::env(CLOCK_LEAVES_SPEF) ne ""} {
  read_spef $::env(CLOCK_LEAVES_SPEF)
} else {
  estimate_parasitics -placement
}
set tree_late_only 1

set block [ord::get_db_block]

proc span_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc arrivals_of {names} {
  set values [lmap name $names {pin_arrival $name}]
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

set channel [open $::env(CLOCK_LEAVES_OUT) w]
puts $channel "# Written by flow/clock_leaves.tcl from $::env(CLOCK_LEAVES_DB), ss nominal, [expr {$::env(CLOCK_LEAVES_SPEF) eq {} ? {placement estimate} : {extracted}}]"
puts $channel "kind\tname\tdriver\tsinks\tspan_um\tearliest_ns\tmean_ns\tlatest_ns"

# BRANCHES
set all {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    set output [[$inst findITerm GCLK] getNet]
  } elseif {[regexp {^clk_\w+_leaf$} [$inst getName]]} {
    set output [[$inst findITerm X] getNet]
  } else {
    continue
  }
  set sinks [dict get [trace_clock_sinks $output] sinks]
  if {[llength $sinks] == 0} {
    continue
  }
  lassign [arrivals_of $sinks] earliest mean latest
  set span [span_of [lmap name $sinks {find_iterm $name}]]
  puts $channel [format "branch\t%s\t%s\t%d\t%.0f\t%.3f\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
    [llength $sinks] $span $earliest $mean $latest]
}

# LEAVES
set leaf_spreads {}
foreach net [$block getNets] {
  set registers {}
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GATE GATE_N}
              && ![is_clock_gate [$iterm getInst]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0 || $driver eq {}} {
    continue
  }
  set names [lmap iterm $registers {iterm_name $iterm}]
  lassign [arrivals_of $names] earliest mean latest
  lappend all {*}[lmap name $names {pin_arrival $name}]
  lappend leaf_spreads [expr {$latest - $earliest}]
  puts $channel [format "leaf\t%s\t%s\t%d\t%.0f\t%.3f\t%.3f\t%.3f" [$net getName] [[$driver getMaster] getName] \
    [llength $registers] [span_of [concat $registers [list [$driver findITerm [expr {[is_clock_gate $driver] ? "GCLK" : "X"}]]]]] \
    $earliest $mean $latest]
}
close $channel

set sorted [lsort -real $all]
set spreads [lsort -real $leaf_spreads]
if {[llength $sorted] == 0} {
  puts "clock leaves: ERROR no register clock pin found in $::env(CLOCK_LEAVES_DB)"
  exit 1
}
puts [format "clock leaves: %d register clock pins on %d leaves, arrival %.3f to %.3f ns (spread %.3f), leaf spread median %.3f, worst %.3f ns" \
  [llength $sorted] [llength $spreads] [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] \
  [lindex $spreads [expr {[llength $spreads] / 2}]] [lindex $spreads end]]
