set build_dir build/trf_lane
source flow/lib/stage.tcl
source flow/lib/scan.tcl

# VIEWS
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# DESIGN
# The first stage starts from the netlist, every later one from the stage before.
if {$previous_stage eq ""} {
  read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
  read_verilog $::env(FLOW_NETLIST)
  link_design trf_lane
} else {
  read_db $build_dir/$previous_stage.odb
}

# CELLS
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# CONSTRAINTS
# The SDC holds the clock, its uncertainty and the 5% derates.
read_sdc $::env(FLOW_SDC)

# PARASITICS
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
