set previous_stage floorplan
source flow/trf_top/setup.tcl

# SUPPLY NETS
# Cells, lanes and SRAMs share one supply; the SRAMs name it vccd1 and vssd1.
add_global_connection -net VPWR -pin_pattern {^(VPWR|vccd1)$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^(VGND|vssd1)$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# CORE GRID
# met1 rails and met4 straps over the standard-cell areas, as in the lanes.
# The first met4 pair lies inside the west channel, 27.6 um apart, so the
# clock trunk's met4 leg has a free band of 26 um between them. met5 straps
# run across the whole die to its west and east edges, where the supply is
# fed, at the pitch and offset of the outline script, which the lanes' feed
# pieces are drawn for.
source flow/lib/macros.tcl
source flow/lib/outline.tcl
set block [ord::get_db_block]
set units [$block getDefUnits]
lassign [macro_size trf_lane] lane_width lane_height
lassign [macro_size sky130_sram_2kbyte_1rw1r_32x512_8] hit_width hit_height
lassign [macro_size sky130_sram_1kbyte_1rw1r_32x256_8] weight_width weight_height
set plan [top_plan $lane_width $lane_height $hit_width $hit_height $weight_width $weight_height]
set met5_pitch [dict get $plan met5_pitch]
set met5_width [dict get $plan met5_width]
set met5_offset [dict get $plan met5_offset]
define_pdn_grid -name top -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.60 -pitch 55.20 -offset 1.00
add_pdn_stripe -grid top -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# MACRO GRIDS
# The met5 straps land on the lanes' met4 strap pins and on the SRAMs' met4
# rings. The core's met4 straps stop 2 um short of an SRAM: one that ended
# 0.38 um from a hit bank's edge, under the edge of a read data pin, left
# the router no via onto that pin but one that shorted the SRAM's met3.
define_pdn_grid -name lanes -macro -cells {trf_lane}
add_pdn_connect -grid lanes -layers {met4 met5}
define_pdn_grid -name srams -macro -cells {sky130_sram_.*} -halo 2.0
add_pdn_connect -grid srams -layers {met4 met5}
pdngen

# LANE FEED POINTS
# A lane's supply pins are only the pieces of its met4 straps that lie under
# the met5 straps of the lane's upright and mirrored placements. Every met5
# strap that crosses a column of pieces of its own net must land on one, or
# the lane would lose a feed point without an error.
set missed 0
set landed 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "trf_lane"} {
    continue
  }
  set transform [$lane getTransform]
  foreach net {VPWR VGND} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met5"} {
          lappend straps [list [$wire yMin] [$wire yMax]]
        }
      }
    }
    set columns [dict create]
    foreach mpin [[[$lane getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        dict lappend columns [$rect xMin] [list [$rect yMin] [$rect yMax]]
      }
    }
    dict for {x pieces} $columns {
      set low [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 0}]]
      set high [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 1}]]
      foreach strap $straps {
        lassign $strap strap_bottom strap_top
        if {$strap_top <= $low || $strap_bottom >= $high} {
          continue
        }
        set found 0
        foreach piece $pieces {
          lassign $piece bottom top
          if {min($top, $strap_top) - max($bottom, $strap_bottom) >= ($strap_top - $strap_bottom) / 2} {
            set found 1
          }
        }
        if {$found} {
          incr landed
        } else {
          incr missed
          puts "power: [$lane getName] $net met5 strap at y [expr {($strap_bottom + $strap_top) / 2.0 / $units}] misses the pins of the column at x [expr {$x / double($units)}]"
        }
      }
    }
  }
}
puts "power: $landed met5 crossings land on lane supply pins, $missed miss"
if {$missed > 0} {
  error "met5 straps miss lane supply pins"
}

# FEED POINTS
# The grid makes each met5 strap a pin over its whole length, which would
# feed the supply everywhere along it. Only the pieces at the west and east
# edges stay pins, so the supply enters where the package meets the straps.
set kept 0
foreach net {VPWR VGND} {
  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] {
    set ends {}
    set long 0
    foreach box [$bpin getBoxes] {
      if {[$box getDX] > 10 * $units} {
        set long 1
      } else {
        lappend ends [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {!$long} {
      incr kept [llength $ends]
      continue
    }
    odb::dbBPin_destroy $bpin
    foreach end $ends {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin {*}$end
      $pin setPlacementStatus FIRM
      incr kept
    }
  }
}
puts "power: $kept supply pin shapes at the die's west and east edges"

report_stage power
save_stage power
