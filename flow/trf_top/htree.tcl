source flow/lib/clock_tree.tcl
set htree_leg_spacing 400.0

# The trunk, root, arms, branches and taps keep their clkbuf_16 when the
# tree is sized.
set tree_fixed_cells {^clk_(trunk|root$|arm_|branch_|tap[0-3]$)}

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

# TARGET
# Every top sink is aimed at the mean tap arrival plus the lane's mean
# insertion, so that the lanes' registers and the top's arrive together.
proc top_target {lane_mean} {
  set tap_sum 0.0
  foreach tile {0 1 2 3} {
    set tap_sum [expr {$tap_sum + [pin_arrival u_lane$tile/clk]}]
  }
  return [expr {$tap_sum / 4 + $lane_mean}]
}

# TAP BALANCE
# On the routed top each tap and the cell that drives it take the masters,
# of clkbuf_16 and clkbuf_8, that bring the tap's arrival nearest the
# latest tap's, where neither net's slew rises over the branch leg's limit.
# Smaller masters only slow a tap, so the latest keeps its clkbuf_16s.
set htree_tap_masters {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}
set htree_leg_slew_limit 0.5
proc balance_taps {} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach tile {0 1 2 3} {
    lappend arrivals [pin_arrival u_lane$tile/clk]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set changed 0
  foreach tile {0 1 2 3} {
    set tap [$block findInst clk_tap$tile]
    set driver [net_driver [[$tap findITerm A] getNet]]
    set cells [list $driver $tap]
    set original [lmap cell $cells {[$cell getMaster] getName}]
    set best [list $original [expr {abs([pin_arrival u_lane$tile/clk] - $latest)}]]
    foreach driver_master $::htree_tap_masters {
      foreach tap_master $::htree_tap_masters {
        set masters [list $driver_master $tap_master]
        foreach cell $cells master $masters {
          replace_cell [get_cells [$cell getName]] [get_lib_cells */$master]
        }
        if {[net_slew [[$tap findITerm A] getNet]] > $::htree_leg_slew_limit
            || [net_slew [[$tap findITerm X] getNet]] > $::htree_leg_slew_limit} {
          continue
        }
        set off [expr {abs([pin_arrival u_lane$tile/clk] - $latest)}]
        if {$off < [lindex $best 1] - 0.002} {
          set best [list $masters $off]
        }
      }
    }
    foreach cell $cells master [lindex $best 0] {
      replace_cell [get_cells [$cell getName]] [get_lib_cells */$master]
    }
    if {[lindex $best 0] ne $original} {
      incr changed
    }
    puts [format "htree: tap %d %s, %.3f ns from the latest tap" $tile [join [lindex $best 0] /] [lindex $best 1]]
  }
  return $changed
}

# The latest arrival that each tile's distribution reaches from the mean
# tap with no balancing delay; the lane's insertion is aimed at the latest
# of them.
proc report_tile_reach {target lane_mean} {
  set tap_mean [expr {$target - $lane_mean}]
  dict for {region latest} $::tree_region_latest {
    if {[string match tile* $region]} {
      puts [format "htree: %s reaches %.3f ns from the mean tap with no balancing delay" $region [expr {$latest - $tap_mean}]]
    }
  }
}

# REGIONS
# The lanes' bank-facing channels belong to the tile of the lane above or
# below them; the rest of the die, between the SRAM rows, is the centre band.
# A group in a channel more than htree_tile_reach um from its tile's tap
# hangs from the centre band instead, which aims at the same arrival: tile
# 0's result registers, placed beside lane 1 600 um from tap 1, landed 0.11
# ns late from tile 1's distribution with no balancing delay ahead of it.
set htree_tile_reach 450.0
proc region_of {x y} {
  set region [placed_region $x $y]
  if {[string match tile* $region]} {
    lassign [dict get $::htree_taps [string index $region end]] tap_name tap_x tap_y
    if {abs($x - $tap_x) + abs($y - $tap_y) > $::htree_tile_reach} {
      return centre
    }
  }
  return $region
}

proc placed_region {x y} {
  set units [[ord::get_db_block] getDefUnits]
  set north [[find_macro sky130_sram_* u_hit_bank0] getBBox]
  set south [[find_macro sky130_sram_* u_hit_bank2] getBBox]
  set west [[find_macro sky130_sram_* u_geo_bank0] getBBox]
  set east [[find_macro sky130_sram_* u_geo_bank1] getBBox]
  set middle [expr {([$west xMax] + [$east xMin]) / 2.0 / $units}]
  if {$y >= [$north yMax] / double($units)} {
    return [expr {$x < $middle ? "tile0" : "tile1"}]
  } elseif {$y <= [$south yMin] / double($units)} {
    return [expr {$x < $middle ? "tile2" : "tile3"}]
  }
  return centre
}


