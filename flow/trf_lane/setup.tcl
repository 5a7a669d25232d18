# BUILD FOLDER
# A stage can be tried on a copy of the databases in another folder.
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set build_dir $::env(FLOW_BUILD_DIR)
} else {
  set build_dir build/trf_lane
}
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/clock_sinks.tcl

# VIEWS
# Stages up to placement time the slow corner alone. Those from the clock tree
# on name the fast corner too, so that hold is repaired where it binds.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
if {![info exists corners]} {
  set corners {ss_100C_1v60}
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
}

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

# Beside some cells (o21ai_0 and o21ai_1 among them) the tie cell and
# and2_0 break the kit's npc.2 rule, so every legalization keeps one site
# free on each side of them.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# CONSTRAINTS
# The SDC holds the clock, its uncertainty and the 5% derates. Once the tree
# is built (::clock_tree_built, which the SDC reads too), clocks are
# propagated and the scan enable is left free, so that hold repair sees the
# shift paths as well; sign-off's modes hold it at 0 or at 1.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
  }
}
read_constraints

# PARASITICS
# The platform's layer values, fitted to extraction of other sky130 blocks.
# Met2 and met4 alone, as before, gave half the capacitance that extraction
# of the routed lane found, and 1.8 ns of setup slack that was not there.
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Setup and hold at each corner, as lines of the stage's log that make shows.
proc report_lane_timing {stage} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup worst slack %.3f ns, tns %.3f ns, hold worst slack %.3f ns" $stage $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
}

# Insertion and skew of the tree at each corner.
proc report_lane_clock {} {
  global corners
  report_clock_sinks [[ord::get_db_block] findNet clk] clock-sinks
  foreach corner $corners {
    report_clock_latency -corner $corner -digits 3
    report_clock_skew -corner $corner -digits 3
  }
}
