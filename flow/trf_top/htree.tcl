set htree_trunk_master sky130_fd_sc_hd__clkbuf_16
set htree_delay_master sky130_fd_sc_hd__clkbuf_4
set htree_leg_spacing 400.0

# LANE INSERTION
# The lane's clock stage reports the earliest and latest arrival at its
# registers behind its clock pin, once for each corner. The top is built at
# the slow corner, whose insertion is the longest, and aims at its mean.
proc lane_insertion {log} {
  if {![file exists $log]} {
    error "lane_insertion: no lane clock report $log"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set blocks {}
  set in_rise 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*rise -> rise} $line]} {
      set in_rise 1
    } elseif {$in_rise && [regexp {^\s*([0-9.]+)\s+([0-9.]+)\s+latency\s*$} $line -> early late]} {
      lappend blocks [list $early $late]
      set in_rise 0
    }
  }
  if {[llength $blocks] == 0} {
    error "lane_insertion: no rise latency in $log"
  }
  set slowest {}
  foreach block $blocks {
    if {$slowest eq {} || [lindex $block 1] > [lindex $slowest 1]} {
      set slowest $block
    }
  }
  return $slowest
}

# PLACEMENT OF CLOCK CELLS
# A clock cell goes to the free legal site nearest to x y (um) and is fixed
# there, so that later legalization, which keeps logic out of the west
# channel and the root, leaves it where the tree needs it.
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
  global htree_trunk_master
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x1 + ($x2 - $x1) * $step / double($count)}]
    set y [expr {$y1 + ($y2 - $y1) * $step / double($count)}]
    set output [clock_net ${prefix}_$step]
    clock_buffer ${prefix}_$step $htree_trunk_master $net $output $x $y
    set net $output
  }
  return $net
}

# Repeaters along a path of x y points, the first beside its source, so that
# a spreading buffer with many feeds drives short wires only, and then every
# spacing um, each at a free site near its place; where there is none, as
# over an SRAM, the wire runs on to the next. Returns the last net.
proc clock_feed {prefix input points spacing} {
  global htree_trunk_master
  set net $input
  set index 0
  set travelled $spacing
  set step 20.0
  set last_x [lindex $points 0]
  set last_y [lindex $points 1]
  # The first repeater stands beside the source even where the path starts
  # over an SRAM, as at the root between the geometry banks: walked to its
  # first free site instead, it was 700 um out, and eight such wires left
  # 0.64 ns of slew at the spine's spreading buffer.
  set output [clock_net ${prefix}_$index]
  if {[catch {clock_buffer ${prefix}_$index $htree_trunk_master $net $output $last_x $last_y 40}]} {
    odb::dbInst_destroy [[ord::get_db_block] findInst ${prefix}_$index]
    odb::dbNet_destroy $output
  } else {
    set net $output
    incr index
    set travelled 0.0
  }
  for {set i 2} {$i < [llength $points]} {incr i 2} {
    set x2 [lindex $points $i]
    set y2 [lindex $points [expr {$i + 1}]]
    set length [expr {abs($x2 - $last_x) + abs($y2 - $last_y)}]
    for {set along $step} {$along < $length} {set along [expr {$along + $step}]} {
      set travelled [expr {$travelled + $step}]
      if {$travelled < $spacing} {
        continue
      }
      set x [expr {$last_x + ($x2 - $last_x) * $along / $length}]
      set y [expr {$last_y + ($y2 - $last_y) * $along / $length}]
      set output [clock_net ${prefix}_$index]
      if {[catch {clock_buffer ${prefix}_$index $htree_trunk_master $net $output $x $y 15}]} {
        odb::dbInst_destroy [[ord::get_db_block] findInst ${prefix}_$index]
        odb::dbNet_destroy $output
        continue
      }
      set net $output
      incr index
      set travelled 0.0
    }
    set last_x $x2
    set last_y $y2
  }
  return $net
}

