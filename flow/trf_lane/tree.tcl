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
# The mean insertion from the clock pin at the slow corner. The top aims
# every one of its sinks at the mean tap arrival plus this insertion, and
# its distributions can only add delay. Their latest branches with no
# balancing delay land 2.05 to 2.25 ns after the mean tap, and the figure
# moves by 0.1 ns with the top's placement, which reads the lane's views:
# aimed at 2.06 ns, the lane left the centre band's event gate 0.126 ns
# late, and at 2.16 ns a tile's result gate 0.090 ns late, and each stopped
# the top's tree. Where this tree's own latest branch lands later with no
# balancing delay ahead of it, the lane is aimed at that branch.
set lane_top_reach 2.25

proc lane_target {branches} {
  set block [ord::get_db_block]
  set latest 0.0
  set latest_name {}
  foreach {name branch} $branches {
    lassign $branch anchor region sinks local
    set root [$block findInst clk_${region}_dist_root]
    set head [chain_delay [$root findITerm A] clk_${region}_delay]
    set chains [expr {$head + [chain_delay [find_iterm $local/A] ${local}_trim] + [chain_delay [find_iterm $anchor] ${name}_trim]}]
    set natural [expr {[mean_arrival_names $sinks] - $chains}]
    if {$natural > $latest} {
      set latest $natural
      set latest_name $name
    }
  }
  puts [format "tree: latest branch %s %.3f ns with no balancing delay, lane aimed at %.3f ns" $latest_name $latest [expr {max($::lane_top_reach, $latest)}]]
  return [expr {max($::lane_top_reach, $latest)}]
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
  foreach cluster [sink_clusters $free 350.0] {
    clock_leaf clk_lane_group$groups {} $cluster defer_branch
    incr groups
  }
  set branches [llength $::lane_branches]
  set points [connect_branches $roots $pin_x]

  puts [format "tree: root at %.1f, %d gates cloned %d times, %d free registers in %d groups, %d branches under %d points" \
    $pin_x $gates $clones [llength $free] $groups $branches [llength $points]]
}

# FINE BALANCE
# A trim is one stage at least, 0.17 ns or more at ss, so the balance leaves
# branches up to half that off their target. Below each branch's trims, the
# subtree root (or the leaf driver) and the last trim are then given the
# sizes that bring the branch nearest its target, within the slew target
# and with no more drive than they had, so that the power does not rise.
# A resized cell is left to the next legalization.
set lane_fine_trim_masters {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}

proc drive_sum {masters} {
  return [tcl::mathop::+ {*}[lmap master $masters {regsub {.*_} $master {}}]]
}

proc fine_balance {branches target} {
  global tree_sizes lane_fine_trim_masters tree_slew_target
  set errors {}
  set changed 0
  foreach {name branch} $branches {
    lassign $branch anchor region sinks local
    set root [[find_iterm $anchor] getInst]
    set trim [lindex [chain_cells [find_iterm $anchor] ${name}_trim] end]
    set cells [expr {$trim eq {} ? [list $root] : [list $root $trim]}]
    set original [lmap cell $cells {[$cell getMaster] getName}]
    set choices [list $original]
    foreach master $tree_sizes {
      if {$trim eq {}} {
        lappend choices [list $master]
        continue
      }
      foreach trim_master $lane_fine_trim_masters {
        lappend choices [list $master $trim_master]
      }
    }

    # Nearest choice, the weaker one where two are within 10 ps
    set best {}
    foreach choice $choices {
      set drive [drive_sum $choice]
      if {$drive > [drive_sum $original]} {
        continue
      }
      foreach cell $cells master $choice {
        replace_cell [get_cells [$cell getName]] [get_lib_cells */$master]
      }
      if {$choice ne $original && ([net_slew [[$root findITerm X] getNet]] > $tree_slew_target
          || [net_slew [[find_iterm $anchor] getNet]] > $tree_slew_target)} {
        continue
      }
      set error [expr {abs([mean_arrival_names $sinks] - $target)}]
      if {$best eq {} || $error < [lindex $best 1] - 0.01 || ($error < [lindex $best 1] + 0.01 && $drive < [lindex $best 2])} {
        set best [list $choice $error $drive]
      }
    }
    set choice [lindex $best 0]
    foreach cell $cells master $choice {
      replace_cell [get_cells [$cell getName]] [get_lib_cells */$master]
    }
    if {$choice ne $original} {
      foreach cell $cells {
        $cell setPlacementStatus PLACED
      }
      incr changed
    }
    lappend errors [expr {[mean_arrival_names $sinks] - $target}]
  }
  set errors [lsort -real $errors]
  puts [format "tree: fine balance resized %d branches, now %+.3f to %+.3f ns from the target %.3f" $changed [lindex $errors 0] [lindex $errors end] $target]
}
