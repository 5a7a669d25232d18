source flow/lib/clock_sinks.tcl

# SETTINGS
# Each level may set these before it builds its tree.
set tree_trunk_master sky130_fd_sc_hd__clkbuf_16
set tree_dist_spacing 350.0
set tree_stub_reach 250.0
set tree_gate_span 450.0
set tree_fixed_cells {^$}

# PLACEMENT OF CLOCK CELLS
# A clock cell goes to the free legal site nearest to x y (um) and is fixed
# there, so that later legalization leaves it where the tree needs it.
proc place_clock_cell {inst x y {reach_um 40}} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set want_x [expr {round($x * $units) - $width / 2}]
  set want_y [expr {round($y * $units) - $height / 2}]
  set reach [expr {round($reach_um * $units)}]

  set neighbours {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $want_x - $reach && [$box xMin] < $want_x + $width + $reach
        && [$box yMax] > $want_y - $reach && [$box yMin] < $want_y + $height + $reach} {
      lappend neighbours [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set best {}
  set best_distance Inf
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y - $want_y) > $reach} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set first [expr {max([$row_box xMin], $want_x - $reach)}]
    set first [expr {[$row_box xMin] + $site_width * int(ceil(double($first - [$row_box xMin]) / $site_width))}]
    set last [expr {min([$row_box xMax] - $width, $want_x + $reach)}]
    for {set site_x $first} {$site_x <= $last} {incr site_x $site_width} {
      set distance [expr {abs($site_x - $want_x) + abs($row_y - $want_y)}]
      if {$distance >= $best_distance} {
        continue
      }
      set free 1
      foreach box $neighbours {
        lassign $box x1 y1 x2 y2
        if {$x1 < $site_x + $width && $site_x < $x2 && $y1 < $row_y + $height && $row_y < $y2} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $site_x $row_y [$row getOrient]]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "place_clock_cell: no free site within $reach_um um of $x $y for [$inst getName]"
  }
  lassign $best site_x row_y orientation
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation $site_x $row_y
  $inst setPlacementStatus FIRM
}

# Nets take a suffix, because a netlist reader refuses a net and a cell of one name.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

# One clock buffer at x y between two nets.
proc clock_buffer {name master input output x y {reach_um 40}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place_clock_cell $inst $x $y $reach_um
  return $inst
}

# A string of buffers from x1 y1 to x2 y2, one every spacing um and one at
# the far end; returns the last net.
proc clock_leg {prefix input x1 y1 x2 y2 spacing} {
  global tree_trunk_master
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x1 + ($x2 - $x1) * $step / double($count)}]
    set y [expr {$y1 + ($y2 - $y1) * $step / double($count)}]
    set output [clock_net ${prefix}_$step]
    clock_buffer ${prefix}_$step $tree_trunk_master $net $output $x $y
    set net $output
  }
  return $net
}

