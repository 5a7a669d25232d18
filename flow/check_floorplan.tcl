set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set database $::env(CHECK_DB)
source flow/lib/stage.tcl
source flow/lib/macros.tcl

set failures 0
proc rule {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

if {![file exists $database]} {
  puts "FAIL $level: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

# Edge that a pin lies on, from its shape.
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

proc check_pin_sides {plan} {
  global block
  set misplaced {}
  set checked 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set planned ""
    foreach {pattern side} $plan {
      if {[string match $pattern $name]} {
        set planned $side
        break
      }
    }
    incr checked
    set side [pin_side $bterm]
    if {$planned eq "" || $side ne $planned} {
      lappend misplaced "$name ($side, planned [expr {$planned eq "" ? "none" : $planned}])"
    }
  }
  rule pin_sides [expr {[llength $misplaced] == 0}] "$checked pins, misplaced: [expr {[llength $misplaced] ? [lrange $misplaced 0 9] : "none"}]"
}

# COMMON
# Every flop is a muxed-D scan flop, and signals route on met1 to met4 only.
set figures [area_figures]
set plain_flops [expr {[dict get $figures flops] - [dict get $figures scan_flops]}]
rule scan_flops [expr {[dict get $figures flops] > 0 && $plain_flops == 0}] \
  "[dict get $figures scan_flops] scan flops, $plain_flops without scan"
set top_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
rule routing_layers [expr {$top_layer eq "met4"}] "highest signal routing layer $top_layer"
if {$stage ni {floorplan place}} {
  puts "FAIL stage: no rules for stage $stage"
  exit 1
}

# OUTLINE
# Both outlines are fixed for release 1.3's frozen RTL: the lane's 133 rows
# and the die that the outline script derives from it.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set outline [dict get {trf_lane {1223.60 372.64} trf_top {2549.32 2211.36}} $level]
rule outline [expr {abs($die_width - [lindex $outline 0]) < 0.005 && abs($die_height - [lindex $outline 1]) < 0.005}] \
  [format "%.2f x %.2f um (%.2f x %.2f)" $die_width $die_height {*}$outline]

if {$level eq "trf_lane"} {

  # UTILIZATION
  # Logic cells over the core, taps left out. At the floorplan stage, with
  # every flop a scan flop and before taps, tree and repair, the lane starts
  # at 60% in whole rows. Placement adds its repair, and the ceiling after
  # it is release 1.3's placed figure with a point to spare.
  set utilization [dict get $figures utilization]
  set placed_ceiling 62.5
  if {$stage eq "floorplan"} {
    rule start_utilization [expr {$utilization >= 59.5 && $utilization <= 60.5}] \
      [format "%.2f%% of the core at the floorplan stage (59.5 to 60.5)" $utilization]
  } else {
    rule placed_utilization [expr {$utilization <= $placed_ceiling}] \
      [format "%.2f%% of the core after placement (at most %.1f)" $utilization $placed_ceiling]
  }

  # PINS
  check_pin_sides {* bottom}
  if {$stage eq "place"} {
    set supply_layers {}
    foreach net {VPWR VGND} {
      foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lappend supply_layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    set supply_layers [lsort -unique $supply_layers]
    rule supply_pins [expr {$supply_layers eq "met4"}] "supply pins on [expr {$supply_layers eq "" ? "no layer" : $supply_layers}]"
  }

} elseif {$level eq "trf_top"} {

  # MACROS
  # Orientation as drawn in the plan: tile 0 in R0, mirrored about y in the
  # east and about x in the south.
  set hit_master sky130_sram_2kbyte_1rw1r_32x512_8
  set weight_master sky130_sram_1kbyte_1rw1r_32x256_8
  set plan {}
  foreach {tile orientation} {0 R0 1 MY 2 MX 3 R180} {
    lappend plan lane$tile trf_lane u_lane$tile $orientation
    lappend plan hit$tile $hit_master u_hit_bank$tile $orientation
    lappend plan weight$tile $weight_master u_wgt_bank$tile $orientation
  }
  lappend plan geometry0 $hit_master u_geo_bank0 R0 geometry1 $hit_master u_geo_bank1 MY
  set wrong {}
  set missing {}
  foreach {key master name orientation} $plan {
    if {[catch {find_macro $master $name} inst]} {
      lappend missing $name
      continue
    }
    set macro($key) [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      lappend wrong "$name [$inst getOrient], planned $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong "$name [$inst getPlacementStatus]"
    }
  }
  rule macro_orientation [expr {[llength $wrong] == 0}] "[expr {[llength $plan] / 4}] macros, wrong: [expr {[llength $wrong] ? $wrong : "none"}]"
  if {[llength $missing]} {
    puts "FAIL macros_found: missing $missing, later rules not run"
    exit 1
  }

  set overlaps {}
  set keys [lsort [array names macro]]
  foreach first $keys {
    set a $macro($first)
    if {[$a xMin] < [$die xMin] || [$a yMin] < [$die yMin] || [$a xMax] > [$die xMax] || [$a yMax] > [$die yMax]} {
      lappend overlaps "$first outside the die"
    }
    foreach second $keys {
      set b $macro($second)
      if {[string compare $first $second] < 0
          && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend overlaps "$first and $second"
      }
    }
  }
  rule macro_overlap [expr {[llength $overlaps] == 0}] "overlaps: [expr {[llength $overlaps] ? $overlaps : "none"}]"

  # CHANNELS
  # Facing edges of neighbours. Every channel next to a lane, and the centre
  # gap between the two columns, is at most 40 um. The SRAM gaps are held to
  # the plan's 60 um: exactly, to within 1 um, between a tile's weight and
  # hit banks, and within half a routing cell (3.45 um) between the hit banks
  # and the geometry banks, whose top edges sit on the 6.9 um grid.
  proc gap {a b} {
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
      return [um [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]]
    }
    if {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      return [um [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]]
    }
    return ""
  }
  set partition_gaps {
    lane0 lane1 lane2 lane3 hit0 hit1 hit2 hit3 geometry0 geometry1
    lane0 hit0 lane0 weight0 lane1 hit1 lane1 weight1
    lane2 hit2 lane2 weight2 lane3 hit3 lane3 weight3
  }
  set sram_gaps {
    weight0 hit0 1.0 weight1 hit1 1.0 weight2 hit2 1.0 weight3 hit3 1.0
    hit0 geometry0 3.45 hit2 geometry0 3.45 hit1 geometry1 3.45 hit3 geometry1 3.45
  }
  set wrong {}
  foreach {first second} $partition_gaps {
    set width [gap $macro($first) $macro($second)]
    if {$width eq "" || $width > 40.0} {
      lappend wrong "$first-$second [expr {$width eq "" ? "not facing" : [format %.2f $width]}], at most 40"
    }
  }
  foreach {first second tolerance} $sram_gaps {
    set width [gap $macro($first) $macro($second)]
    if {$width eq "" || abs($width - 60.0) > $tolerance} {
      lappend wrong "$first-$second [expr {$width eq "" ? "not facing" : [format %.2f $width]}], planned 60"
    }
  }
  rule channels [expr {[llength $wrong] == 0}] \
    "[expr {[llength $partition_gaps] / 2}] channels at most 40 um, [expr {[llength $sram_gaps] / 3}] SRAM gaps of 60 um, wrong: [expr {[llength $wrong] ? $wrong : "none"}]"

  # KEEP-OUTS
  # The west clock channel lies between the core's west edge and the west
  # lanes, not between partitions, and keeps its 40.48 um for the trunk's
  # met4 leg and the first strap pair. It and the clock root hold no logic.
  # Taps stay, and so do the buffers of the clock tree.
  set channel_width [um [expr {[$macro(lane0) xMin] - [$core xMin]}]]
  rule clock_channel_width [expr {abs($channel_width - 40.48) < 0.005}] [format "%.2f um (40.48)" $channel_width]
  foreach {name box} [keepout_boxes] {
    lassign $box x1 y1 x2 y2
    set intruders {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] < $x2 && $x1 < [$cell xMax] && [$cell yMin] < $y2 && $y1 < [$cell yMax]} {
        lappend intruders [$inst getName]
      }
    }
    rule keepout_$name [expr {[llength $intruders] == 0}] "[llength $intruders] cells[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"
  }

  # SPINE
  # No met5 supply wire crosses the band of the clock trunk on the die's
  # horizontal centre line.
  set spine_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set half_band [expr {round(5.0 * $units)}]
  set crossing 0
  foreach net {VPWR VGND} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"
            && [$box yMin] < $spine_y + $half_band && [$box yMax] > $spine_y - $half_band} {
          incr crossing
        }
      }
    }
  }
  rule spine_free [expr {$crossing == 0}] "$crossing met5 supply wires within 5 um of y = [format %.2f [um $spine_y]]"

  # PINS
  check_pin_sides {cand_* left fit_* right clk bottom rst_n bottom scan_* bottom test_mode bottom}
  set outside {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[pin_side $bterm] eq "bottom" && [[$bterm getBBox] xMax] > [$macro(lane2) xMin]} {
      lappend outside $name
    }
  }
  rule south_pins_west [expr {[llength $outside] == 0}] "south pins east of the west channel: [expr {[llength $outside] ? $outside : "none"}]"

} else {
  puts "FAIL unknown level $level"
  exit 1
}

if {$failures} {
  puts "FLOORPLAN CHECK $level FAILED: $failures rules"
  exit 1
}
puts "FLOORPLAN CHECK $level PASSED"
