# CLOCK STAGES
# Every stage of a lane's clock network at the slow corner, nominal (derates
# taken off), from one database and either its extraction or the placement's
# estimate: for each clock cell its master, place, input arrival and slew,
# delay, output load and the wire delay to each load; for each register
# clock pin its arrival, slew and driver. scripts/clock_stages.py sets two
# such tables side by side, branch by branch and stage by stage (design
# review R29).
#   CLOCK_STAGES_DB     the database
#   CLOCK_STAGES_SPEF   its extraction at ss, or empty for the estimate
#   CLOCK_STAGES_CLOCK_LAYER  a layer for set_wire_rc -clock, if given (the
#                       platform's setRC.tcl names met3)
#   CLOCK_STAGES_RULES  the kit's extraction rules, which the estimate then
#                       foretells (as the lane's clock stage balances), if
#                       given; through the router's hook PNR_ESTIMATE_RULES_TCL
#   CLOCK_STAGES_OUT    the table (tab-separated)
#   FLOW_SDC            the level's constraints
set corner ss_100C_1v60
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_db $::env(CLOCK_STAGES_DB)
source flow/lib/clock_tree.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set label "platform's layer values"
set layer [expr {[info exists ::env(CLOCK_STAGES_CLOCK_LAYER)] ? $::env(CLOCK_STAGES_CLOCK_LAYER) : ""}]
if {$layer ne ""} {
  set_wire_rc -clock -layer $layer
  append label ", set_wire_rc -clock -layer $layer"
}
set rules [expr {[info exists ::env(CLOCK_STAGES_RULES)] ? $::env(CLOCK_STAGES_RULES) : ""}]
if {$rules ne ""} {
  set estimate_rules $rules
  source $::env(PNR_ESTIMATE_RULES_TCL)
  set label "the kit's rules [file tail $rules]"
}
if {$::env(CLOCK_STAGES_SPEF) ne ""} {
  read_spef $::env(CLOCK_STAGES_SPEF)
  set source extracted
} else {
  estimate_parasitics -placement
  set source "placement estimate, $label"
}

set block [ord::get_db_block]
set units [$block getDefUnits]
set sta_corner [sta::cmd_corner]

proc arrival {name} {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}
proc slew {name} {
  return [get_property [sta::find_pin $name] slew_max_rise]
}
proc place_of {inst} {
  set box [$inst getBBox]
  return [format "%.1f\t%.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {double([$wire getLength]) / $::units}]
}

set channel [open $::env(CLOCK_STAGES_OUT) w]
puts $channel "# Written by flow/clock_stages.tcl from $::env(CLOCK_STAGES_DB), ss nominal, $source"
puts $channel "kind\tname\tmaster\tparent\tx\ty\tin_arrival_ns\tin_slew_ns\tout_arrival_ns\tdelay_ns\tnet\tload_ff\twire_ff\tloads\twire_max_ns\twire_mean_ns\trouted_um"

# From the clock port forward: each net's loads are clock cells (buffers,
# delay cells, gates) or register clock pins.
set clock_port [lindex [$block getBTerms] [lsearch -exact [lmap b [$block getBTerms] {$b getName}] clk]]
set queue [list [list [$clock_port getNet] clk clk]]
set cells 0
set sinks 0
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net parent driver_pin
  set queue [lrange $queue 1 end]
  set driver_arrival [arrival $driver_pin]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name [iterm_name $iterm]
    set mterm [[$iterm getMTerm] getName]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {[is_clock_gate $inst] && $mterm eq "CLK"} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_} $master] && $mterm eq "A"} {
      set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
    } elseif {$mterm in {CLK GATE GATE_N}} {
      puts $channel [format "sink\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $pin_name $master $parent [place_of $inst] \
        $driver_arrival [slew $pin_name] [arrival $pin_name] [expr {[arrival $pin_name] - $driver_arrival}]]
      incr sinks
      continue
    } else {
      puts "clock stages: ERROR clock reaches $pin_name ($master), neither a clock cell nor a register"
      exit 1
    }
    set out_net [$output getNet]
    set out_name [iterm_name $output]
    set out_arrival [arrival $out_name]
    set sta_net [sta::find_net [$out_net getName]]
    set load [expr {[$sta_net capacitance $sta_corner max] * 1e15}]
    set wire [expr {[$sta_net wire_capacitance $sta_corner max] * 1e15}]
    set delays {}
    foreach load_iterm [$out_net getITerms] {
      if {[$load_iterm isInputSignal]} {
        lappend delays [expr {[arrival [iterm_name $load_iterm]] - $out_arrival}]
      }
    }
    if {[llength $delays] == 0} {
      puts "clock stages: ERROR $out_name drives nothing"
      exit 1
    }
    puts $channel [format "cell\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%s\t%.2f\t%.2f\t%d\t%.4f\t%.4f\t%.1f" \
      [$inst getName] $master $parent [place_of $inst] [arrival $pin_name] [slew $pin_name] $out_arrival \
      [expr {$out_arrival - [arrival $pin_name]}] [$out_net getName] $load $wire [llength $delays] \
      [tcl::mathfunc::max {*}$delays] [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] [routed_length $out_net]]
    incr cells
    lappend queue [list $out_net [$inst getName] $out_name]
  }
}
close $channel
if {$sinks == 0} {
  puts "clock stages: ERROR no register clock pin reached in $::env(CLOCK_STAGES_DB)"
  exit 1
}
puts "clock stages: $cells clock cells, $sinks register clock pins, $source"
