# CLOCK
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift holds the scan enable on, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set inputs [get_ports {job_valid job_slot* hit_rd_data* wgt_rd_data* res_ready scan_in*}]
set outputs [get_ports {job_ready hit_rd_en hit_rd_addr* wgt_rd_en wgt_rd_addr* res_valid res_data* res_last scan_out*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {clk rst_n scan_en}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $inputs
set_load 0.010 $outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Register to register across the boundary, 60% of the period on the top's side
set_input_delay {*}$outside -max [expr {0.6 * $period}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {0.6 * $period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Reset from the top's bypass, driven by the tester on the clock, 40% outside
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
