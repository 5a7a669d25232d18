set previous_stage hold
set corners {ss_100C_1v60 ff_n40C_1v95}
set ::clock_tree_built 1
source flow/trf_top/setup.tcl
source flow/lib/macros.tcl
source flow/trf_top/htree.tcl

# HOLD
# Hold in the functional mode; the stage before repaired it in shift mode.
# Both repairs here pad only the ends that miss the 0.1 ns margin. By
# default the router also pads ends that already meet it, which after the
# chains are set again took 715 cells for 133 ends, most of them scan hops
# under 38 ps short, and put the hold cells over their 2% of the area.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
report_top_timing hold
repair_hold {*}$::env(PNR_HOLD_MISSED_ONLY)
legalize_top
check_placement

# LAYERS
# Signals and the leaf subtrees route on met1 to met4. The top's crowding is
# at the channel mouths by the SRAMs' ports, not over its logic, so no
# capacity is held back: cuts of 0.2 on met1 and met2 and 0.1 above left
# three times the overflow.
set_routing_layers -signal met1-met4 -clock met1-met4
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0.0
}

# GLOBAL ROUTE
# Overflow is allowed here so that the stage reports it and saves its
# database; the route stage refuses to start the detailed route on it.
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $build_dir/reports/groute.congestion.rpt
estimate_parasitics -global_routing
report_top_timing groute_first

# BALANCE ON THE ROUTES
# The tree was balanced on wires estimated from the placement, and its
# branches come out later on the global routes. The balancing delays and
# trims are set again on the routes' estimates, at the slow corner as before
# and without derates, which the SDC puts back. The lane's insertion is now
# the routed and extracted lane's, from its final stage, which lands later
# than its clock stage's estimate.
global_route -start_incremental
lassign [lane_insertion build/trf_lane/logs/final.log] lane_early lane_late
puts [format "htree: routed lane insertion %.3f to %.3f ns from the lane's final stage" $lane_early $lane_late]
free_clock_tree
unset_timing_derate
set tree_late_only 1
set lane_mean [expr {($lane_early + $lane_late) / 2.0}]
set target [balance_branches [find_branches] [list top_target $lane_mean] -global_routing]
report_tile_reach $target $lane_mean
set tree_late_only 0
puts [format "htree: every top sink aimed at %.3f ns on the global routes" $target]
keep_clock_tree
read_constraints

# REPAIR
# Slack on the routes' wires at both corners; new cells are routed in place.
# Slew is repaired with 30% of the limit in hand, for the detours and
# diodes of detailed routing: without it, seven nets of setup repair's
# buffers ended up to 0.48 ns over the limit once routed and extracted. Half
# the limit left none, for 5,000 more buffers; the ECO stage mends the few
# that 30% leaves.
set locked [lock_clock_sinks]
repair_design -slew_margin 30
repair_timing -setup -setup_margin 0.1
unlock_cells $locked
repair_hold {*}$::env(PNR_HOLD_MISSED_ONLY)
legalize_top
global_route -end_incremental -congestion_report_file $build_dir/reports/groute.congestion.rpt
check_placement

# ANTENNAS
# The clock tree was kept from timing repair; its nets are freed now so that
# antenna repair and the router may cure them too.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    unset_dont_touch [get_nets -quiet [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        unset_dont_touch [get_cells -quiet [[$iterm getInst] getName]]
      }
    }
  }
}
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement

# SLEW
# The reset bypass select is constant under the SDC's test_mode case, so
# repair leaves its net alone, yet sign-off holds every net to the SDC's
# slew limit in each mode. A last pass runs with test_mode free, after the
# diodes.
global_route -start_incremental
estimate_parasitics -global_routing
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30
read_constraints
keep_clock_tree
set locked [lock_clock_sinks]
repair_timing -setup -setup_margin 0.1
repair_design -slew_margin 30
unlock_cells $locked

# PORT BUFFERS
# Every switching input meets a buffer or an inverter first. Repair can
# leave an input on logic (fit_ready met a nand2), and buffer_ports would
# buffer the other inputs once more, at a cost in setup, so only the bare
# ones get a buffer, kept from later repair.
set port_buffer sky130_fd_sc_hd__buf_4
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate4sd[0-9])_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    # Brackets in a cell name would not survive the netlist and parasitics.
    set name port_[string map {[ _ ] _} [$port getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name $name
    set_dont_touch [get_cells ${name}*]
    puts "port buffer: [$port getName]"
  }
}

# An output whose net also feeds logic inside gets a buffer of its own, so
# that the chip's load on the pin moves no inner path. Without it the
# timing view of fit_ready took the load on fit_valid, which shares its
# driver with the handshake gate, and missed the top's own setup by 60 ps.
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || [$port getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set shared 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set shared 1
    }
  }
  if {$shared} {
    set name port_[string map {[ _ ] _} [$port getName]]
    insert_buffer -load_pins [get_ports [$port getName]] -buffer_cell $port_buffer -buffer_name $name
    set_dont_touch [get_cells ${name}*]
    puts "port buffer: [$port getName]"
  }
}

legalize_top
global_route -end_incremental -congestion_report_file $build_dir/reports/groute.congestion.rpt
check_placement
estimate_parasitics -global_routing
report_top_timing groute

report_stage groute
save_stage groute

# NETLIST AND PARASITICS
# Flat timing reads these until the top is routed and extracted.
write_verilog $build_dir/groute.v
estimate_parasitics -global_routing -spef_file $build_dir/groute.spef
foreach corner $corners {
  file rename -force $build_dir/groute_$corner.spef $build_dir/groute.$corner.spef
}
