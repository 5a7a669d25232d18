# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DUTY CYCLE
# The clock's high time may lie anywhere from 45% to 55% of the period, so the falling edge moves by 5% of
# the period either way. Paths between the two edges (SRAM read data, lock-up latches) carry that much more.
set duty_shift [expr {0.05 * 40.0}]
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
# Shift holds the scan enable on, which also opens every clock gate, and the reset bypass on, so that
# rst_n reaches every reset pin directly and no scan register resets another while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# SLEW
# The SRAMs' address and mask pins carry a 0.04 ns limit that no cell meets. Every net is held instead
# to 0.5 ns, the limit that the SRAMs' Liberty gives their other inputs.
set_max_transition 0.5 [current_design]

# BOUNDARY
set inputs [get_ports {rst_n cand_valid cand_data* cand_last fit_ready scan_in*}]
set outputs [get_ports {cand_ready fit_valid fit_data* scan_out*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {clk scan_en test_mode}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $inputs
set_load 0.010 [get_ports {cand_ready scan_out*}]
set_load 0.020 [get_ports {fit_valid fit_data*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port, with rst_n driven by the tester on the clock while the bypass is on. rst_n's hold here is
# met by the delay of its own stem, the port buffer and the repeaters that global routing gives its run
# to the reset synchronizer, and past the bypass by the reset trees of both levels. Hold repair keeps off
# that stem, which the func mode's 4.0 ns bound times, and the routed layout's ECO puts a delay cell
# straight ahead of any reset pin that it finds under 0.3 ns of removal slack.
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
