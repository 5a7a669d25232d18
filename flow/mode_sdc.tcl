set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
set build_dir [expr {[info exists ::env(VIEW_BUILD_DIR)] ? $::env(VIEW_BUILD_DIR) : "build/$level"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set lane_view_dir [expr {[info exists ::env(LANE_VIEW_DIR)] ? $::env(LANE_VIEW_DIR) : "build/trf_lane/views"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref

# LIBRARIES AND LAYOUT
# Both sign-off corners are loaded, so that the register that the port
# budgets count from is the one nearest the mean clock arrival at each.
set corners {ss_100C_1v60 ff_n40C_1v95}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  if {$level eq "trf_top"} {
    foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
      read_liberty -corner $corner $build_dir/views/${sram}_TT_1p8V_25C.lib
    }
    read_liberty -corner $corner $lane_view_dir/trf_lane.$corner.lib
  }
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.$corner.spef
}

# REFERENCE REGISTER
# The mode's SDC finds the register at the mean clock arrival with the
# sign-off command's own procedures, which do not come with the views. The
# hand-off copy names that register instead.
set source_channel [open $::env(FLOW_SDC)]
set lines [split [read $source_channel] "\n"]
close $source_channel
set helper [lsearch -all -regexp $lines {^\s*source\s+\S*/sdc\.tcl\s*$}]
set reference [lsearch -all -regexp $lines {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]\s*$}]
if {[llength $helper] != 1 || [llength $reference] != 1} {
  error "$::env(FLOW_SDC): expected one source of the sign-off helper and one at_mean_arrival, found [llength $helper] and [llength $reference]"
}
regexp {set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} [lindex $lines $reference] -> target clock
set pin [get_full_name [lindex [at_mean_arrival $clock] end]]
set resolved "set $target \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
set lines [lreplace $lines $reference $reference $resolved]
set lines [lreplace $lines $helper $helper]

# HEADER
set period [format %.3f [get_property [get_clocks $clock] period]]
set held {}
foreach line $lines {
  if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> value port]} {
    lappend held "$port $value"
  }
}
set lasting {}
foreach {pattern words} {
  set_clock_uncertainty {clock uncertainty}
  set_timing_derate derates
  set_max_transition {the transition limit}
  {set_false_path|set_max_delay|set_min_delay|set_multicycle_path} {the exceptions}
} {
  if {[lsearch -regexp $lines "^\\s*($pattern)\\M"] >= 0} {
    lappend lasting $words
  }
}
if {[llength $lasting] > 1} {
  set lasting "[join [lrange $lasting 0 end-1] {, }] and [lindex $lasting end]"
}
set header [list \
  "# Constraints of $level in mode $mode, for its routed layout, from [file tail $::env(FLOW_SDC)]." \
  "# Clock $clock, period $period ns, propagated through the block's own tree." \
  "# Held by case analysis: [expr {[llength $held] ? [join $held {, }] : {nothing}}]." \
  "# Port budgets count from the clock at $pin, the register" \
  "# nearest the mean clock arrival at [join $corners { and }]." \
  "# Driving cells, loads and port delays are the budget that the block was closed to. Where the block" \
  "# is timed in place, the drivers and paths around it replace them." \
  "# These hold wherever the block is timed: $lasting." \
  ""]

# HAND-OFF SDC
file mkdir $view_dir
set handoff $view_dir/$level.$mode.sdc
set channel [open $handoff w]
puts $channel [join $header "\n"]
puts $channel [string trimright [join $lines "\n"]]
puts $channel "\n# CLOCK TREE\nset_propagated_clock \[all_clocks\]"
close $channel
puts "mode sdc: $handoff, reference pin $pin"