# Bank and pin of an SRAM clock pin, such as hit_bank2_clk1.
proc sram_pin_name {iterm} {
  regexp {u_([a-z]+_bank[0-9]+)} [[$iterm getInst] getName] -> bank
  return ${bank}_[[$iterm getMTerm] getName]
}

# BUILD
# The trunk climbs the west channel to the spine and runs along it to the
# root between the geometry banks. Arms lead from the root back along the
# spine to the tile gaps, where branches go up and down to one tap under
# each lane's bank-facing edge. Each tap feeds its tile's distribution and
# the root the centre band's, and every gate and register group hangs from
# the distribution of the region in which it is placed.
proc build_htree {} {
  global tree_trunk_master htree_leg_spacing tree_subtree_nets
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set die [$block getDieArea]
  set spine_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $units}]

  # SINKS
  # Every pin on the clock net but the lanes' is a sink of the top: SRAM
  # clock pins, registers, latches and the clock gates ahead of them.
  set clock_port [$block findBTerm clk]
  set clock [$clock_port getNet]
  set lanes {}
  for {set tile 0} {$tile < 4} {incr tile} {
    lappend lanes [find_macro trf_lane u_lane$tile]
  }
  set top_sinks {}
  foreach iterm [$clock getITerms] {
    if {![regexp {^u_lane[0-3]$} [[$iterm getInst] getName]]} {
      lappend top_sinks $iterm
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
  clock_buffer clk_trunk_0 $tree_trunk_master $clock $first $leg_x [expr {$core_bottom + 2}]
  set net [clock_leg clk_trunk_leg $first $leg_x $core_bottom $leg_x $spine_y $htree_leg_spacing]
  set net [clock_leg clk_trunk_spine $net $leg_x $spine_y $west_gap $spine_y 1e9]
  set root_net [clock_net clk_root]
  clock_buffer clk_root $tree_trunk_master $net $root_net $root_x $spine_y

  # ARMS AND BRANCHES
  # Each arm starts at the root and drives two branch buffers in a tile
  # gap, one for the tap above and one for the tap below. A single branch
  # buffer for both 700 um legs left 0.51 ns of slew at a tap, over the
  # 0.5 ns limit, once the arms kept their met5.
  set taps {}
  foreach side {west east} x [list $west_gap $east_gap] {
    set arm [clock_net clk_arm_$side]
    clock_buffer clk_arm_$side $tree_trunk_master $root_net $arm [expr {$root_x + ($x < $root_x ? -4 : 4)}] $spine_y
    foreach lane $lanes tile {0 1 2 3} {
      lassign [pin_centre [$lane findITerm clk]] pin_x pin_y
      if {$pin_x != $x} {
        continue
      }
      set leg [expr {$pin_y > $spine_y ? "north" : "south"}]
      set branch [clock_net clk_branch_${side}_$leg]
      clock_buffer clk_branch_${side}_$leg $tree_trunk_master $arm $branch $x \
        [expr {$spine_y + ($leg eq "north" ? 4 : -4)}]
      # The tap sits in the channel just below a north lane or above a south one.
      set tap_y [expr {$pin_y > $spine_y ? $pin_y - 8 : $pin_y + 8}]
      set tap_net [clock_net clk_tap$tile]
      clock_buffer clk_tap$tile $tree_trunk_master $branch $tap_net $pin_x $tap_y
      [$lane findITerm clk] connect $tap_net
      dict set taps $tile [list clk_tap$tile $pin_x $tap_y]
    }
  }

  set ::htree_taps $taps

  # DISTRIBUTIONS
  # Each tile's runs from its tap along the lane's channel both ways, as far
  # as its reach. The
  # centre band's runs from the root up and down the gap between the
  # geometry banks to the channels beside them, along both, and down the
  # west and east ends, where the input and the collector stand; and on up
  # and down between the hit banks to the middle of the lanes' channels,
  # beyond the tiles' reach.
  set distributions [dict create]
  for {set tile 0} {$tile < 4} {incr tile} {
    lassign [dict get $taps $tile] tap_name tap_x tap_y
    set lane_box [[lindex $lanes $tile] getBBox]
    set west [expr {max([$lane_box xMin] / double($units) + 60, $tap_x - $::htree_tile_reach)}]
    set east [expr {min([$lane_box xMax] / double($units) - 60, $tap_x + $::htree_tile_reach)}]
    dict set distributions tile$tile [clock_distribution tile$tile [$block findNet clk_tap${tile}_net] $tap_x $tap_y \
      [list [list -1 $west $tap_y] [list -1 $east $tap_y]]]
  }
  set core [$block getCoreArea]
  set north_bank [[find_macro sky130_sram_* u_hit_bank0] getBBox]
  set south_bank [[find_macro sky130_sram_* u_hit_bank2] getBBox]
  set upper [expr {([$west_geometry yMax] + [$north_bank yMin]) / 2.0 / $units}]
  set lower [expr {([$west_geometry yMin] + [$south_bank yMax]) / 2.0 / $units}]
  set west_end [expr {([$core xMin] + [$west_geometry xMin]) / 2.0 / $units}]
  set east_end [expr {([$core xMax] + [$east_geometry xMax]) / 2.0 / $units}]
  set north_lane [[lindex $lanes 0] getBBox]
  set south_lane [[lindex $lanes 2] getBBox]
  set north_channel [expr {([$north_bank yMax] + [$north_lane yMin]) / 2.0 / $units}]
  set south_channel [expr {([$south_bank yMin] + [$south_lane yMax]) / 2.0 / $units}]
  set west_mouth [expr {[$west_geometry xMin] / double($units) + 30}]
  set east_mouth [expr {[$east_geometry xMax] / double($units) - 30}]
  dict set distributions centre [clock_distribution centre $root_net $root_x $spine_y [list \
    [list -1 $root_x $upper] \
    [list 0 $west_end $upper $west_end $lower] \
    [list 0 $east_end $upper $east_end $lower] \
    [list -1 $root_x $lower] \
    [list 3 $west_mouth $lower] \
    [list 3 $east_mouth $lower] \
    [list 0 $root_x $north_channel] \
    [list 3 $root_x $south_channel]] -at_source]

  # BRANCHES
  # Gates first, each copy hung from the region in which its sinks lie; then
  # the registers that no gate holds, in groups of each region.
  set clones 0
  set free {}
  foreach iterm $top_sinks {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      incr clones [gated_leaves $inst $distributions]
    } elseif {[[$inst getMaster] isBlock]} {
      error "build_htree: SRAM clock pin [iterm_name $iterm] has no gate"
    } else {
      lappend free $iterm
    }
  }
  set by_region [dict create]
  foreach iterm $free {
    dict lappend by_region [region_of {*}[pin_centre $iterm]] $iterm
  }
  set groups 0
  dict for {region sinks} $by_region {
    set group 0
    foreach cluster [sink_clusters $sinks 350.0] {
      clock_leaf clk_${region}_group$group [dict get $distributions $region] $cluster
      incr group
      incr groups
    }
  }

  puts [format "tree: root at %.1f %.1f, tile gaps at x %.1f and %.1f, %d top sinks, %d gates cloned %d times, %d register groups, %d points of distribution" \
    $root_x $spine_y $west_gap $east_gap [llength $top_sinks] [llength [lsearch -all -inline [lmap iterm $top_sinks {is_clock_gate [$iterm getInst]}] 1]] $clones $groups \
    [tcl::mathop::+ {*}[lmap {region points} $distributions {llength $points}]]]
}
# Hold repair at both corners with 0.1 ns in hand for the routed wires, and
# the router's own options, if any, after it. Its new cells are named
# hold_N, so that the clock check can weigh them, and kept from later setup
# repair, which otherwise removes them as buffers.
# The nets from the port buffers to the output pins are kept too: a delay
# cell there belongs at the die's edge, where the clock channel leaves no
# site, and legalizing one 466 um away left 1.2 ns of slew on scan_out.
#
# rst_n's stem, from the port through its buffers to the synchronizer's
# clear pins and the bypass multiplexers, is kept too. Shift mode times
# rst_n to every reset pin and the functional mode bounds the stem at 4.0
# ns, so a hold cell on the stem spends the functional bound on shift
# mode's hold. At the hold stage the stem has none of the repeaters that
# global routing gives it, and release 1.5 put 0.425 ns (ff) of hold cells
# there that the routed stem did not need.
proc reset_stem_nets {} {
  set nets {}
  set queue [list [[[ord::get_db_block] findBTerm rst_n] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|dlygate\w*)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return [lmap net $nets {get_nets [$net getName]}]
}

proc repair_hold {args} {
  set block [ord::get_db_block]
  set locked [lock_clock_sinks]
  set port_nets [concat [get_nets -quiet -of_objects [get_ports -quiet -filter "direction == output"]] [reset_stem_nets]]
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

