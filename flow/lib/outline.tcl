# The top's outline and partition positions, in um, from the sizes of the
# lane and the two SRAM masters. The top's floorplan places by it, and the
# lane's power stage reads from it where the top's met5 straps cross the
# lane at its upright and mirrored placements.

# An SRAM routes cleanly when its top edge lies about 0.8 um above a
# multiple of 6.9 um (15 met2 tracks, one global routing cell). The first
# proc gives the highest such top edge at or below a limit, the second the
# one nearest to a target.
proc aligned_top {limit} {
  return [expr {6.9 * floor(($limit - 0.8) / 6.9) + 0.8}]
}
proc nearest_aligned_top {target} {
  return [expr {6.9 * round(($target - 0.8) / 6.9) + 0.8}]
}

proc top_plan {lane_width lane_height hit_width hit_height weight_width weight_height} {
  set plan [dict create lane_width $lane_width lane_height $lane_height \
    hit_width $hit_width hit_height $hit_height weight_width $weight_width weight_height $weight_height]

  # COLUMNS
  # The west clock channel lies between the die's edge and the west lanes,
  # for the trunk's met4 leg and the first strap pair. A lane is as wide as
  # its weight bank, the 60 um gap and its hit bank, so every bank is flush
  # with one end of its lane.
  set core_left 11.04
  set clock_channel 40.48
  set lane_gap 39.56
  set west_x [expr {$core_left + $clock_channel}]
  set east_x [expr {$west_x + $lane_width + $lane_gap}]
  set core_right [expr {$east_x + $lane_width}]

  # ROWS
  # South lanes sit on the core's bottom edge, and every channel next to a
  # lane is at most 40 um. The hit banks face the geometry banks across SRAM
  # gaps of about 60 um, as wide as the gap between a tile's two banks,
  # because the ports on both sides of those gaps are wired to the
  # dispatcher and the configuration unit west of them; at 40 um the south
  # gap overflowed. Each band is lowered or raised to put the SRAM top edges
  # on the routing grid.
  set channel 40.0
  set sram_gap 60.0
  set row_height 2.72
  set core_bottom 10.88
  set south_lane_top [expr {$core_bottom + $lane_height}]
  set south_hit_y [expr {[aligned_top [expr {$south_lane_top + $channel + $hit_height}]] - $hit_height}]
  set south_weight_y [expr {[aligned_top [expr {$south_lane_top + $channel + $weight_height}]] - $weight_height}]
  set south_hit_top [expr {$south_hit_y + $hit_height}]
  set geometry_y [expr {[nearest_aligned_top [expr {$south_hit_top + $sram_gap + $hit_height}]] - $hit_height}]
  set geometry_top [expr {$geometry_y + $hit_height}]
  set north_top [nearest_aligned_top [expr {$geometry_top + $sram_gap + $hit_height}]]
  set north_hit_y [expr {$north_top - $hit_height}]
  set north_weight_y [expr {$north_top - $weight_height}]
  set core_top [expr {$core_bottom + $row_height * floor(($north_top + $channel + $lane_height - $core_bottom) / $row_height)}]
  set north_lane_y [expr {$core_top - $lane_height}]

  # OUTLINE
  set die_width [expr {$core_right + $core_left}]
  set die_height [expr {$core_top + $core_bottom}]

  # COLUMNS OF THE BANKS
  set hit_west_x [expr {$west_x + $lane_width - $hit_width}]
  set hit_east_x $east_x
  set weight_west_x $west_x
  set weight_east_x [expr {$east_x + $lane_width - $weight_width}]

  # MET5 STRAPS
  # VPWR and VGND alternate every 30.6 um (9 met5 tracks), and the offset
  # puts the die's horizontal centre line, the clock spine, midway between
  # two straps. The grid draws a strap's centre at the core's bottom edge
  # plus the offset, VGND first.
  set met5_pitch 61.2
  set met5_width 3.2
  set spine_y [expr {$die_height / 2.0}]
  set met5_offset [expr {fmod($spine_y - $core_bottom - $met5_pitch / 4, $met5_pitch / 2)}]
  set met5_first [dict create VGND [expr {$core_bottom + $met5_offset}] \
    VPWR [expr {$core_bottom + $met5_offset + $met5_pitch / 2}]]

  foreach name {core_left clock_channel lane_gap west_x east_x core_right channel sram_gap row_height
                core_bottom south_lane_top south_hit_y south_weight_y south_hit_top geometry_y geometry_top
                north_top north_hit_y north_weight_y core_top north_lane_y die_width die_height
                hit_west_x hit_east_x weight_west_x weight_east_x met5_pitch met5_width spine_y met5_offset met5_first} {
    dict set plan $name [set $name]
  }
  return $plan
}