# DISTRIBUTION
# Repeaters along a path of x y points, one every spacing um and, if asked,
# one at its start and one at its end, each at a free site near its place;
# where there is none, as over an SRAM, the wire runs on to the next.
# Returns the points that branches can leave from: net, x and y of each
# repeater's output.
proc clock_path {prefix input points spacing {at_start 0} {at_end 1}} {
  global tree_trunk_master
  set block [ord::get_db_block]
  set net $input
  set index 0
  set travelled 0.0
  set step 20.0
  set taps {}
  set last_x [lindex $points 0]
  set last_y [lindex $points 1]
  if {$at_start} {
    set output [clock_net ${prefix}_0]
    set inst [clock_buffer ${prefix}_0 $tree_trunk_master $net $output $last_x $last_y 40]
    lappend taps [list $output {*}[pin_centre [$inst findITerm X]]]
    set net $output
    set index 1
  }
  for {set i 2} {$i < [llength $points]} {incr i 2} {
    set x2 [lindex $points $i]
    set y2 [lindex $points [expr {$i + 1}]]
    set length [expr {abs($x2 - $last_x) + abs($y2 - $last_y)}]
    if {$length == 0} {
      continue
    }
    for {set along $step} {$along <= $length + 0.01} {set along [expr {$along + $step}]} {
      set travelled [expr {$travelled + $step}]
      set end [expr {$at_end && $i == [llength $points] - 2 && $along + $step > $length + 0.01}]
      if {$travelled < $spacing && !$end} {
        continue
      }
      if {$travelled < $spacing / 2.0 && $end} {
        continue
      }
      set x [expr {$last_x + ($x2 - $last_x) * $along / $length}]
      set y [expr {$last_y + ($y2 - $last_y) * $along / $length}]
      set output [clock_net ${prefix}_$index]
      if {[catch {clock_buffer ${prefix}_$index $tree_trunk_master $net $output $x $y 15} inst]} {
        odb::dbInst_destroy [$block findInst ${prefix}_$index]
        odb::dbNet_destroy $output
        continue
      }
      lappend taps [list $output {*}[pin_centre [$inst findITerm X]]]
      set net $output
      incr index
      set travelled 0.0
    }
    set last_x $x2
    set last_y $y2
  }
  return $taps
}

# A region's distribution: a spreading buffer beside its source, which takes
# the region's balancing delay ahead of it, and legs of repeaters from there.
# A leg starts at the spreading buffer (-1) or at the end of an earlier leg.
# With -at_source the legs start at the source itself, which then carries no
# balancing delay. Returns every point that a branch can leave from.
proc clock_distribution {region source_net x y legs {where {}}} {
  global tree_trunk_master tree_dist_spacing
  if {$where eq "-at_source"} {
    set root_net $source_net
    set root_x $x
    set root_y $y
    set points {}
  } else {
    set root_net [clock_net clk_${region}_dist_root]
    set root [clock_buffer clk_${region}_dist_root $tree_trunk_master $source_net $root_net $x $y 40]
    lassign [pin_centre [$root findITerm X]] root_x root_y
    set points [list [list $root_net $root_x $root_y]]
  }
  set ends {}
  set index 0
  foreach leg $legs {
    set path [lassign $leg from]
    set start [expr {$from < 0 ? [list $root_net $root_x $root_y] : [lindex $ends $from]}]
    lassign $start net start_x start_y
    set taps [clock_path clk_${region}_dist_leg$index $net [list $start_x $start_y {*}$path] $tree_dist_spacing]
    lappend points {*}$taps
    lappend ends [expr {[llength $taps] > 0 ? [lindex $taps end] : $start}]
    incr index
  }
  return $points
}


proc group_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] sink_x sink_y
    set x [expr {$x + $sink_x / [llength $iterms]}]
    set y [expr {$y + $sink_y / [llength $iterms]}]
  }
  return [list $x $y]
}


