set build_dir build/trf_top
source flow/lib/stage.tcl
source flow/lib/scan.tcl

# VIEWS
# The SRAMs have a typical view only. Their run-time copy drops the 40 ps
# input transition limit, which no cell meets at the slow corner.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram $srams {
  read_liberty $build_dir/views/${sram}_TT_1p8V_25C.lib
}
read_liberty build/trf_lane/views/trf_lane.ss_100C_1v60.lib

# DESIGN
if {$previous_stage eq ""} {
  read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
  foreach sram $srams {
    read_lef $kit/sky130_sram_macros/lef/$sram.lef
  }
  read_lef build/trf_lane/views/trf_lane.lef
  read_verilog $::env(FLOW_NETLIST)
  link_design trf_top
} else {
  read_db $build_dir/$previous_stage.odb
}

# CELLS
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# CONSTRAINTS
# The SDC holds the clock, its uncertainty and the derates, 10% on the SRAMs.
read_sdc $::env(FLOW_SDC)

# PARASITICS
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
