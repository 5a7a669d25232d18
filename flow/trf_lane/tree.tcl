source flow/lib/clock_tree.tcl
set tree_fixed_cells {^$}
set tree_trims_below_gates 1
set tree_gate_span 800.0
set lane_point_span 250.0

# The lane's trims are finer than the top's: a clkbuf_2 beside a gate's
# clock pin took 0.3 ns here, and branches within that of the target were
# left where they landed.
set tree_delay_masters {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
set tree_delay_estimate [dict create sky130_fd_sc_hd__clkdlybuf4s50_1 0.95 sky130_fd_sc_hd__clkdlybuf4s25_1 0.50 \
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.33 sky130_fd_sc_hd__clkbuf_2 0.14 sky130_fd_sc_hd__clkbuf_1 0.10]
set lane_point_fanout 10

# FREE REGISTERS
# Leaves of the 273 registers on the free clock, which run at the full rate.
# The clock power estimate put their leaves at 0.850 mW within 400 um and
# 0.864 mW within 200 um.
set lane_free_leaf_size 40
set lane_free_leaf_span 400

# TARGET
# The mean insertion from the clock pin at the slow corner. The top aims
# every one of its sinks at the mean tap arrival plus this insertion, and
# its distributions can only add delay. Their latest branches with no
# balancing delay land 2.05 to 2.25 ns after the mean tap, and the figure
# moves by 0.1 ns with the top's placement, which reads the lane's views:
# aimed at 2.06 ns, the lane left the centre band's event gate 0.126 ns
# late, and at 2.16 ns a tile's result gate 0.090 ns late, and each stopped
# the top's tree. Where this tree's own latest branch lands later with no
# balancing delay ahead of it, the lane is aimed after that branch, by the
# trims' room below.
set lane_top_reach 2.25

# Every branch keeps a trim of its own, so that the routed balance can
# change its master: the fastest trim ahead of a subtree root takes 0.13 to
# 0.18 ns at ss, so a branch with none, or one that wanted less, was left
# up to 0.13 ns off its target on the routed lane. The room is that
# fastest trim and the routed error that the estimate leaves: balanced on
# estimates that foretell extraction, branches landed -0.03 to +0.10 ns
# from their clock-stage figure, most within 0.05 ns (standard deviation
# 0.03 ns; run record "Lane clock lateness"), so a late branch needs about
# 0.2 ns of trim to come back by its master alone, and the ECO drops a trim
# where that is nearer. In trials with rooms of 0.1, 0.13 and
# 0.15 ns, where branches near the aim got no trim or only the fastest, the
# routed lane kept 0.25 to 0.27 ns of spread. The lane is then aimed at
# least that much after its latest branch with no balancing delay.
set lane_trim_room 0.2
set tree_branch_room $lane_trim_room

# POINTS
# Every balancing delay below the heads stands below the gates, where it
# runs at the gate's duty: a point's trim runs at the full rate (release
# 1.6's five point trims took 0.035 mW, its 77 trims below the gates
# 0.050 mW).
set tree_point_trims 0

proc lane_target {branches} {
  set block [ord::get_db_block]
  set naturals {}
  foreach {name branch} $branches {
    lassign $branch anchor region sinks local
    set root [$block findInst clk_${region}_dist_root]
    set head [chain_delay [$root findITerm A] clk_${region}_delay]
    set chains [expr {$head + [chain_delay [find_iterm $local/A] ${local}_trim] + [chain_delay [find_iterm $anchor] ${name}_trim]}]
    lappend naturals [list $name [expr {[mean_arrival_names $sinks] - $chains}] [llength $sinks]]
  }
  set naturals [lsort -real -decreasing -index 1 $naturals]
  lassign [lindex $naturals 0] latest_name latest
  lassign [lindex $naturals 1] next_name next
  set target [expr {max($::lane_top_reach, $latest + $::lane_trim_room)}]
  if {!$::lane_target_told} {
    set ::lane_target_told 1
    foreach entry [lrange $naturals 0 4] {
      lassign $entry name natural count
      puts [format "tree: branch %s %.3f ns with no balancing delay (%d registers)" $name $natural $count]
    }
    # Design review R32: copies of the latest branch's gate could bring the
    # aim at most to the next branch, or to the top's reach.
    set lead [expr {max(0.0, $target - max($::lane_top_reach, $next + $::lane_trim_room))}]
    set worth [expr {$lead * $::lane_top_uw_per_ns}]
    puts [format "tree: copies of %s could bring the aim at most %.3f ns earlier (next %s %.3f ns), worth %.1f uW a lane in the top's balancing delay against %.1f uW a copy" \
      $latest_name $lead $next_name $next $worth $::lane_copy_cost_uw]
    set weighed [concat $::lane_split_gates $::lane_joined_gates]
    if {$worth > $::lane_copy_cost_uw && [lsearch -exact [lmap gate $weighed {string map {. _ [ _ ] _} $gate}] $latest_name] < 0} {
      error "tree: copies of $latest_name may pay ($worth uW a lane against $::lane_copy_cost_uw uW a copy): weigh them and list the gate in lane_split_gates, or in lane_joined_gates to leave it"
    }
  }
  puts [format "tree: latest branch %s %.3f ns with no balancing delay, lane aimed at %.3f ns" $latest_name $latest $target]
  return $target
}
set lane_target_told 0

# GATE COPIES
# A gate is copied beside a far group of its registers only where that
# saves power: the gated wire from the gate out to the group, at the gate's
# workload duty, against what a copy costs at the full clock rate (its own
# clock pin and its share of a point, 8.3 uW, review R27). A 40-register
# group 400 um away pays only above a duty of about 0.3, and groups split
# by count alone save no wire at all.
# A lane aimed earlier also saves the top's balancing delay: 0.27 mW for
# 0.32 ns over four lanes in release 1.6, 211 uW a nanosecond for each lane
# (design review R32). The aim is held by the latest branch with no
# balancing delay, so the clock stage weighs copies of its gate by how far
# the next branch would let the aim come, and stops where they may pay and
# the gate is not listed in lane_split_gates, whose gates keep every group
# of their registers apart, or in lane_joined_gates, whose copies were
# weighed and left.
set lane_top_uw_per_ns 211.0
set lane_split_gates {u_mac_array.g_column[0].u_gate u_mac_array.g_column[1].u_gate u_mac_array.u_measurement_gate}
# The solver's gate drives four groups, so keeping them apart takes three
# copies (24.9 uW) for at most 9.8 uW of the top's balancing delay.
set lane_joined_gates {u_solver.u_gate}
set lane_duty_table tests/power/duty_limits.tsv
set lane_copy_cost_uw 8.3
set lane_wire_uw_per_um [expr {0.178e-15 * 1.8 * 1.8 * 120.24e6 * 1e6}]
set lane_duties [dict create]
set duty_channel [open $lane_duty_table]
set duty_text [read $duty_channel]
close $duty_channel
if {![regexp {Ceiling: measured duty x ([0-9.]+) \+ ([0-9.]+)} $duty_text -> duty_scale duty_offset]} {
  error "tree: $lane_duty_table does not state how its ceilings were made"
}
foreach line [split $duty_text "\n"] {
  if {[regexp {^u_lane0\.(\S+)\t([0-9.]+)$} $line -> gate ceiling]} {
    dict set lane_duties $gate [expr {max(0.0, ($ceiling - $duty_offset) / $duty_scale)}]
  }
}

proc gate_groups {gate sinks} {
  global lane_duties lane_copy_cost_uw lane_wire_uw_per_um
  set groups [sink_clusters $sinks $::tree_gate_span]
  if {[llength $groups] == 1} {
    return $groups
  }
  set key [regsub {\.u_cell$} [string map {\\ {}} [$gate getName]] {}]
  if {![dict exists $lane_duties $key]} {
    error "tree: no workload duty for [$gate getName] ($key)"
  }
  if {$key in $::lane_split_gates} {
    puts "tree: gate $key keeps its [llength $groups] groups apart (lane_split_gates)"
    return $groups
  }
  set duty [dict get $lane_duties $key]
  lassign [group_centre $sinks] x y
  set kept {}
  set merged {}
  foreach group [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups] {
    lassign [group_centre $group] group_x group_y
    set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
    set gain [expr {$duty * $lane_wire_uw_per_um * $distance - $lane_copy_cost_uw}]
    if {[llength $kept] == 0 || $gain > 0.0} {
      lappend kept $group
    } else {
      set merged [concat $merged $group]
    }
    puts [format "tree: gate %s duty %.3f, group of %d at %.0f um gains %+.1f uW" $key $duty [llength $group] $distance $gain]
  }
  lset kept 0 [concat [lindex $kept 0] $merged]
  return $kept
}

# The gates and groups are collected under one region, and their points
# are given to the west and east roots once all are known.
proc region_of {x y} {
  return lane
}

# BRANCHES
# Branches are collected first, each on a feed net of its own, and joined
# to the distribution once all are known, so that each local buffer serves
# a group of branches that lie together.
set lane_branches {}
proc defer_branch {name points x y} {
  set net [clock_net ${name}_feed]
  lappend ::lane_branches [list $net $x $y]
  return $net
}

# Items {net x y} in groups within span um of the group's first and of at
# most size items, a larger group being cut along its longer side.
proc point_groups {items span size} {
  set clusters {}
  foreach item $items {
    lassign $item net x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] first_x first_y members
      if {abs($x - $first_x) + abs($y - $first_y) <= $span} {
        lset clusters $index 2 [concat $members [list $item]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $x $y [list $item]]
    }
  }
  set groups {}
  foreach cluster $clusters {
    set group [lindex $cluster 2]
    set parts [expr {int(ceil(double([llength $group]) / $size))}]
    if {$parts <= 1} {
      lappend groups $group
      continue
    }
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $group]
    set count [expr {int(ceil(double([llength $group]) / $parts))}]
    for {set first 0} {$first < [llength $group]} {incr first $count} {
      lappend groups [lrange $sorted $first [expr {$first + $count - 1}]]
    }
  }
  return $groups
}

