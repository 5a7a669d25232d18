set previous_stage start
set corners {ss_100C_1v60 ff_n40C_1v95}
set ::clock_tree_built 1
source flow/trf_lane/setup.tcl

set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $build_dir/start.$corner.spef
}
report_lane_timing eco1_start

proc stop {message} {
  puts "eco1: $message"
  exit 1
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Combinational cells that drive a net, and the nets at their inputs.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc is_register {inst} {
  return [string match *df* [[$inst getMaster] getName]]
}

# SINGULAR REGISTER
# The singular flag of the solve is registered as done_singular; its fan-in
# holds the pivot compare.
set flags [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] {u_solver.done_singular*}]
if {[llength $flags] != 1} {
  stop "expected one done_singular register, found [llength $flags]: $flags"
}
set flag [$block findInst [lindex $flags 0]]
set flag_d [$flag findITerm D]
puts "eco1: singular register [$flag getName] ([[$flag getMaster] getName])"

# COMPARE CONE
# Combinational fan-in of the register's data pin, ten levels deep, which
# reaches back to the pivot register.
set cone [dict create]
set frontier [list [$flag_d getNet]]
for {set level 0} {$level < 10 && [llength $frontier] > 0} {incr level} {
  set next {}
  foreach net $frontier {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || [is_register $driver] || [dict exists $cone [$driver getName]]} {
      continue
    }
    dict set cone [$driver getName] $level
    lappend next {*}[input_nets $driver]
  }
  set frontier $next
}
puts "eco1: compare cone of [dict size $cone] cells"

# Each pivot bit is the Q net of its register; the database escapes the
# brackets of a bit's name.
proc pivot_bit {net} {
  if {[regexp {^u_solver\.pivot\\?\[(\d+)\\?\]$} [$net getName] -> bit]} {
    return $bit
  }
  return -1
}

# LOW TERM
# The compare of release 1.0 (pivot below 64) ANDs terms that are each true
# when a group of magnitude bits is zero. The term that reads only bits 6 and
# 7 is the one that a threshold of 256 no longer needs.
set low_terms {}
dict for {name level} $cone {
  set inst [$block findInst $name]
  set bits [lsort -integer [lmap net [input_nets $inst] {pivot_bit $net}]]
  if {$bits eq {6 7}} {
    lappend low_terms $inst
  }
}
if {[llength $low_terms] != 1} {
  stop "expected one cone cell reading only pivot bits 6 and 7, found [llength $low_terms]"
}
set low_term [lindex $low_terms 0]
set low_net [[$low_term findITerm Y] getNet]
puts "eco1: low term [$low_term getName] ([[$low_term getMaster] getName]) drives [$low_net getName]"

# The one pin of the cone that the low term feeds.
set joins {}
foreach iterm [$low_net getITerms] {
  if {[$iterm isInputSignal] && [dict exists $cone [[$iterm getInst] getName]]} {
    lappend joins $iterm
  }
}
if {[llength $joins] != 1} {
  stop "expected the low term to feed one cone pin, found [llength $joins]"
}
set join [lindex $joins 0]
set join_inst [$join getInst]
puts "eco1: low term joins the compare at [pin_name $join] ([[$join_inst getMaster] getName])"

# SIBLING TERM
# Another input of the same gate that is a term of the same kind on higher
# magnitude bits. Tying the low term's pin to it leaves that gate's function
# without bits 6 and 7, which is the compare against 256.
set siblings {}
foreach iterm [$join_inst getITerms] {
  if {![$iterm isInputSignal] || $iterm eq $join || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [driver_inst [$iterm getNet]]
  if {$driver eq "NULL" || [[$driver getMaster] getName] ne [[$low_term getMaster] getName]} {
    continue
  }
  set bits [lmap net [input_nets $driver] {pivot_bit $net}]
  if {[llength $bits] == 2 && [lsearch $bits -1] < 0 && [tcl::mathfunc::min {*}$bits] >= 8} {
    lappend siblings $iterm
  }
}
if {[llength $siblings] < 1} {
  stop "no input of [$join_inst getName] carries a term of the same kind on bits above 7"
}
set sibling [lindex $siblings 0]
set sibling_net [$sibling getNet]
if {[[$join getMTerm] getName] in {A_N B_N C_N D_N}} {
  stop "[pin_name $join] is an inverted input, which a repeated term would not serve"
}
puts "eco1: sibling term on [pin_name $sibling], net [$sibling_net getName], driven by [[driver_inst $sibling_net] getName]"

# RECONNECT
# Metal only: no cell is added, removed, resized or moved.
set cells_before [llength [$block getInsts]]
$join disconnect
$join connect $sibling_net
puts "eco1: [pin_name $join] moved from [$low_net getName] to [$sibling_net getName]"

# ROUTING
# Only the two nets whose pins changed lose their wires and are routed again,
# with the layers and adjustments of the lane's route stage.
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental
set touched [list $low_net $sibling_net]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
file mkdir $build_dir/reports
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $build_dir/reports/eco1.drc.rpt -verbose 1

# CHECKS
set violations 0
if {[file exists $build_dir/reports/eco1.drc.rpt]} {
  set channel [open $build_dir/reports/eco1.drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set antennas [check_antennas -report_file $build_dir/reports/eco1.antenna.rpt]
if {[llength [$block getInsts]] != $cells_before} {
  stop "the cell count changed from $cells_before to [llength [$block getInsts]]"
}

# FILL
# No cell moved, so fill finds no new gap; it runs to show that.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set fill_added [expr {[llength [$block getInsts]] - $cells_before}]
global_connect
check_placement
puts "eco1: 1 pin reconnected, 0 cells added, 0 removed, 0 resized, [llength $touched] nets routed again, $fill_added fill cells added, $violations router violations, $antennas antenna nets"
if {$violations > 0 || $antennas > 0} {
  stop "the rerouted nets leave $violations router violations and $antennas antenna nets"
}

report_stage final
save_stage final
write_verilog $build_dir/final.v

# EXTRACTION
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner extreme} {ss_100C_1v60 max ff_n40C_1v95 min} {
  extract_parasitics -ext_model_file $rules.$extreme.calibre
  write_spef $build_dir/final.$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.$corner.spef
}
report_lane_clock
report_lane_timing final
puts "final: slew [sta::max_slew_violation_count] pins over, capacitance [sta::max_capacitance_violation_count] pins over"