# BRANCHES
# A branch leaves its region's distribution at the point nearest to where
# it goes, through a local buffer beside the point, so that the legs'
# repeaters drive only the next one and the local buffers: with the
# branches on the legs themselves, a repeater took 0.5 ns, and the centre
# band's far ends landed 0.3 ns late with no balancing delay at all. Over
# tree_stub_reach um away, the branch has repeaters of its own, the first
# beside the point, so that a trim there drives a short wire, and then every
# spacing um. Returns the net that reaches x y.
proc clock_branch {prefix points x y} {
  global tree_dist_spacing tree_stub_reach
  set block [ord::get_db_block]
  set best {}
  set best_distance Inf
  foreach point $points {
    lassign $point net point_x point_y
    set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  lassign $best net point_x point_y
  set local_name [[net_driver $net] getName]_local
  set local [$block findInst $local_name]
  if {$local eq "NULL"} {
    set local_net [clock_net $local_name]
    clock_buffer $local_name $::tree_trunk_master $net $local_net $point_x $point_y 40
  } else {
    set local_net [[$local findITerm X] getNet]
  }
  if {$best_distance <= $tree_stub_reach} {
    return $local_net
  }
  set stubs [clock_path ${prefix}_stub $local_net [list $point_x $point_y $x $point_y $x $y] $tree_dist_spacing 1 0]
  if {[llength $stubs] == 0} {
    return $local_net
  }
  return [lindex [lindex $stubs end] 0]
}

proc pin_centre {iterm_or_bterm} {
  set units [[ord::get_db_block] getDefUnits]
  set box [$iterm_or_bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# ARRIVALS
# Mean of the early and late rise arrival at a pin, in ns, so the derates
# count half each way. In a session with the fast corner loaded too, the
# early arrival is the fast corner's: there tree_late_only is set, with the
# derates taken off, and the late arrival is the slow corner's own.
set tree_late_only 0
proc pin_arrival {name} {
  global tree_late_only
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "pin_arrival: no pin $name"
  }
  if {$tree_late_only} {
    return [get_property $pin arrival_max_rise]
  }
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_arrival [iterm_name $iterm]]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}


# A gate's instance path as one word, such as u_hit_bank2_u_read_gate.
# Escapes are dropped: a backslash in a net name broke the SPEF that
# sign-off writes and reads back.
proc gate_name {gate} {
  return [string map {\\ {} . _ / _ [ _ ] _} [regsub {\.u_cell$} [$gate getName] {}]]
}

# Sinks in groups whose members lie within span um of the group's first,
# and of at most tree_group_size sinks, a larger group being cut along its
# longer side: the tree builder gave 260 registers three levels, 0.4 ns
# more than two, and the centre band's far ends had no time to spare.
set tree_group_size 96
proc sink_clusters {sinks span} {
  set groups {}
  foreach group [near_clusters $sinks $span] {
    set count [llength $group]
    set parts [expr {int(ceil(double($count) / $::tree_group_size))}]
    if {$parts <= 1} {
      lappend groups $group
      continue
    }
    set xs [lmap iterm $group {lindex [pin_centre $iterm] 0}]
    set ys [lmap iterm $group {lindex [pin_centre $iterm] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap iterm $group {list $iterm [lindex [pin_centre $iterm] $axis]}]]
    set size [expr {int(ceil(double($count) / $parts))}]
    for {set first 0} {$first < $count} {incr first $size} {
      lappend groups [lmap entry [lrange $sorted $first [expr {$first + $size - 1}]] {lindex $entry 0}]
    }
  }
  return $groups
}

proc near_clusters {sinks span} {
  set clusters {}
  foreach iterm $sinks {
    lassign [pin_centre $iterm] x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] first_x first_y members
      if {abs($x - $first_x) + abs($y - $first_y) <= $span} {
        lset clusters $index 2 [concat $members [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $x $y [list $iterm]]
    }
  }
  return [lmap cluster $clusters {lindex $cluster 2}]
}

# LEAVES AND GATES
# A leaf driver stands at the centre of a group of registers that no gate
# holds, and the tree builder makes the tree below it.
set tree_subtree_nets {}
proc clock_leaf {name points sinks {branch_command clock_branch}} {
  global tree_trunk_master tree_subtree_nets
  lassign [group_centre $sinks] x y
  set input [{*}$branch_command $name $points $x $y]
  set net [clock_net $name]
  clock_buffer ${name}_leaf $tree_trunk_master $input $net $x $y 150
  foreach iterm $sinks {
    $iterm connect $net
  }
  lappend tree_subtree_nets [$net getName]
}

# The tree builder puts a root buffer of its own below each leaf driver,
# beside it. That buffer then becomes the leaf driver and ours goes, which
# saves a stage on the way to the group.
proc merge_leaf_drivers {} {
  set block [ord::get_db_block]
  set merged 0
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clk_*_leaf [$inst getName]]} {
      lappend leaves $inst
    }
  }
  foreach inst $leaves {
    set output [[$inst findITerm X] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match *__clkbuf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    set input [[$inst findITerm A] getNet]
    set name [$inst getName]
    odb::dbInst_destroy $inst
    [$root findITerm A] disconnect
    odb::dbNet_destroy $output
    [$root findITerm A] connect $input
    $root rename $name
    incr merged
  }
  puts "tree: $merged leaf drivers merged with the tree builder's root buffers"
}

