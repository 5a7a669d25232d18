# CLOCK
create_clock -name clk -period 8.316 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DUTY CYCLE
# The clock's high time may lie anywhere from 45% to 55% of the period, so the falling edge moves by 5% of
# the period either way. Paths between the two edges (SRAM read data, lock-up latches) carry that much more.
set duty_shift [expr {0.05 * 8.316}]
foreach {launch capture} {-rise_from -fall_to -fall_from -rise_to} {
  set_clock_uncertainty -setup [expr {0.25 + $duty_shift}] $launch [get_clocks clk] $capture [get_clocks clk]
  set_clock_uncertainty -hold [expr {0.05 + $duty_shift}] $launch [get_clocks clk] $capture [get_clocks clk]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only. Their arcs take the factors that the specification states for them,
# 2.2 at the slow corner and 0.6 at the fast one, each with 10% for the single view on top, at every corner.
# Their setup checks take the slow factor; their hold checks stay as the view gives them.
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  set_timing_derate -early 0.54 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 2.42 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 2.42 -cell_check [get_lib_cells */$sram]
}

# MODE
# Functional operation holds the scan enable and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# SLEW
# The SRAMs' address and mask pins carry a 0.04 ns limit that no cell meets. Every net is held instead
# to 0.5 ns, the limit that the SRAMs' Liberty gives their other inputs.
set_max_transition 0.5 [current_design]

# BOUNDARY
set inputs [get_ports {cand_valid cand_data* cand_last fit_ready scan_in*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {clk rst_n scan_en test_mode}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $inputs
set_load 0.010 [get_ports {cand_ready scan_out*}]
set_load 0.020 [get_ports {fit_valid fit_data*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge, track finder
set_input_delay {*}$outside -max 3.3 [get_ports {cand_valid cand_data* cand_last}]
set_input_delay {*}$outside -min 0.0 [get_ports {cand_valid cand_data* cand_last}]
set_output_delay {*}$outside -max 3.3 [get_ports cand_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cand_ready]

# East edge, output formatter
set_input_delay {*}$outside -max 4.2 [get_ports fit_ready]
set_input_delay {*}$outside -min 0.0 [get_ports fit_ready]
set_output_delay {*}$outside -max 4.2 [get_ports {fit_valid fit_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {fit_valid fit_data*}]

# South edge, scan
set_input_delay {*}$outside -max 4.2 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.2 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
# scan_en is held at 0 in this mode, and every scan_in reaches only scan data pins, whose mux then selects
# the functional input, so no value on scan_in reaches a register's state; shift times these paths.
set_false_path -setup -from [get_ports scan_in*]

# RESET
# rst_n asserts asynchronously and reaches only the synchronizer's clear pins here. Its delay stays bounded
# so the release edge lands within half a period, and hold is meaningless for an input with no clock.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
