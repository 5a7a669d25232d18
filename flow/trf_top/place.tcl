set previous_stage power
source flow/trf_top/setup.tcl
source flow/lib/macros.tcl

# GLOBAL PLACEMENT
# A tie cell next to some cells breaks the kit's npc.2 rule, so it gets one
# site of room on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# A density of 0.40 left the fewest global routing overflows at the mouths
# of the channels by the SRAMs' read-write ports: 0.60 left three times as
# many, and 0.30 or less spread the logic so far that they rose again.
global_placement -timing_driven -routability_driven -density 0.40

# RESET TREE
# Timing-driven placement buffers the top's control reset, which reaches
# every top register, as a ladder about twenty buffers deep. Its buffers are
# taken out, from the reset bypass multiplexer on, and repair buffers the
# net again on the placement.
proc reset_buffers {register} {
  set found {}
  set queue [list [get_name [get_nets -of_objects [get_pins $register/Q]]]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
      set inst [get_cells -of_objects $load]
      set master [get_name [get_lib_cells -of_objects $inst]]
      set output [get_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]]
      if {[string match *__buf_* $master] || [string match *__clkbuf_* $master]} {
        lappend found [get_name $inst]
        lappend queue $output
      } elseif {[string match *__mux2_* $master] && [lindex [split [get_full_name $load] /] end] eq "A0"} {
        lappend queue $output
      }
    }
  }
  return $found
}
set buffers [reset_buffers {u_reset_sync.drive_q[4]$_DFF_PN0_}]
puts "place: [llength $buffers] buffers taken out of the control reset"
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}

# REPAIR
# Each tie output gets a tie cell of its own beside its load: a shared one
# far from the reset synchronizer left 1.3 ns of slew on its input.
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
estimate_parasitics -placement
repair_design

# LEGALIZATION
legalize_top
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
