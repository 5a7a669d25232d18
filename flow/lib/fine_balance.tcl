# FINE BALANCE
# A trim is one stage at least, 0.17 ns or more at ss, so the balance leaves
# branches up to half that off their target. Each branch is then brought
# nearer by its last trim's master, in the library's smallest steps, and by
# its subtree root's (or leaf driver's) size, within the slew target. A
# branch with no trim may take one, and a late one may lose its last. Of two
# choices within 10 ps of each other the one with less drive is taken.
set fine_trim_masters {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_1
  sky130_fd_sc_hd__clkdlybuf4s50_2}
set fine_tolerance 0.015

# A subtree root may go up to the routed lane's leaf limit, 0.23 ns, where a
# size less would bring its branch in: at 0.21 ns a clkbuf_8 at 0.221 ns was
# refused and its branch left 0.12 ns late.
set fine_slew_target 0.23

proc drive_sum {masters} {
  return [tcl::mathop::+ 0 {*}[lmap master $masters {regsub {.*_} $master {}}]]
}

proc branch_error {sinks target} {
  return [expr {[mean_arrival_names $sinks] - $target}]
}

# Chains to try ahead of a branch's anchor: the one it has, any one of its
# cells in each fine master, and where cells may come and go, one less or
# one more. On the routed lane only masters change, since a new cell's wire
# is estimated until it is routed.
set fine_topology 1
proc trim_choices {chain error} {
  global fine_trim_masters fine_topology
  set choices [list $chain]
  if {[llength $chain] > 0} {
    for {set index 0} {$index < [llength $chain]} {incr index} {
      foreach master $fine_trim_masters {
        lappend choices [lreplace $chain $index $index $master]
      }
    }
    if {$error > 0.0 && $fine_topology} {
      lappend choices [lrange $chain 0 end-1]
      # The delay masters step by up to 0.3 ns, so a late branch also tries
      # a pair of a shorter trim and a buffer in place of its last trim:
      # one of 40 registers sat 0.146 ns late on clkdlybuf4s50_1 and 0.176
      # ns early on clkdlybuf4s25_1, the nearest single masters.
      foreach master $fine_trim_masters {
        foreach small {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4} {
          lappend choices [concat [lrange $chain 0 end-1] [list $master $small]]
        }
      }
    }
  }
  if {$error < -0.03 && $fine_topology} {
    foreach master {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
        sky130_fd_sc_hd__clkbuf_16} {
      lappend choices [concat $chain [list $master]]
    }
  }
  return [lsort -unique $choices]
}

# ROOM ON A ROUTED LAYOUT
# A cell grows on a routed layout only where free sites lie within 10 um of
# it in its row, and goes there: legalized in the lane, grown cells moved
# up to 74 um and landed their branches up to 0.35 ns off.
set fine_in_place 0
# Cells with placement padding keep a site free on each side.
proc index_entry {inst} {
  set box [$inst getBBox]
  set pad [expr {[regexp {__(conb_1|and2_0)$} [[$inst getMaster] getName]] ? 460 : 0}]
  return [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}] [$inst getName]]
}

proc index_rows {} {
  set ::fine_rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced]} {
      dict lappend ::fine_rows [[$inst getBBox] yMin] [index_entry $inst]
    }
  }
}

proc index_cells {cells} {
  foreach inst $cells {
    dict lappend ::fine_rows [[$inst getBBox] yMin] [index_entry $inst]
  }
}

