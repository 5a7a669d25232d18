set corner $::env(INSERTION_CORNER)
set report $::env(INSERTION_REPORT)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# DESIGN
# Both levels as gates with each level's extraction at the corner, as flat
# timing reads them, one corner a session.
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach sram $srams {
  read_lef $kit/sky130_sram_macros/lef/$sram.lef
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram $srams {
  read_liberty build/trf_top/views/${sram}_TT_1p8V_25C.lib
}
read_verilog $::env(INSERTION_LANE_NETLIST)
read_verilog $::env(INSERTION_TOP_NETLIST)
link_design -hier trf_top
set ::clock_tree_built 1
read_sdc constraints/trf_top.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(INSERTION_TOP_SPEF)
foreach lane {0 1 2 3} {
  read_spef -path u_lane$lane $::env(INSERTION_LANE_SPEF)
}

# SINKS
# Every register and latch clock pin of both levels and every SRAM port
# clock, with the derates of the SDC taken off: the chip's tree balances to
# the nominal arrival.
unset_timing_derate
set sinks [dict create]
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical {*/clk0 */clk1}]] {
  dict set sinks [get_full_name $pin] $pin
}
set count 0
set total 0.0
set earliest Inf
set latest -Inf
foreach pin [dict values $sinks] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    error "clock insertion: no clock arrival at [get_full_name $pin]"
  }
  incr count
  set total [expr {$total + $arrival}]
  set earliest [expr {min($earliest, $arrival)}]
  set latest [expr {max($latest, $arrival)}]
}
set line [format "clock insertion: %s %d sinks, earliest %.3f ns, mean %.3f ns, latest %.3f ns" \
  $corner $count $earliest [expr {$total / $count}] $latest]
puts $line
set channel [open $report w]
puts $channel $line
close $channel
