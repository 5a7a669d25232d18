set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# DESIGN
# Both levels as gates: the top's netlist with the lane's netlist under each
# of its four instances, SRAMs by their typical view. A session holds one
# mode and one corner, so that no latency mixes two corners.
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach sram $srams {
  read_lef $kit/sky130_sram_macros/lef/$sram.lef
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram $srams {
  read_liberty build/trf_top/views/${sram}_TT_1p8V_25C.lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier trf_top

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/trf_top.$mode.sdc
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach lane {0 1 2 3} {
  read_spef -path u_lane$lane $::env(FLAT_LANE_SPEF)
}

# REPORTS
# The worst paths of the whole design, then those that cross between the
# levels, through the lanes' pins in either direction.
set channel [open $report w]
puts $channel "flat timing, mode $mode, corner $corner"
puts $channel "top: $::env(FLAT_TOP_NETLIST), $::env(FLAT_TOP_SPEF)"
puts $channel "lanes: $::env(FLAT_LANE_NETLIST), $::env(FLAT_LANE_SPEF)"
close $channel
set lane_pins [get_pins {u_lane0/* u_lane1/* u_lane2/* u_lane3/*}]
foreach {kind delay} {setup max hold min} {
  set worst [expr {$delay eq "max" ? [sta::worst_slack -max] : [sta::worst_slack -min]}]
  set line [format "flat: %s %s %s worst slack %.3f ns" $mode $corner $kind $worst]
  puts $line
  set channel [open $report a]
  puts $channel $line
  close $channel
  tee -file $report -append -quiet [list report_tns -$delay -digits 3]
  tee -file $report -append -quiet [list report_checks -path_delay $delay -group_path_count 3 -digits 3 -fields {slew capacitance}]
  tee -file $report -append -quiet [list report_checks -path_delay $delay -through $lane_pins -group_path_count 3 -digits 3]
}