proc pin_centre {iterm_or_bterm} {
  set units [[ord::get_db_block] getDefUnits]
  set box [$iterm_or_bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# DELAY CHAINS
# Buffers inserted between a subtree's driver net and its leaf driver, next
# to the leaf driver.
proc chain_length {leaf} {
  set count 0
  set inst $leaf
  while {1} {
    set driver_net [[$inst findITerm A] getNet]
    set driver {}
    foreach iterm [$driver_net getITerms] {
      if {[$iterm isOutputSignal] && [string match *_delay_* [[$iterm getInst] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return $count
    }
    incr count
    set inst $driver
  }
}

proc add_delay_cells {leaf count} {
  global htree_delay_master
  set block [ord::get_db_block]
  set prefix [string map {_leaf {}} [$leaf getName]]
  lassign [pin_centre [$leaf findITerm A]] x y
  for {set step 0} {$step < $count} {incr step} {
    set index [chain_length $leaf]
    set input [[$leaf findITerm A] getNet]
    set output [clock_net ${prefix}_delay_net_$index]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $output
    clock_buffer ${prefix}_delay_$index $htree_delay_master $input $output $x $y
  }
}

proc remove_delay_cells {leaf count} {
  set block [ord::get_db_block]
  for {set step 0} {$step < $count} {incr step} {
    set net [[$leaf findITerm A] getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match *_delay_* [$driver getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $input
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# ARRIVALS
# Mean of the early and late rise arrival at a pin, in ns, so the derates
# count half each way. In a session with the fast corner loaded too, the
# early arrival is the fast corner's: there htree_late_only is set, with the
# derates taken off, and the late arrival is the slow corner's own.
set htree_late_only 0
proc pin_arrival {name} {
  global htree_late_only
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "pin_arrival: no pin $name"
  }
  if {$htree_late_only} {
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

# A leaf driver for a group of sinks, beside its source with -at_source,
# else at the sinks' centre and fed from the source. Returns the leaf as a
# dictionary entry: driver, net and sinks.
proc clock_leaf {name source_net source_x source_y sinks {where {}} {spacing 400.0} {via_y {}}} {
  global htree_trunk_master
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [pin_centre $iterm] sink_x sink_y
    set x [expr {$x + $sink_x / [llength $sinks]}]
    set y [expr {$y + $sink_y / [llength $sinks]}]
  }
  if {$where eq "-at_source"} {
    set input $source_net
    set x [expr {$source_x + 6}]
    set y $source_y
  } else {
    if {$via_y eq {}} {
      set path [list $source_x $source_y $x $source_y $x $y]
    } else {
      set path [list $source_x $source_y $source_x $via_y $x $via_y $x $y]
    }
    set input [clock_feed ${name}_feed $source_net $path $spacing]
  }
  set net [clock_net $name]
  clock_buffer ${name}_leaf $htree_trunk_master $input $net $x $y 150
  foreach iterm $sinks {
    $iterm connect $net
  }
  return [dict create $name [list ${name}_leaf [$net getName] $sinks]]
}

# Bank and pin of an SRAM clock pin, such as hit_bank2_clk1.
proc sram_pin_name {iterm} {
  regexp {u_([a-z]+_bank[0-9]+)} [[$iterm getInst] getName] -> bank
  return ${bank}_[[$iterm getMTerm] getName]
}

# A gate's instance path as one word, such as u_hit_bank2_u_read_gate.
# Escapes are dropped: a backslash in a net name broke the SPEF that
# sign-off writes and reads back.
proc gate_name {gate} {
  return [string map {\\ {} . _ / _ [ _ ] _} [regsub {\.u_cell$} [$gate getName] {}]]
}

# Sinks in groups whose members lie within span um of the group's first.
proc sink_clusters {sinks span} {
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

# GATED LEAVES
# A clock gate stands beside the sinks behind it, with the leaf driver and
# its balancing chain ahead of it, so that the sinks rather than the gate are
# aimed at the lanes' registers. A gate in front of an SRAM pin drives it
# directly; one in front of registers gets a tree of its own from the tree
# builder, whose nets collect in htree_gated_nets. Returns the leaf, whose
# sinks are those behind the gate.
set htree_gated_nets {}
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

proc channel_order {y a b} {
  return [expr {abs($a - $y) < abs($b - $y) ? -1 : 1}]
}

proc gated_leaf {name source_net source_x source_y gate_iterm} {
  global htree_gated_nets htree_trunk_master
  set gate [$gate_iterm getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set behind [gated_sinks $gate]
  if {[llength $behind] == 0} {
    error "gated_leaf: [$gate getName] drives no sink"
  }
  set x 0.0
  set y 0.0
  set macro 0
  foreach iterm $behind {
    lassign [pin_centre $iterm] sink_x sink_y
    set x [expr {$x + $sink_x / [llength $behind]}]
    set y [expr {$y + $sink_y / [llength $behind]}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
  }
  # Over an SRAM there is no row: the gate then goes beside the sink nearest
  # to the centre that has a free site.
  set spots [list [list 0.0 $x $y]]
  foreach iterm $behind {
    lassign [pin_centre $iterm] sink_x sink_y
    lappend spots [list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $sink_x $sink_y]
  }
  set placed 0
  foreach spot [lsort -real -index 0 $spots] {
    if {![catch {place_clock_cell $gate [lindex $spot 1] [lindex $spot 2] 60}]} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "gated_leaf: no free site beside the sinks of [$gate getName]"
  }
  # A bank interface's capture registers line up along their SRAM's read
  # port, which spans 387 um on a hit bank, so a gate's registers within
  # 450 um of each other make one group.
  set clusters [expr {$macro ? [list $behind] : [sink_clusters $behind 450.0]}]
  # A group beyond its tile's own lane, over 800 um from the tap, hangs from
  # the root as well: tile 2's result registers beside lane 3, fed 1.2 mm
  # along the channel from their tap, came 0.77 ns late.
  set far [expr {!$macro && abs($x - $source_x) + abs($y - $source_y) > 800.0}]
  if {[llength $clusters] == 1 && !$far} {
    if {!$macro} {
      lappend htree_gated_nets [$gated_net getName]
    }
    set leaf [clock_leaf $name $source_net $source_x $source_y [list $gate_iterm]]
    return [dict create $name [list ${name}_leaf [lindex [dict get $leaf $name] 1] $behind]]
  }

  # Registers of one gate can lie far apart, such as write registers that
  # the placer spread between the dispatcher and a bank. One tree below the
  # gate then spanned 1.5 mm and came up to 2 ns late, and a gate at their
  # centre fed from its tile's tap left its far group 1.9 ns late. Such a
  # gate stands beside the root instead, at the head of its subtree, and
  # drives a leaf for each group of its registers, each with its own
  # balancing chain behind the gate; the buffer ahead of it has no chain.
  # Their feeds leave the root up or down to the channel beside the geometry
  # banks and run along it, with a repeater every 300 um: along the spine,
  # over the banks, one wire ran 700 um without a site and left 0.53 ns of
  # slew.
  lassign $::htree_gate_root root_net root_x root_y
  set placed 0
  foreach offset {-24 24 -48 48 -72 72} {
    if {![catch {place_clock_cell $gate $root_x [expr {$root_y + $offset}] 60}]} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "gated_leaf: no free site beside the root for [$gate getName]"
  }
  lassign [pin_centre $gate_iterm] gate_x gate_y
  set head_net [clock_net ${name}_head]
  clock_buffer ${name}_head $htree_trunk_master $root_net $head_net $gate_x $gate_y 60
  $gate_iterm connect $head_net
  foreach iterm $behind {
    $iterm disconnect
  }
  set units [[ord::get_db_block] getDefUnits]
  set geometry [[find_macro sky130_sram_* u_geo_bank0] getBBox]
  set channels [list [expr {[$geometry yMax] / double($units) + 20}] [expr {[$geometry yMin] / double($units) - 20}]]
  set leaves {}
  set part 0
  foreach cluster $clusters {
    set cluster_y 0.0
    foreach iterm $cluster {
      set cluster_y [expr {$cluster_y + [lindex [pin_centre $iterm] 1] / [llength $cluster]}]
    }
    set via_y [lindex [lsort -real -command [list channel_order $cluster_y] $channels] 0]
    set leaves [dict merge $leaves [clock_leaf ${name}_part$part $gated_net $gate_x $gate_y $cluster {} 300.0 $via_y]]
    incr part
  }
  return $leaves
}

# BUILD
# The trunk climbs the west channel to the spine and runs along it to the
# root between the geometry banks. Arms lead from the root back along the
# spine to the tile gaps, where branches go up and down to one tap under
# each lane's bank-facing edge. Every top sink is aimed at the lanes'
# registers rather than at the taps, by a chain of clock buffers ahead of
# each leaf. Returns the leaves: driver, net and sinks of each.
proc build_htree {} {
  global htree_trunk_master htree_leg_spacing
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set die [$block getDieArea]
  set spine_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $units}]

  # SINKS
  # Every pin on the clock net is a sink: lanes, SRAM clock pins, registers
  # and latches. A tile owns its bank interface, its two banks and the
  # lock-up latches behind its lane; the spine owns the rest.
  set clock_port [$block findBTerm clk]
  set clock [$clock_port getNet]
  set lanes {}
  for {set tile 0} {$tile < 4} {incr tile} {
    lappend lanes [find_macro trf_lane u_lane$tile]
    set tile_sinks($tile) {}
  }
  set spine_sinks {}
  foreach iterm [$clock getITerms] {
    set name [[$iterm getInst] getName]
    set owner spine
    for {set tile 0} {$tile < 4} {incr tile} {
      if {[regexp "^(u_bank_if$tile\\.|u_hit_bank$tile\\.|u_wgt_bank$tile\\.|u_lane$tile\$|scan_lockup_lane${tile}_)" $name]} {
        set owner $tile
      }
    }
    if {$owner eq "spine"} {
      lappend spine_sinks $iterm
    } elseif {$name ne "u_lane$owner"} {
      lappend tile_sinks($owner) $iterm
    }
  }
  foreach iterm [$clock getITerms] {
    $iterm disconnect
  }
  $clock setSigType CLOCK

  # TRUNK
  # Up the west channel on the clock pin's line to the spine, then along the
  # spine through the west tile gap to the root between the geometry banks.
  lassign [pin_centre $clock_port] leg_x pin_y
  set west_geometry [[find_macro sky130_sram_* u_geo_bank0] getBBox]
  set east_geometry [[find_macro sky130_sram_* u_geo_bank1] getBBox]
  set root_x [expr {([$west_geometry xMax] + [$east_geometry xMin]) / 2.0 / $units}]
  foreach lane $lanes {
    lappend gap_x [lindex [pin_centre [$lane findITerm clk]] 0]
  }
  set west_gap [tcl::mathfunc::min {*}$gap_x]
  set east_gap [tcl::mathfunc::max {*}$gap_x]
  set core_bottom [expr {[[$block getCoreArea] yMin] / double($units)}]

  set first [clock_net clk_trunk_in]
  clock_buffer clk_trunk_0 $htree_trunk_master $clock $first $leg_x [expr {$core_bottom + 2}]
  set net [clock_leg clk_trunk_leg $first $leg_x $core_bottom $leg_x $spine_y $htree_leg_spacing]
  set net [clock_leg clk_trunk_spine $net $leg_x $spine_y $west_gap $spine_y 1e9]
  set root_net [clock_net clk_root]
  clock_buffer clk_root $htree_trunk_master $net $root_net $root_x $spine_y

  # ARMS AND BRANCHES
  # Each arm starts at the root and drives two branch buffers in a tile
  # gap, one for the tap above and one for the tap below. A single branch
  # buffer for both 700 um legs left 0.51 ns of slew at a tap, over the
  # 0.5 ns limit, once the arms kept their met5.
  set taps {}
  foreach side {west east} x [list $west_gap $east_gap] {
    set arm [clock_net clk_arm_$side]
    clock_buffer clk_arm_$side $htree_trunk_master $root_net $arm [expr {$root_x + ($x < $root_x ? -4 : 4)}] $spine_y
    foreach lane $lanes tile {0 1 2 3} {
      lassign [pin_centre [$lane findITerm clk]] pin_x pin_y
      if {$pin_x != $x} {
        continue
      }
      set leg [expr {$pin_y > $spine_y ? "north" : "south"}]
      set branch [clock_net clk_branch_${side}_$leg]
      clock_buffer clk_branch_${side}_$leg $htree_trunk_master $arm $branch $x \
        [expr {$spine_y + ($leg eq "north" ? 4 : -4)}]
      # The tap sits in the channel just below a north lane or above a south one.
      set tap_y [expr {$pin_y > $spine_y ? $pin_y - 8 : $pin_y + 8}]
      set tap_net [clock_net clk_tap$tile]
      clock_buffer clk_tap$tile $htree_trunk_master $branch $tap_net $pin_x $tap_y
      [$lane findITerm clk] connect $tap_net
      dict set taps $tile [list clk_tap$tile $pin_x $tap_y]
    }
  }

  # LEAVES
  # A tap drives its lane, the leaf of the registers in its tile and one
  # spreading buffer for the rest, so that every tap carries the same load;
  # the root likewise drives the arms and one spreading buffer for the spine.
  # Each subtree is cut into leaves: the registers within the tile (or the
  # spine's registers), groups of the tile's registers that the placer put
  # elsewhere, such as the result buffer beside the collector, and every
  # SRAM clock pin alone, because the tree builder balances macros against
  # registers coarsely. A leaf away from its source is fed along the lane's
  # channel or the spine. The tree builder takes the leaves' nets.
  # The spine's gates have a spreading buffer of their own: with the register
  # groups and SRAM leaves on one, its 37 feeds left 0.78 ns of slew. Gates
  # whose registers lie far apart hang from it too, in the tiles as well.
  set gate_spread_net [clock_net clk_spine_gate_spread]
  clock_buffer clk_spine_gate_spread $htree_trunk_master $root_net $gate_spread_net $root_x [expr {$spine_y - 12}]
  set ::htree_gate_root [list $gate_spread_net $root_x $spine_y]
  set leaves {}
  for {set tile 0} {$tile < 4} {incr tile} {
    lassign [dict get $taps $tile] tap_name tap_x tap_y
    set tap_net [$block findNet clk_tap${tile}_net]
    set spread_net [clock_net clk_tile${tile}_spread]
    clock_buffer clk_tile${tile}_spread $htree_trunk_master $tap_net $spread_net [expr {$tap_x - 6}] $tap_y
    set lane_box [[lindex $lanes $tile] getBBox]
    set north [expr {[$lane_box yMin] / double($units) > $spine_y}]
    set near {}
    set far {}
    foreach iterm $tile_sinks($tile) {
      lassign [pin_centre $iterm] x y
      if {[is_clock_gate [$iterm getInst]]} {
        set leaves [dict merge $leaves [gated_leaf clk_tile${tile}_[gate_name [$iterm getInst]] $spread_net $tap_x $tap_y $iterm]]
      } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        set leaves [dict merge $leaves [clock_leaf clk_tile${tile}_[sram_pin_name $iterm] $spread_net $tap_x $tap_y [list $iterm]]]
      } elseif {$x * $units >= [$lane_box xMin] && $x * $units <= [$lane_box xMax] && ($y > $spine_y) == $north} {
        lappend near $iterm
      } else {
        lappend far $iterm
      }
    }
    # The registers along the lane's edge span its width; one leaf at the tap
    # made a tree that came up to 0.54 ns later than the lanes' registers, so
    # they are cut into groups with a leaf at each group's centre.
    set group 0
    foreach cluster [sink_clusters $near 350.0] {
      set leaves [dict merge $leaves [clock_leaf clk_tile${tile}_near$group $spread_net $tap_x $tap_y $cluster]]
      incr group
    }
    set group 0
    foreach cluster [sink_clusters $far 250.0] {
      set leaves [dict merge $leaves [clock_leaf clk_tile${tile}_far$group $spread_net $tap_x $tap_y $cluster]]
      incr group
    }
  }
  set spine_registers {}
  set spread_net [clock_net clk_spine_spread]
  clock_buffer clk_spine_spread $htree_trunk_master $root_net $spread_net $root_x [expr {$spine_y + 12}]
  foreach iterm $spine_sinks {
    if {[is_clock_gate [$iterm getInst]]} {
      set leaves [dict merge $leaves [gated_leaf clk_spine_[gate_name [$iterm getInst]] $gate_spread_net $root_x $spine_y $iterm]]
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      set leaves [dict merge $leaves [clock_leaf clk_spine_[sram_pin_name $iterm] $spread_net $root_x $spine_y [list $iterm]]]
    } else {
      lappend spine_registers $iterm
    }
  }
  # Four register groups at most hang from one spreading buffer, and their
  # feeds start beside it: twelve on one left 0.58 ns of slew.
  set group 0
  set spread_y [expr {$spine_y + 12}]
  foreach cluster [sink_clusters $spine_registers 500.0] {
    if {$group > 0 && $group % 4 == 0} {
      set spread_y [expr {$spine_y + 12 + 12 * ($group / 4)}]
      set spread_net [clock_net clk_spine_spread_[expr {$group / 4}]]
      clock_buffer clk_spine_spread_[expr {$group / 4}] $htree_trunk_master $root_net $spread_net $root_x $spread_y
    }
    set leaves [dict merge $leaves [clock_leaf clk_spine_group$group $spread_net $root_x $spread_y $cluster]]
    incr group
  }

  puts [format "htree: root at %.1f %.1f, tile gaps at x %.1f and %.1f, %d spine sinks, %s tile sinks, %d leaves, %d of them behind gates with trees of their own" \
    $root_x $spine_y $west_gap $east_gap [llength $spine_sinks] \
    [join [lmap tile {0 1 2 3} {llength $tile_sinks($tile)}] /] [dict size $leaves] [llength $::htree_gated_nets]]
  return $leaves
}

# BALANCE
# Every leaf subtree gets the delay that brings its sinks' mean arrival to
# the mean tap arrival plus the lane's insertion. Delay cells are added or
# taken away until a length repeats, and the chain then keeps the length
# that came closest.
proc balance_leaves {leaves lane_mean {wires -placement}} {
  set block [ord::get_db_block]
  set tried [dict create]
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics $wires
    set tap_sum 0.0
    foreach tile {0 1 2 3} {
      set tap_sum [expr {$tap_sum + [pin_arrival u_lane$tile/clk]}]
    }
    set target [expr {$tap_sum / 4 + $lane_mean}]
    set stage_delay [delay_stage_estimate]
    set changed 0
    dict for {name leaf} $leaves {
      lassign $leaf leaf_name net_name sinks
      set leaf_inst [$block findInst $leaf_name]
      set length [chain_length $leaf_inst]
      set error [expr {$target - [mean_arrival $sinks]}]
      dict set tried $name $length [expr {abs($error)}]
      set wanted [expr {max(0, $length + int(round($error / $stage_delay)))}]
      if {[dict exists $tried $name $wanted]} {
        set wanted [lindex [lsort -stride 2 -index 1 -real [dict get $tried $name]] 0]
      }
      puts [format "htree: round %d %s %+.3f ns from %.3f, chain of %d, next %d" \
        $round $name [expr {-$error}] $target $length $wanted]
      if {$wanted > $length} {
        add_delay_cells $leaf_inst [expr {$wanted - $length}]
        set changed 1
      } elseif {$wanted < $length} {
        remove_delay_cells $leaf_inst [expr {$length - $wanted}]
        set changed 1
      }
    }
    if {!$changed} {
      return $target
    }
  }
  error "balance_leaves: the chains did not settle in 8 rounds"
}

# Delay of one chain stage, measured on the first chain that has two, and
# taken as 0.15 ns before there is one.
proc delay_stage_estimate {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match *_delay_1 [$inst getName]]} {
      set previous [string map {_delay_1 _delay_0} [$inst getName]]
      return [expr {[pin_arrival [$inst getName]/X] - [pin_arrival $previous/X]}]
    }
  }
  return 0.15
}

# The leaves of a saved tree: each leaf driver with the sinks below it,
# through the tree builder's buffers.
proc find_leaves {} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(clk_\w+)_leaf$} [$inst getName] -> name]} {
      continue
    }
    set sinks {}
    set queue [list [[$inst findITerm X] getNet]]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[regexp {__clkbuf_} [[[$iterm getInst] getMaster] getName]]} {
          lappend queue [[[$iterm getInst] findITerm X] getNet]
        } elseif {[is_clock_gate [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend queue [[[$iterm getInst] findITerm GCLK] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    dict set leaves $name [list [$inst getName] [[[$inst findITerm X] getNet] getName] $sinks]
  }
  return $leaves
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

# Hold repair at both corners with 0.1 ns in hand for the routed wires, and
# the router's own options, if any, after it. Its new cells are named
# hold_N, so that the clock check can weigh them, and kept from later setup
# repair, which otherwise removes them as buffers.
# The nets from the port buffers to the output pins are kept too: a delay
# cell there belongs at the die's edge, where the clock channel leaves no
# site, and legalizing one 466 um away left 1.2 ns of slew on scan_out.
proc repair_hold {args} {
  set block [ord::get_db_block]
  set locked [lock_clock_sinks]
  set port_nets [get_nets -quiet -of_objects [get_ports -quiet -filter "direction == output"]]
  set_dont_touch $port_nets
  foreach inst [$block getInsts] {
    set before([$inst getName]) 1
  }
  repair_timing -hold -hold_margin 0.1 {*}$args
  set count 0
  foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])]} {
      set name hold_$count
      while {[$block findInst $name] ne "NULL"} {
        set name hold_[incr count]
      }
      $inst rename $name
      set_dont_touch [get_cells $name]
      incr count
    }
  }
  unset_dont_touch $port_nets
  unlock_cells $locked
  puts "repair_hold: $count cells"
}
