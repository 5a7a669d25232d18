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
# straps are 3.2 um wide and each net repeats every 61.2 um, VGND centred at
# 14.38 um and VPWR at 44.98 um from the die's bottom edge. The north lanes
# stand upright at 1855.04 um and the south lanes are mirrored about x at
# 10.88 um, which gives the two sets of pieces in the floorplan notes; the
# top's power stage checks that each crossing lands on one.
set met5_pitch 61.2
set met5_width 3.2
set met5_first {VGND 14.38 VPWR 44.98}
set placements {{1855.04 upright} {10.88 mirrored}}
set block [ord::get_db_block]
set units [$block getDefUnits]
set lane_height [expr {double([[$block getDieArea] yMax]) / $units}]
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