proc is_clock_gate {inst} {
  return [string match *__sdlclkp_* [[$inst getMaster] getName]]
}

proc gated_sinks {gate} {
  set behind {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend behind $iterm
    }
  }
  return $behind
}

# A gate stands beside its sinks, at the centre or, where that lies over an
# SRAM, beside the nearest sink with a free site.
proc place_gate {gate sinks} {
  lassign [group_centre $sinks] x y
  set spots [list [list 0.0 $x $y]]
  foreach iterm $sinks {
    lassign [pin_centre $iterm] sink_x sink_y
    lappend spots [list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $sink_x $sink_y]
  }
  foreach spot [lsort -real -index 0 $spots] {
    if {![catch {place_clock_cell $gate [lindex $spot 1] [lindex $spot 2] 60}]} {
      return
    }
  }
  error "place_gate: no free site beside the sinks of [$gate getName]"
}

# A level may decide otherwise which groups get a copy of their gate.
proc gate_groups {gate sinks} {
  return [sink_clusters $sinks $::tree_gate_span]
}

# A gate whose registers the placer spread apart is cloned, one copy beside
# each group of them, each copy with the gate's enable and test enable. A
# bank interface's capture registers line up along their SRAM's read port,
# which spans 387 um on a hit bank, so registers within 450 um of each other
# make one group. Every copy hangs from the distribution of the region in
# which its group lies.
proc gated_leaves {gate distributions {branch_command clock_branch}} {
  global tree_subtree_nets
  set block [ord::get_db_block]
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set behind [gated_sinks $gate]
  if {[llength $behind] == 0} {
    error "gated_leaves: [$gate getName] drives no sink"
  }
  set macro [expr {[llength $behind] == 1 && [[[[lindex $behind 0] getInst] getMaster] isBlock]}]
  set groups [expr {$macro ? [list $behind] : [gate_groups $gate $behind]}]
  set copy 0
  foreach group $groups {
    if {$copy == 0} {
      set inst $gate
      set net $gated_net
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$copy]
      set net [clock_net [gate_name $gate]_clone$copy]
      foreach pin {GATE SCE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$inst findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
    }
    place_gate $inst $group
    lassign [pin_centre [$inst findITerm CLK]] x y
    set name [gate_name $inst]
    set input [{*}$branch_command $name [dict get $distributions [region_of {*}[group_centre $group]]] $x $y]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $input
    if {!$macro} {
      lappend tree_subtree_nets [$net getName]
    }
    incr copy
  }
  return [expr {$copy - 1}]
}

# CHAINS
# Delay cells ahead of a pin, named prefix_N: a region's balancing delay
# ahead of its distribution, or a branch's trim where it leaves the
# distribution. The library's clock delay cells give a nanosecond for about
# the power of one clkbuf_8, so they take the bulk and a small buffer the rest.
set tree_delay_masters {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_2}
set tree_delay_estimate [dict create sky130_fd_sc_hd__clkdlybuf4s50_1 0.95 sky130_fd_sc_hd__clkdlybuf4s25_1 0.50 \
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.33 sky130_fd_sc_hd__clkbuf_2 0.14]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# The chain's cells, first to last.
proc chain_cells {iterm prefix} {
  set cells {}
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq {} || ![regexp "^[regsub -all {\W} $prefix {\\\0}]_\[0-9\]+\$" [$driver getName]]} {
      return $cells
    }
    set cells [linsert $cells 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
}

