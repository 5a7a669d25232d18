set build_dir build/trf_top
source flow/lib/stage.tcl
source flow/lib/scan.tcl

# VIEWS
# The SRAMs have a typical view only. Their run-time copy drops the 40 ps
# input transition limit, which no cell meets at the slow corner.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
# Stages up to the clock tree time the slow corner alone; later ones set
# corners to add the fast corner for hold.
if {![info exists corners]} {
  set corners {ss_100C_1v60}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$option $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach sram $srams {
    read_liberty {*}$option $build_dir/views/${sram}_TT_1p8V_25C.lib
  }
  read_liberty {*}$option build/trf_lane/views/trf_lane.$corner.lib
}

# DESIGN
if {$previous_stage eq ""} {
  read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $build_dir/views/sky130_fd_sc_hd.lef
  foreach sram $srams {
    read_lef $build_dir/views/$sram.lef
  }
  read_lef build/trf_lane/views/trf_lane.lef
  read_verilog $::env(FLOW_NETLIST)
  link_design trf_top
} else {
  read_db $build_dir/$previous_stage.odb
}

# LEGALIZATION
# Besides the keep-outs of the clock channel and the root, the gaps between
# the two north lanes and the two south lanes get hard blockages while cells
# are legalized, and lose them again, as the keep-outs do.
proc legalize_top {} {
  set block [ord::get_db_block]
  set blockages {}
  foreach pair {{u_lane0 u_lane1} {u_lane2 u_lane3}} {
    set left [[find_macro trf_lane [lindex $pair 0]] getBBox]
    set right [[find_macro trf_lane [lindex $pair 1]] getBBox]
    lappend blockages [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
  }
  legalize_outside_keepouts
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# CELLS
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# CONSTRAINTS
# The SDC holds the clock, its uncertainty and the derates, 10% on the SRAMs.
# Once the tree is built (::clock_tree_built, which the SDC reads too), clocks
# are propagated and the scan enable is left free, so that hold repair sees
# the shift paths as well; sign-off's modes hold it at 0 or at 1.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
  }
}
read_constraints

# PARASITICS
# The platform's layer values, as in the lane.
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Setup and hold at each corner, as lines of the stage's log.
proc report_top_timing {step} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup worst slack %.3f ns, tns %.3f ns, hold worst slack %.3f ns" $step $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
}
