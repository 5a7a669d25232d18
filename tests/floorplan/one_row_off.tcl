# The lane's floorplan with its die and core one row taller, for the
# floorplan check to fail on.
read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set units [$block getDefUnits]
set row [expr {round(2.72 * $units)}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax] + $row) / $units}]] \
  -core_area [list [expr {double([$core xMin]) / $units}] [expr {double([$core yMin]) / $units}] \
    [expr {double([$core xMax]) / $units}] [expr {double([$core yMax] + $row) / $units}]]
file mkdir [file dirname $::env(CHECK_BAD_DB)]
write_db $::env(CHECK_BAD_DB)
