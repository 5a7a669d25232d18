# Routed wire length of every clock net of a level's database, from its
# clock port through buffers, delay cells and gates.
read_db $::env(CLOCK_WIRE_DB)
set block [ord::get_db_block]
set units [$block getDefUnits]
set length 0
set nets 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  incr length [$wire getLength]
  incr nets
}
if {$nets == 0 || $unrouted > 0} {
  puts "clock wire: ERROR $nets routed clock nets, $unrouted without a wire in $::env(CLOCK_WIRE_DB)"
  exit 1
}
puts [format "clock wire: %s %d nets, %.0f um" [$block getName] $nets [expr {double($length) / $units}]]