# The origin, x and y, at which inst fits with master's width, in its own
# row or the next ones and within 10 um of where it stands, or nothing.
proc room_for {inst master} {
  set width [[[ord::get_db] findMaster $master] getWidth]
  set box [$inst getBBox]
  if {$width <= [$box xMax] - [$box xMin]} {
    return [list [$box xMin] [$box yMin]]
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [expr {[$box yMax] - [$box yMin]}]
  set reach [expr {10 * [$block getDefUnits] / $site}]
  for {set step 0} {$step <= $reach} {incr step} {
    foreach y [list [$box yMin] [expr {[$box yMin] - $height}] [expr {[$box yMin] + $height}]] {
      if {![dict exists $::fine_rows $y]} {
        continue
      }
      foreach x [list [expr {[$box xMin] - $step * $site}] [expr {[$box xMin] + $step * $site}]] {
        if {$x < [$core xMin] || $x + $width > [$core xMax]} {
          continue
        }
        set free 1
        foreach entry [dict get $::fine_rows $y] {
          lassign $entry x1 x2 name
          if {$name ne [$inst getName] && $x1 < $x + $width && $x < $x2} {
            set free 0
            break
          }
        }
        if {$free} {
          return [list $x $y]
        }
      }
    }
  }
  return {}
}

proc grow_in_place {inst} {
  if {!$::fine_in_place} {
    $inst setPlacementStatus PLACED
    return
  }
  lassign [room_for $inst [[$inst getMaster] getName]] x y
  set old_y [[$inst getBBox] yMin]
  dict set ::fine_rows $old_y [lmap entry [dict get $::fine_rows $old_y] {expr {[lindex $entry 2] eq [$inst getName] ? [continue] : $entry}}]
  $inst setPlacementStatus PLACED
  if {$y != $old_y} {
    foreach row [[ord::get_db_block] getRows] {
      if {[[$row getBBox] yMin] == $y} {
        $inst setOrient [$row getOrient]
      }
    }
  }
  $inst setLocation $x $y
  set box [$inst getBBox]
  dict lappend ::fine_rows $y [list [$box xMin] [$box xMax] [$inst getName]]
}

proc fits {inst master} {
  return [expr {!$::fine_in_place || [room_for $inst $master] ne {}}]
}

proc chain_fits {cells masters} {
  if {!$::tree_swap_in_place || [llength $cells] != [llength $masters]} {
    return 1
  }
  foreach cell $cells master $masters {
    if {![fits $cell $master]} {
      return 0
    }
  }
  return 1
}

proc trim_branch {name branch target} {
  global tree_sizes tree_slew_target fine_tolerance fine_slew_target
  lassign $branch anchor region sinks local
  set error [branch_error $sinks $target]
  if {abs($error) <= $fine_tolerance} {
    return [list 0 $error]
  }
  set root [[find_iterm $anchor] getInst]
  set root_original [[$root getMaster] getName]
  set chain_original [lmap cell [chain_cells [find_iterm $anchor] ${name}_trim] {[$cell getMaster] getName}]
  set best [list $root_original $chain_original [expr {abs($error)}] [drive_sum [concat $root_original $chain_original]]]
  set cells_original [chain_cells [find_iterm $anchor] ${name}_trim]

  # A branch anchored at its gate's clock pin, as at the top, sizes the gate
  # in its root's place.
  set root_pin [expr {[is_clock_gate $root] ? "GCLK" : "X"}]
  set root_sizes [expr {[is_clock_gate $root] ? $::tree_gate_sizes : $tree_sizes}]

  # A choice may not raise a slew over the target, nor over what it was where
  # the branch stands there already.
  set root_limit [expr {max($fine_slew_target, [net_slew [[$root findITerm $root_pin] getNet]] + 0.005)}]
  set anchor_limit [expr {max($fine_slew_target, [net_slew [[find_iterm $anchor] getNet]] + 0.005)}]
  foreach chain [trim_choices $chain_original $error] {
    if {![chain_fits $cells_original $chain]} {
      continue
    }
    set_chain [find_iterm $anchor] ${name}_trim $chain
    if {$::fine_in_place && !$::tree_swap_in_place} {
      index_cells [chain_cells [find_iterm $anchor] ${name}_trim]
    }
    foreach master [expr {$::fine_in_place ? [list $root_original] : $root_sizes}] {
      if {![fits $root $master]} {
        continue
      }
      replace_cell [get_cells [$root getName]] [get_lib_cells */$master]
      if {[net_slew [[$root findITerm $root_pin] getNet]] > $root_limit
          || [net_slew [[find_iterm $anchor] getNet]] > $anchor_limit} {
        continue
      }
      set off [expr {abs([branch_error $sinks $target])}]
      set drive [drive_sum [concat $master $chain]]
      if {$off < [lindex $best 2] - 0.01 || ($off < [lindex $best 2] + 0.01 && $drive < [lindex $best 3])} {
        set best [list $master $chain $off $drive]
      }
    }
  }
  lassign $best master chain
  set_chain [find_iterm $anchor] ${name}_trim $chain
  if {$::fine_in_place && !$::tree_swap_in_place} {
    index_cells [chain_cells [find_iterm $anchor] ${name}_trim]
  }
  replace_cell [get_cells [$root getName]] [get_lib_cells */$master]
  set changed [expr {$master ne $root_original || $chain ne $chain_original}]
  if {$master ne $root_original} {
    grow_in_place $root
  }
  if {$::fine_in_place && $::tree_swap_in_place} {
    foreach cell $cells_original old $chain_original new $chain {
      if {$old ne $new} {
        grow_in_place $cell
      }
    }
  }

  # On the routed lane a late branch may lose its last trim where that
  # trim's own delay would bring it nearer: the wire into the trim then
  # drives the root, and no cell is built.
  # With another trim left, whose master can then slow the branch again, the
  # last goes wherever that helps at all.
  if {!$::fine_topology && [lindex $best 2] > $fine_tolerance && [llength $chain] > 0
      && [branch_error $sinks $target] > 0.0} {
    set last [lindex [chain_cells [find_iterm $anchor] ${name}_trim] end]
    set own [expr {[pin_arrival [$last getName]/X] - [pin_arrival [$last getName]/A]}]
    set after [expr {abs([branch_error $sinks $target] - $own)}]
    if {$after < [lindex $best 2] - 0.02 || ([llength $chain] > 1 && [branch_error $sinks $target] - $own > -0.15)} {
      set input [[$last findITerm A] getNet]
      set output [[$last findITerm X] getNet]
      [find_iterm $anchor] disconnect
      [find_iterm $anchor] connect $input
      odb::dbInst_destroy $last
      if {[llength [$output getITerms]] == 0} {
        odb::dbNet_destroy $output
      }
      set changed 1
      if {[llength $chain] > 1} {
        return [list 1 [lindex [trim_branch $name $branch $target] 1]]
      }
      lset best 2 [expr {abs([branch_error $sinks $target])}]
    }
  }

  # The gate's own size, where the rest could not bring the branch in
  set first [lindex [chain_cells [find_iterm $anchor] ${name}_trim] 0]
  set gate [net_driver [[expr {$first eq {} ? [find_iterm $anchor] : [$first findITerm A]}] getNet]]
  if {[lindex $best 2] > $fine_tolerance && $gate ne {} && [is_clock_gate $gate]} {
    set gate_original [[$gate getMaster] getName]
    set best_gate [list $gate_original [lindex $best 2] [drive_sum $gate_original]]
    foreach gate_master $::tree_gate_sizes {
      if {![fits $gate $gate_master]} {
        continue
      }
      replace_cell [get_cells [$gate getName]] [get_lib_cells */$gate_master]
      if {[net_slew [[$gate findITerm GCLK] getNet]] > $tree_slew_target} {
        continue
      }
      set off [expr {abs([branch_error $sinks $target])}]
      set drive [drive_sum $gate_master]
      if {$off < [lindex $best_gate 1] - 0.01 || ($off < [lindex $best_gate 1] + 0.01 && $drive < [lindex $best_gate 2])} {
        set best_gate [list $gate_master $off $drive]
      }
    }
    replace_cell [get_cells [$gate getName]] [get_lib_cells */[lindex $best_gate 0]]
    if {[lindex $best_gate 0] ne $gate_original} {
      grow_in_place $gate
      set changed 1
    }
  }
  return [list $changed [branch_error $sinks $target]]
}

proc fine_balance {branches target} {
  set errors {}
  set changed 0
  foreach {name branch} $branches {
    if {$::fine_in_place && $::fine_topology} {
      index_rows
    }
    lassign [trim_branch $name $branch $target] moved error
    incr changed $moved
    lappend errors $error
    if {abs($error) > 0.03} {
      set anchor [find_iterm [lindex $branch 0]]
      puts [format "tree:   %s %+.3f ns, root %s, trims %s" $name $error [[[$anchor getInst] getMaster] getName] \
        [lmap cell [chain_cells $anchor ${name}_trim] {[$cell getMaster] getName}]]
    }
  }
  set errors [lsort -real $errors]
  puts [format "tree: fine balance changed %d branches, now %+.3f to %+.3f ns from the target %.3f" $changed [lindex $errors 0] [lindex $errors end] $target]
  return $changed
}