# The free registers in groups within 350 um of each group's first, of 96
# at most. A group of fewer than lane_free_least registers joins the
# nearest group whose centre lies within lane_free_leaf_span of its own:
# each group is a branch at the full rate, with a leaf driver, trims and
# the tree builder's root, and release 1.7's first layout had two registers
# 88 um from a group of 80 on a branch of their own (about 30 uW), and 16
# on another 236 um from a second group of 80. With both joined the lane
# took 14.825 mW and its tree 3.752 mW at sign-off, against 14.884 and
# 3.777 mW, although the tree builder gave the group of 96 a third level;
# with the two registers joined alone, 14.837 and 3.777 mW, and 0.217 ns of
# own skew (run record "Lane clock lateness").
set lane_free_least 24
proc free_groups {free} {
  set groups [sink_clusters $free 350.0]
  set kept {}
  while {[llength $groups] > 0} {
    set groups [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
    set small [lindex $groups 0]
    set rest [lrange $groups 1 end]
    if {[llength $small] >= $::lane_free_least || [llength $rest] + [llength $kept] == 0} {
      return [concat $kept $groups]
    }
    lassign [group_centre $small] x y
    set nearest -1
    set best $::lane_free_leaf_span
    set others [concat $rest $kept]
    for {set index 0} {$index < [llength $others]} {incr index} {
      lassign [group_centre [lindex $others $index]] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance <= $best} {
        set best $distance
        set nearest $index
      }
    }
    if {$nearest < 0} {
      lappend kept $small
      set groups $rest
      continue
    }
    puts [format "tree: %d free registers join a group of %d, %.0f um away" [llength $small] [llength [lindex $others $nearest]] $best]
    lset others $nearest [concat [lindex $others $nearest] $small]
    set groups [lrange $others 0 [expr {[llength $rest] - 1}]]
    set kept [lrange $others [llength $rest] end]
  }
  return $kept
}