proc chain_delay {iterm prefix} {
  set cells [chain_cells $iterm $prefix]
  if {[llength $cells] == 0} {
    return 0.0
  }
  return [expr {[pin_arrival [iterm_name $iterm]] - [pin_arrival [[lindex $cells 0] getName]/A]}]
}

# Cells for a delay, coarse ones first.
proc compose_delay {delay} {
  global tree_delay_masters tree_delay_estimate
  set finest [dict get $tree_delay_estimate [lindex $tree_delay_masters end]]
  set masters {}
  foreach master $tree_delay_masters {
    set step [dict get $tree_delay_estimate $master]
    while {$delay >= $step - $finest / 2.0} {
      lappend masters $master
      set delay [expr {$delay - $step}]
    }
  }
  return $masters
}

# The chain ahead of a pin is replaced by the masters given, placed beside
# the pin, so that its last cell drives a short wire: at the point where a
# long branch leaves the distribution, its first repeater stands, and a
# short branch has its trim beside its gate or leaf driver. A trim at the
# point ahead of a 250 um wire took twice its estimate, and rounds swung
# between too much and none.
set tree_swap_in_place 0
proc set_chain {iterm prefix masters} {
  set block [ord::get_db_block]
  set cells [chain_cells $iterm $prefix]
  if {[lmap cell $cells {[$cell getMaster] getName}] eq $masters} {
    return 0
  }

  # On a routed layout a chain of the same length keeps its cells and wires,
  # and only their masters change.
  if {$::tree_swap_in_place && [llength $cells] == [llength $masters]} {
    foreach cell $cells master $masters {
      if {[[$cell getMaster] getName] ne $master} {
        replace_cell [get_cells [$cell getName]] [get_lib_cells */$master]
      }
    }
    return 1
  }
  if {[llength $cells] > 0} {
    set input [[[lindex $cells 0] findITerm A] getNet]
    $iterm disconnect
    $iterm connect $input
    set nets [lmap cell $cells {[$cell findITerm X] getNet}]
    foreach cell $cells {
      odb::dbInst_destroy $cell
    }
    foreach net $nets {
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  set input [$iterm getNet]
  lassign [pin_centre $iterm] x y
  set index 0
  foreach master $masters {
    set output [clock_net ${prefix}_$index]
    clock_buffer ${prefix}_$index $master $input $output $x $y 60
    set input $output
    incr index
  }
  $iterm disconnect
  $iterm connect $input
  return 1
}

# Delay of each kind of delay cell as placed, for the next round's choice.
proc measure_delay_cells {} {
  global tree_delay_masters tree_delay_estimate
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $tree_delay_masters || ![regexp {_(delay|trim)_[0-9]+$} [$inst getName]]} {
      continue
    }
    set delay [expr {[pin_arrival [$inst getName]/X] - [pin_arrival [$inst getName]/A]}]
    dict lappend sums $master $delay
  }
  dict for {master delays} $sums {
    dict set tree_delay_estimate $master [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
}

# BRANCHES OF A SAVED TREE
# Every gate and leaf driver with its sinks, the pin ahead of which its trim
# stands (its first stub repeater's, or its own clock pin) and its region.
# Below a gate, the trim stands ahead of the one cell that the gate drives,
# the root of the tree builder's subtree, where it pulses only when the gate
# is open.
set tree_trims_below_gates 0
proc gated_anchor {gate name} {
  set net [[$gate findITerm GCLK] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "find_branches: [$gate getName] drives [llength $loads] pins, not one subtree root"
    }
    set load [lindex $loads 0]
    if {![regexp "^${name}_trim_\[0-9\]+\$" [[$load getInst] getName]]} {
      return $load
    }
    set net [[[$load getInst] findITerm X] getNet]
  }
}

proc find_branches {} {
  set block [ord::get_db_block]
  set branches [dict create]
  foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
      set name [gate_name $inst]
      set pin [$inst findITerm CLK]
    } elseif {[regexp {^(clk_\w+)_leaf$} [$inst getName] -> name]} {
      set pin [$inst findITerm A]
    } else {
      continue
    }
    set stub [$block findInst ${name}_stub_0]
    set anchor [expr {$stub eq "NULL" ? $pin : [$stub findITerm A]}]
    set sinks [dict get [trace_clock_sinks [[$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]] getNet]] sinks]
    if {[llength $sinks] == 0} {
      error "find_branches: [$inst getName] reaches no sink"
    }
    set driver [net_driver [$anchor getNet]]
    if {$::tree_trims_below_gates && [is_clock_gate $inst]} {
      set anchor [gated_anchor $inst $name]
    }
    while {$driver ne {} && [regexp "^${name}_trim_\[0-9\]+\$" [$driver getName]]} {
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq {} || ![regexp {^clk_([a-z0-9]+)_dist_\w+_local$} [$driver getName] -> region]} {
      error "find_branches: [$inst getName] does not hang from a distribution"
    }
    dict set branches $name [list [iterm_name $anchor] $region $sinks [$driver getName]]
  }
  return $branches
}

