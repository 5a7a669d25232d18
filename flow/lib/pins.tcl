# Signal pins by rule: a pin stands on an edge of the die, on a track of its
# layer, and a group of pins follows in order at a fixed number of tracks.
# Positions along the edge are in um from the die's origin.

# Pin shapes as the earlier releases drew them: met2 0.14 x 0.49 um on the
# south edge, met3 0.8 x 0.3 um on the west and east edges, met4 0.3 x 0.8 um.
set ::pin_shapes {met2 {0.14 0.49} met3 {0.8 0.3} met4 {0.3 0.8}}
set ::placed_pins [dict create]

# Track positions of a layer across an edge, in um: x for the south edge,
# y for the west and east edges.
proc edge_tracks {layer edge} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge eq "bottom" ? [$grid getGridX] : [$grid getGridY]}]
  return [lmap track $tracks {expr {double($track) / $units}}]
}

# Index of the track nearest to a position; a tie goes to the higher track.
proc nearest_track {tracks position} {
  set best 0
  set distance Inf
  set index 0
  foreach track $tracks {
    set offset [expr {abs($track - $position)}]
    if {$offset <= $distance + 1e-6} {
      set best $index
      set distance $offset
    }
    incr index
  }
  return $best
}

proc edge_pin {name edge layer position} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  if {[$block findBTerm $name] eq "NULL"} {
    error "edge_pin: no port $name in the design"
  }
  set die [$block getDieArea]
  lassign [dict get $::pin_shapes $layer] width height
  switch $edge {
    bottom { set location [list $position [expr {[$die yMin] / double($units) + $height / 2}]] }
    left   { set location [list [expr {[$die xMin] / double($units) + $width / 2}] $position] }
    right  { set location [list [expr {[$die xMax] / double($units) - $width / 2}] $position] }
    default { error "edge_pin: no rule for edge $edge" }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] -force_to_die_boundary
  dict set ::placed_pins $name [list $edge $layer $position]
}

# One pin on the track nearest to a position.
proc pin_at {name edge layer position} {
  set tracks [edge_tracks $layer $edge]
  set track [lindex $tracks [nearest_track $tracks $position]]
  edge_pin $name $edge $layer $track
  return $track
}

# Pins in order from the track nearest to a position, each step tracks from
# the one before (a negative step runs west or south).
proc pin_row {names edge layer position step} {
  set tracks [edge_tracks $layer $edge]
  set index [nearest_track $tracks $position]
  set last {}
  foreach name $names {
    if {$index < 0 || $index >= [llength $tracks]} {
      error "pin_row: $name runs off the $edge edge"
    }
    set last [lindex $tracks $index]
    edge_pin $name $edge $layer $last
    incr index $step
  }
  return $last
}

# Pins in order, step tracks apart, centred on a position.
proc pin_row_centred {names edge layer position step} {
  set tracks [edge_tracks $layer $edge]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set first [expr {$position - ([llength $names] - 1) * $step * $pitch / 2.0}]
  return [pin_row $names $edge $layer $first $step]
}

# A bus as a list of bit names, lowest first.
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Centre of a master's pin in the master's own coordinates, in um.
proc master_pin_centre {master_name pin_name} {
  set units [[ord::get_db_block] getDefUnits]
  set mterm [[[ord::get_db] findMaster $master_name] findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    error "master_pin_centre: no pin $pin_name on $master_name"
  }
  set box [$mterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Every signal port must have its pin, and no two pins share a track.
proc check_placed_pins {} {
  set placed_pins $::placed_pins
  set block [ord::get_db_block]
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signals
      if {![dict exists $placed_pins [$bterm getName]]} {
        error "check_placed_pins: no rule places [$bterm getName]"
      }
    }
  }
  set used {}
  dict for {name place} $placed_pins {
    if {[dict exists $used $place]} {
      error "check_placed_pins: $name and [dict get $used $place] on one track"
    }
    dict set used $place $name
  }
  puts "pins: [dict size $placed_pins] signal pins placed by rule for $signals signal ports"
}