# The branches are grouped where they lie together, and each group hangs
# from a point buffer at its centre that the root of its side drives.
proc connect_branches {roots split_x} {
  global tree_trunk_master lane_point_span lane_point_fanout
  set points {}
  foreach group [point_groups $::lane_branches $lane_point_span $lane_point_fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    set side [expr {$x < $split_x ? "west" : "east"}]
    set name clk_${side}_dist_point[llength $points]_local
    set net [clock_net $name]
    set inst [clock_buffer $name $tree_trunk_master [dict get $roots $side] $net $x $y 150]
    lappend points [list $net {*}[pin_centre [$inst findITerm X]]]
    foreach item $group {
      set feed [lindex $item 0]
      foreach iterm [$feed getITerms] {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbNet_destroy $feed
    }
  }
  set ::lane_branches {}
  return $points
}

# TREE
# Two roots stand beside the clock pin, one for the points west of it and
# one for those east, each with its side's balancing delay ahead of it.
# Each point stands at the centre of a group of gates and leaf drivers that
# lie together. Every gate stands beside its registers; the registers that
# no gate holds are grouped under leaf drivers in the same way.
proc build_lane_tree {} {
  global tree_trunk_master
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set core [$block getCoreArea]
  set clock_port [$block findBTerm clk]
  set clock [$clock_port getNet]
  set sinks [$clock getITerms]
  foreach iterm $sinks {
    $iterm disconnect
  }
  $clock setSigType CLOCK

  # ROOTS
  # One root for all twelve points had 0.53 ns of slew over 1,000 um, which
  # slowed every point behind it; each side's root has half the load.
  lassign [pin_centre $clock_port] pin_x pin_y
  set core_bottom [expr {[$core yMin] / double($units)}]
  set roots [dict create]
  foreach side {west east} offset {-4 4} {
    set root_net [clock_net clk_${side}_dist_root]
    clock_buffer clk_${side}_dist_root $tree_trunk_master $clock $root_net [expr {$pin_x + $offset}] [expr {$core_bottom + 2}]
    dict set roots $side $root_net
  }

  # BRANCHES
  set distributions [dict create lane {}]
  set clones 0
  set gates 0
  set free {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      incr clones [gated_leaves $inst $distributions defer_branch]
      incr gates
    } else {
      lappend free $iterm
    }
  }
  set groups 0
  foreach cluster [free_groups $free] {
    clock_leaf clk_lane_group$groups {} $cluster defer_branch
    incr groups
  }
  set branches [llength $::lane_branches]
  set points [connect_branches $roots $pin_x]

  puts [format "tree: root at %.1f, %d gates cloned %d times, %d free registers in %d groups, %d branches under %d points" \
    $pin_x $gates $clones [llength $free] $groups $branches [llength $points]]
}

# FINE BALANCE
source flow/lib/fine_balance.tcl
