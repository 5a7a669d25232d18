# NO SHARED CLOCK CELL
# A bad copy of the routed top for the clock check: one register of the
# reset synchronizer takes its clock straight from the clk port, so the
# earliest sink shares no clock cell with the latest, and the pair must
# be given no credit. The check must fail there.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]
set register [$block findInst {u_reset_sync.drive_q[0]$_DFF_PN0_}]
if {$register eq "NULL"} {
  puts "FAIL no register u_reset_sync.drive_q\[0\] in $::env(CHECK_SOURCE_DB)"
  exit 1
}
set port_net [[$block findBTerm clk] getNet]
set clock_pin [$register findITerm CLK]
puts "moving [$register getName]/CLK from [[$clock_pin getNet] getName] to [$port_net getName]"
[$clock_pin getNet] setDoNotTouch false
$clock_pin disconnect
$port_net setDoNotTouch false
$clock_pin connect $port_net
write_db $::env(CHECK_BAD_DB)
