set previous_stage floorplan
source flow/trf_lane/setup.tcl

# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# GRID
# Rails on met1 under every row and met4 straps, VPWR and VGND alternating
# every 27.6 um (30 met4 tracks). The straps are the lane's supply pins, which
# the top's met5 straps land on.
define_pdn_grid -name lane -pins met4
add_pdn_stripe -grid lane -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid lane -layer met4 -width 1.60 -pitch 55.20 -offset 13.80
add_pdn_connect -grid lane -layers {met1 met4}
pdngen

# FEED POINTS
# The top feeds a lane only where its met5 straps cross the lane's met4
# straps of the same net, so only those pieces stay supply pins. The top's
# straps, and the lanes' origins in it (north lanes upright, south lanes
# mirrored about x), come from the outline script with this lane's size;
# the top's power stage checks that each crossing lands on a piece.
source flow/lib/macros.tcl
source flow/lib/outline.tcl
set block [ord::get_db_block]
set units [$block getDefUnits]
set lane_width [expr {double([[$block getDieArea] xMax]) / $units}]
set lane_height [expr {double([[$block getDieArea] yMax]) / $units}]
lassign [macro_size sky130_sram_2kbyte_1rw1r_32x512_8] hit_width hit_height
lassign [macro_size sky130_sram_1kbyte_1rw1r_32x256_8] weight_width weight_height
set plan [top_plan $lane_width $lane_height $hit_width $hit_height $weight_width $weight_height]
set met5_pitch [dict get $plan met5_pitch]
set met5_width [dict get $plan met5_width]
set met5_first [dict get $plan met5_first]
set placements [list [list [dict get $plan north_lane_y] upright] [list [dict get $plan core_bottom] mirrored]]
puts [format "power: north lanes at y %.2f um, south lanes at %.2f um, met5 VGND at %.2f and VPWR at %.2f um every %.1f um" \
  [dict get $plan north_lane_y] [dict get $plan core_bottom] [dict get $met5_first VGND] [dict get $met5_first VPWR] $met5_pitch]
set pieces 0
foreach net {VPWR VGND} {
  set centres {}
  foreach placement $placements {
    lassign $placement origin orientation
    for {set y [dict get $met5_first $net]} {$y < $origin + $lane_height + $met5_pitch} {set y [expr {$y + $met5_pitch}]} {
      set local [expr {$orientation eq "upright" ? $y - $origin : $origin + $lane_height - $y}]
      if {$local > -$met5_width && $local < $lane_height + $met5_width} {
        lappend centres $local
      }
    }
  }
  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] {
    set straps {}
    foreach box [$bpin getBoxes] {
      lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    foreach strap $straps {
      lassign $strap layer x_min y_min x_max y_max
      foreach centre $centres {
        set bottom [expr {max($y_min, round(($centre - $met5_width / 2) * $units))}]
        set top [expr {min($y_max, round(($centre + $met5_width / 2) * $units))}]
        if {$top - $bottom < $met5_width / 2 * $units} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $x_min $bottom $x_max $top
        $pin setPlacementStatus FIRM
        incr pieces
      }
    }
  }
}
puts "power: $pieces supply pin pieces under the top's met5 straps"

report_stage power
save_stage power
