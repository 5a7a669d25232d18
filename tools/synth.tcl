proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth.tcl: $name is not set"
}

set top [setting SYNTH_TOP]
set sdc [setting SYNTH_SDC]
set out [setting SYNTH_OUT]
set boxes [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}]
set list_file [open [setting SYNTH_FILES]]
set files [lsearch -all -inline -not [split [string trim [read $list_file]] "\n"] ""]
close $list_file
file mkdir $out

# LIBRARIES
# The slow corner's cells set the units, so they come first; the SRAMs have a typical view only.
set kit [setting PDK_ROOT]/sky130A/libs.ref
set cells $kit/sky130_fd_sc_hd
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram $srams {
    read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_lef -tech $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach sram $srams {
    read_lef $kit/sky130_sram_macros/lef/$sram.lef
}

# CELLS LEFT TO LATER STEPS
# Clock buffers and delay cells belong to the tree and hold repair. Flip-flops are only those with a
# muxed-D scan twin, because scan replacement swaps them after the floorplan. Clock gates come only
# from the RTL's instances.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__dfsbp_*
    sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dl* sky130_fd_sc_hd__einv* sky130_fd_sc_hd__ebuf*
}

# SOURCES
set options [list -top $top]
foreach box $boxes {
    lappend options -blackbox $box
}
if {[info exists env(SYNTH_PARAMETERS)]} {
    foreach parameter $env(SYNTH_PARAMETERS) {
        lappend options -parameter $parameter
    }
}
read_rtl {*}$options {*}$files

# REGISTERS
# Registers keep their names, values and places, so that sign-off and equivalence pair them with the RTL.
set_design_rules -same_polarity
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_thread_count [setting SYNTH_THREADS 4]

# CONSTRAINTS
# The SDC sources sign-off's port-budget helper from its own folder.
read_sdc -read_dir /opt/signoff $sdc

# BUILD
file delete -force $out/stages
synthesize -stages $out/stages

# REPORTS
report_results > $out/synth.results.rpt
report_cell_usage > $out/synth.cells.rpt
report_design_area > $out/synth.area.rpt
report_estimate -path_count 4 > $out/synth.estimate.rpt
report_checks -path_count 20 > $out/synth.paths.rpt
report_memories > $out/synth.memories.rpt
write_register_record $out/synth.registers.tsv

write_netlist $out/synth.v