# BALANCE
# Every branch is aimed at the arrival that the level's target command
# returns in each round.
# A region's balancing delay is what its latest branch lacks; a point of the
# distribution gets a trim ahead of its local buffer for what all its
# branches lack beyond that, and each branch one of its own for the rest.
# A branch that lands later than the target with no balancing delay ahead
# of it cannot be mended by delay: that stops the tree. After four changes
# a chain does not go back to the cells it had two rounds before, so that
# rounds cannot swing between two choices.
# A level may leave each branch at least tree_branch_room ns of trim of its
# own, taken from the balancing delays and points' trims above it.
set tree_branch_room 0.0
# A level may also keep its points free of trims: a point's trim runs at
# the full clock rate, where the same delay below each gate runs at the
# gate's duty.
set tree_point_trims 1
proc balance_branches {branches target_command {wires -placement} {tolerance 0.06}} {
  set block [ord::get_db_block]
  set tried [dict create]
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics $wires
    measure_delay_cells
    set target [uplevel #0 $target_command]

    # Earliness of each branch with no delay ahead of it.
    set now [dict create]
    set free [dict create]
    set worst 0.0
    set worst_name {}
    dict for {name branch} $branches {
      lassign $branch anchor region sinks local
      set root [$block findInst clk_${region}_dist_root]
      set chains [list \
        head $region [expr {$root eq "NULL" ? {} : [iterm_name [$root findITerm A]]}] clk_${region}_delay \
        point $local ${local}/A ${local}_trim \
        branch $name $anchor ${name}_trim]
      set total 0.0
      foreach {level key pin prefix} $chains {
        if {![dict exists $now $level $key]} {
          dict set now $level $key [list $pin $prefix [expr {$pin eq {} ? 0.0 : [chain_delay [find_iterm $pin] $prefix]}]]
        }
        set total [expr {$total + [lindex [dict get $now $level $key] 2]}]
      }
      set error [expr {$target - [mean_arrival_names $sinks]}]
      if {abs($error) > $worst} {
        set worst [expr {abs($error)}]
        set worst_name $name
      }
      dict set free $name [expr {$error + $total}]
    }
    set ::tree_region_latest [dict create]
    dict for {name branch} $branches {
      set region [lindex $branch 1]
      set latest [expr {$target - [dict get $free $name]}]
      if {![dict exists $::tree_region_latest $region] || $latest > [dict get $::tree_region_latest $region]} {
        dict set ::tree_region_latest $region $latest
      }
    }
    puts [format "tree: round %d, branches within %.3f ns of %.3f (%s)" $round $worst $target $worst_name]
    dict for {name branch} $branches {
      set error [expr {$target - [mean_arrival_names [lindex $branch 2]]}]
      if {abs($error) > 0.2} {
        puts [format "tree:   %s %+.3f ns, free %.3f, at %s, chains %s" $name [expr {-$error}] [dict get $free $name] [lindex $branch 3] \
          [join [lmap level {head point branch} key [list [lindex $branch 1] [lindex $branch 3] $name] {format %.3f [lindex [dict get $now $level $key] 2]}] /]]
      }
    }
    if {$worst <= $tolerance && $round > 0} {
      report_region_latest $target
      return $target
    }

    # Delay wanted at each level: the least of what the branches below lack.
    # Levels that stay are taken as they stand.
    set moving [lrange {head point branch} [expr {min($round / 4, 2)}] end]
    set wanted [dict create]
    foreach level {head point} {
      if {$level ni $moving} {
        dict for {key chain} [dict get $now $level] {
          dict set wanted $level $key [lindex $chain 2]
        }
      }
    }
    foreach level $moving {
      dict for {name branch} $branches {
        lassign $branch anchor region sinks local
        set key [dict get {head 1 point 3 branch -} $level]
        set key [expr {$key eq "-" ? $name : [lindex $branch $key]}]
        set lack [dict get $free $name]
        foreach upper {head point} index {1 3} {
          if {$upper eq $level} {
            break
          }
          set lack [expr {$lack - [dict get $wanted $upper [lindex $branch $index]]}]
        }
        if {$level ne "branch"} {
          set lack [expr {$lack - $::tree_branch_room}]
        }
        if {$level eq "point" && !$::tree_point_trims} {
          set lack 0.0
        }
        if {$level eq "head" && [lindex [dict get $now head $key] 0] eq {}} {
          if {$lack < -$tolerance} {
            dict lappend late $region [format "%s %+.3f" $name [expr {-$lack}]]
          }
          set lack 0.0
        }
        if {![dict exists $wanted $level $key] || $lack < [dict get $wanted $level $key]} {
          dict set wanted $level $key $lack
        }
      }
    }
    dict for {region delay} [dict get $wanted head] {
      if {$delay < -$tolerance} {
        set names {}
        dict for {name branch} $branches {
          if {[lindex $branch 1] eq $region && [dict get $free $name] < -$tolerance} {
            lappend names [format "%s %+.3f" $name [expr {-[dict get $free $name]}]]
          }
        }
        error "balance_branches: in $region, branches land later than the target $target ns with no balancing delay: [join $names {, }]"
      }
    }
    if {[info exists late]} {
      dict for {region names} $late {
        error "balance_branches: in $region, branches land later than the target $target ns with no balancing delay: [join $names {, }]"
      }
    }

    # Chains that are off by more than the tolerance get new cells. After
    # four rounds the balancing delays stay as they are, and after eight the
    # points' trims too, so that only the branches' trims move, each on its
    # own.
    set changed 0
    foreach level $moving {
      dict for {key delay} [dict get $wanted $level] {
        lassign [dict get $now $level $key] pin prefix built
        if {$pin eq {} || abs($delay - $built) <= $tolerance} {
          continue
        }
        # The last cell's delay depends on the wire that it drives, so the
        # chain's own error against the estimates is carried over.
        set cells [chain_cells [find_iterm $pin] $prefix]
        set estimate 0.0
        foreach cell $cells {
          set estimate [expr {$estimate + [dict get $::tree_delay_estimate [[$cell getMaster] getName]]}]
        }
        set correction [expr {[llength $cells] > 0 ? $built - $estimate : 0.0}]
        set masters [compose_delay [expr {$delay - $correction}]]
        set history [expr {[dict exists $tried $prefix] ? [dict get $tried $prefix] : {}}]
        if {[llength $history] >= 4 && [lindex $history end-1] eq $masters} {
          continue
        }
        dict lappend tried $prefix $masters
        incr changed [set_chain [find_iterm $pin] $prefix $masters]
      }
    }
    puts "tree: round $round changed $changed chains"
    if {$changed == 0} {
      report_region_latest $target
      return $target
    }
  }
  puts "tree: the branches did not settle in 12 rounds"
  report_region_latest $target
  return $target
}

