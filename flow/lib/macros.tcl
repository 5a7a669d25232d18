# The one instance whose master and name match, such as the SRAM inside
# u_hit_bank2 (u_hit_bank2.u_macro or u_hit_bank2/u_macro).
proc find_macro {master_pattern name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]
        && [regexp "(^|\[^A-Za-z0-9_\])${name}(\[^A-Za-z0-9_\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: [llength $found] instances of $master_pattern named $name"
  }
  return [lindex $found 0]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set units [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

# Lower left corner of the placed outline at x y, in um.
proc place_fixed {inst x y orientation} {
  set units [[ord::get_db_block] getDefUnits]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
}

# The top's keep-outs as boxes in database units: the west clock channel,
# from the core's west edge to the west lanes, and the clock root between the
# geometry banks.
proc keepout_boxes {} {
  set core [[ord::get_db_block] getCoreArea]
  set lane [[find_macro trf_lane u_lane0] getBBox]
  set west [[find_macro sky130_sram_* u_geo_bank0] getBBox]
  set east [[find_macro sky130_sram_* u_geo_bank1] getBBox]
  return [list \
    west_channel [list [$core xMin] [$core yMin] [$lane xMin] [$core yMax]] \
    clock_root [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]]
}

# Legalizes with hard blockages over the keep-outs while it runs, so that no
# cell lands there, and removes them again, because the taps in those rows
# must stay legal.
proc legalize_outside_keepouts {} {
  set block [ord::get_db_block]
  set blockages {}
  foreach {name box} [keepout_boxes] {
    lappend blockages [odb::dbBlockage_create $block {*}$box]
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
