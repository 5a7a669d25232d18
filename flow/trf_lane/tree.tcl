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

# TARGET
# The mean insertion from the clock pin at the slow corner. The top's tile
# distributions reach their latest gated groups 1.87 to 2.02 ns after the
# mean tap arrival with no balancing delay, and a lane faster than that
# would leave a tile's branches late. Where this tree's own latest branch
# lands later with no balancing delay ahead of it, the lane is aimed at that
# branch and the tiles take the difference.
set lane_tiles_reach 2.06

proc lane_target {branches} {
  set block [ord::get_db_block]
  set root [$block findInst clk_lane_dist_root]
  set head [chain_delay [$root findITerm A] clk_lane_delay]
  set latest 0.0
  set latest_name {}
  foreach {name branch} $branches {
    lassign $branch anchor region sinks local
    set chains [expr {$head + [chain_delay [find_iterm $local/A] ${local}_trim] + [chain_delay [find_iterm $anchor] ${name}_trim]}]
    set natural [expr {[mean_arrival_names $sinks] - $chains}]
    if {$natural > $latest} {
      set latest $natural
      set latest_name $name
    }
  }
  puts [format "tree: latest branch %s %.3f ns with no balancing delay, lane aimed at %.3f ns" $latest_name $latest [expr {max($::lane_tiles_reach, $latest)}]]
  return [expr {max($::lane_tiles_reach, $latest)}]
}

# One region: the whole lane hangs from a single distribution.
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

# The branches are grouped where they lie together, and each group hangs
# from a point buffer at its centre that the root drives.
proc connect_branches {root_net} {
  global tree_trunk_master lane_point_span lane_point_fanout
  set points {}
  foreach group [point_groups $::lane_branches $lane_point_span $lane_point_fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    set name clk_lane_dist_point[llength $points]_local
    set net [clock_net $name]
    set inst [clock_buffer $name $tree_trunk_master $root_net $net $x $y 150]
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
# The distribution's root stands beside the clock pin, with the lane's
# balancing delay ahead of it, and drives the points, each at the centre of
# a group of gates and leaf drivers that lie together. Every gate stands
# beside its registers; the registers that no gate holds are grouped under
# leaf drivers in the same way.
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

  # ROOT
  lassign [pin_centre $clock_port] pin_x pin_y
  set core_bottom [expr {[$core yMin] / double($units)}]
  set root_net [clock_net clk_lane_dist_root]
  clock_buffer clk_lane_dist_root $tree_trunk_master $clock $root_net $pin_x [expr {$core_bottom + 2}]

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
  foreach cluster [sink_clusters $free 350.0] {
    clock_leaf clk_lane_group$groups {} $cluster defer_branch
    incr groups
  }
  set branches [llength $::lane_branches]
  set points [connect_branches $root_net]

  puts [format "tree: root at %.1f, %d gates cloned %d times, %d free registers in %d groups, %d branches under %d points" \
    $pin_x $gates $clones [llength $free] $groups $branches [llength $points]]
}