# The latest arrival that each region's branches reach with no balancing
# delay, head or trim, ahead of them.
proc report_region_latest {target} {
  dict for {region latest} $::tree_region_latest {
    puts [format "tree: %s reaches %.3f ns at its latest branch with no balancing delay, %.3f before the target %.3f" \
      $region $latest [expr {$target - $latest}] $target]
  }
}

proc find_iterm {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc mean_arrival_names {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [pin_arrival $name]}]
  }
  return [expr {$sum / [llength $names]}]
}

# SIZING
# Each clock cell below the taps is the smallest of the sizes that keeps the
# slew at every pin of its net within the tree's target, taken from the
# sinks upward so that each cell sees its final load. The target of 0.21 ns
# at the slow corner keeps register clock pins within sign-off's 150 ps at
# the typical one: at 0.25 ns, 96 of the top's 3,166 reached 163 ps there.
# The distributions' repeaters drive 350 um and more each and are held to a
# tighter slew: at 0.30 ns they came out as clkbuf_4, about 0.45 ns a stage,
# and the far ends of the centre band landed 1.9 ns later than the lanes'
# registers.
set tree_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tree_slew_target 0.21
set tree_dist_slew_target 0.15
set tree_gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set tree_size_gates 1

proc slew_target {inst} {
  if {[regexp {_(dist|stub)_} [$inst getName]] && ![string match *_local [$inst getName]]} {
    return $::tree_dist_slew_target
  }
  return $::tree_slew_target
}

proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [iterm_name $iterm]]
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}

proc clock_depth {inst} {
  set depth 0
  set net [[$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq {} || [$driver findITerm A] eq "NULL"} {
      return $depth
    }
    incr depth
    set net [[$driver findITerm A] getNet]
  }
}

proc size_clock_cells {{wires -placement}} {
  global tree_sizes tree_gate_sizes tree_size_gates
  set block [ord::get_db_block]
  estimate_parasitics $wires
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq {} || [$driver getName] eq "" || [regexp $::tree_fixed_cells [$driver getName]]} {
      continue
    }
    if {[[$driver getMaster] getName] in $tree_sizes || ($tree_size_gates && [is_clock_gate $driver])} {
      lappend cells [list [clock_depth $driver] $driver]
    }
  }
  set sized [dict create]
  foreach entry [lsort -integer -decreasing -index 0 $cells] {
    set inst [lindex $entry 1]
    set gate [is_clock_gate $inst]
    set output [[$inst findITerm [expr {$gate ? "GCLK" : "X"}]] getNet]
    foreach master [expr {$gate ? $tree_gate_sizes : $tree_sizes}] {
      replace_cell [get_cells [$inst getName]] [get_lib_cells */$master]
      if {[net_slew $output] <= [slew_target $inst]} {
        break
      }
    }
    dict incr sized [[$inst getMaster] getName]
  }
  set over 0
  foreach entry $cells {
    set inst [lindex $entry 1]
    if {[net_slew [[$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]] getNet]] > [slew_target $inst]} {
      incr over
    }
  }
  puts "tree: clock cells sized: [join [lmap {master count} $sized {format "%d %s" $count [string map {sky130_fd_sc_hd__ {}} $master]}] {, }]; $over nets over their slew target at the largest"
}

# KEEPING THE TREE
# Timing repair moves registers along late paths, which lengthens the leaf
# wires behind a balanced tree by up to a nanosecond. The tree's cells and
# nets are kept from repair, and every cell on a clock net is locked in place
# while repair runs and freed again for legalization.
proc keep_clock_tree {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set_dont_touch [get_nets -quiet [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set_dont_touch [get_cells -quiet [[$iterm getInst] getName]]
      }
    }
  }
}

proc free_clock_tree {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 0
    }
  }
}

proc lock_clock_sinks {} {
  set locked {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  return $locked
}

proc unlock_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

