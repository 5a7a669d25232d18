set database $::env(CHECK_DB)
set lane_log $::env(LANE_CLOCK_LOG)
set lane_leaves $::env(LANE_CLOCK_LEAVES)
set report $::env(CHECK_REPORT)
source flow/trf_top/htree.tcl
source flow/lib/clock_sinks.tcl
source flow/lib/stage.tcl

# LIMITS
set tap_spread_limit 0.150
set insertion_limit 7.5
set skew_limit 0.8
set hold_area_limit 2.0

set failures 0
set lines {}
proc rule {name passed detail} {
  global failures lines
  set line "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  puts $line
  lappend lines $line
  if {!$passed} {
    incr failures
  }
}

# Skew and tap spread are targets: a miss listed in the pending list under
# its key is reported and does not fail the check, and a listed one that is
# met fails it.
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "tb/pending"}]
set pending {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      lappend pending [lindex [split [string trim $line]] 0]
    }
  }
  close $channel
}
proc target_rule {name key value passed detail} {
  global failures lines pending pending_file
  puts [format "clock %s %.3f ns" $key $value]
  set listed [expr {[lsearch -exact $pending $key] >= 0}]
  if {$passed && $listed} {
    set line "FAIL $name: $detail, met but listed as $key in $pending_file"
    incr failures
  } elseif {!$passed && $listed} {
    set line "MISS $name: $detail, listed as $key in $pending_file"
  } elseif {$passed} {
    set line "PASS $name: $detail"
  } else {
    set line "FAIL $name: $detail"
    incr failures
  }
  puts $line
  lappend lines $line
}

# DESIGN
# The slow corner, as the tree was built, with the clock propagated and the
# SDC read as after the tree. Parasitics come from the database's SPEF when
# one is given, else from the placement.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty build/trf_top/views/${sram}_TT_1p8V_25C.lib
}
read_liberty build/trf_lane/views/trf_lane.ss_100C_1v60.lib
if {![file exists $database]} {
  puts "FAIL clock: no database $database"
  exit 1
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# SINKS
# Every register, latch and SRAM clock pin of the top, traced from the clock
# port through buffers and clock gates, and each lane's clock pin, behind
# which the lane's own tree adds its reported insertion. The lane's stage
# whose report is read, its final one on the routed and extracted layout,
# traces its own registers the same way.
lassign [lane_insertion $lane_log] lane_early lane_late
set lane_stage [file rootname [file tail $lane_log]]
set traced [trace_clock_sinks [$block findNet [[[$block findBTerm clk] getNet] getName]]]
set top_sinks [lsort -unique [dict get $traced sinks]]
set lanes [lsort [lmap pin [dict get $traced blocks] {lindex [split $pin /] 0}]]
set expected [lsort -unique [expected_clock_sinks]]
set missing [lmap name $expected {expr {[lsearch -sorted $top_sinks $name] < 0 ? $name : [continue]}}]
set extra [lmap name $top_sinks {expr {[lsearch -sorted $expected $name] < 0 ? $name : [continue]}}]
set lane_line ""
set lane_channel [open $lane_log]
foreach line [split [read $lane_channel] "\n"] {
  if {[string match "clock-sinks:*" $line]} {
    set lane_line $line
  }
}
close $lane_channel
set lane_reached 0
set lane_expected 0
set lane_missing -1
set lane_extra -1
set lane_gates 0
regexp {: (\d+) sinks reached through (\d+) gates, (\d+) registers and SRAM clock pins in the block, (\d+) not reached, (\d+) other pins} \
  $lane_line -> lane_reached lane_gates lane_expected lane_missing lane_extra
set all_sinks [expr {[llength $top_sinks] + 4 * $lane_reached}]
set all_expected [expr {[llength $expected] + 4 * $lane_expected}]
rule sinks [expr {[llength $lanes] == 4 && [llength $missing] == 0 && [llength $extra] == 0
                  && $lane_missing == 0 && $lane_extra == 0 && $lane_reached > 0 && $all_sinks == $all_expected}] \
  [format "%d sinks of %d registers, latches and SRAM clock pins of both levels: top %d through %d gates (%d not reached%s, %d other pins%s), 4 lanes of %d through %s gates (%s not reached); lane insertion %s to %s ns from its %s stage report" \
    $all_sinks $all_expected [llength $top_sinks] [llength [dict get $traced gates]] \
    [llength $missing] [expr {[llength $missing] ? " such as [lindex $missing 0]" : ""}] \
    [llength $extra] [expr {[llength $extra] ? " such as [lindex $extra 0]" : ""}] \
    $lane_reached [expr {$lane_line eq "" ? "no" : $lane_gates}] [expr {$lane_line eq "" ? "no line in $lane_log" : $lane_missing}] $lane_early $lane_late $lane_stage]

# TAPS
# Each lane's clock pin is driven by its own tap in the top's tree.
set taps {}
set tap_lines {}
foreach lane [lsort $lanes] {
  set pin [sta::find_pin $lane/clk]
  set driver {}
  foreach iterm [[[[$block findInst $lane] findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  dict set taps $lane [list $early $late]
  lappend tap_lines [format "%-8s driven by %-10s early %.3f ns  late %.3f ns  mean %.3f ns" \
    $lane $driver $early $late [expr {($early + $late) / 2}]]
  if {![string match clk_tap* $driver]} {
    rule tap_$lane 0 "clock pin driven by '$driver', not by a tap"
  }
}
foreach line $tap_lines {
  puts $line
}

# INSERTION AND SKEW
# Arrivals at every top sink and, for the lanes, at the clock pin plus the
# lane's own reported insertion (earliest with early, latest with late).
# Returns the earliest and latest, each as name and time.
proc clock_extremes {top_sinks taps lane_early lane_late} {
  set latest {}
  set earliest {}
  foreach name $top_sinks {
    set pin [sta::find_pin $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$latest eq {} || $late > [lindex $latest 1]} {
      set latest [list $name $late]
    }
    if {$earliest eq {} || $early < [lindex $earliest 1]} {
      set earliest [list $name $early]
    }
  }
  foreach lane [dict keys $taps] {
    set pin [sta::find_pin $lane/clk]
    set late [expr {[get_property $pin arrival_max_rise] + $lane_late}]
    set early [expr {[get_property $pin arrival_min_rise] + $lane_early}]
    if {$late > [lindex $latest 1]} {
      set latest [list "$lane registers" $late]
    }
    if {$early < [lindex $earliest 1]} {
      set earliest [list "$lane registers" $early]
    }
  }
  return [list $earliest $latest]
}

set unreached 0
foreach name $top_sinks {
  set late [get_property [sta::find_pin $name] arrival_max_rise]
  if {$late eq "" || abs($late) > 1e20} {
    incr unreached
  }
}
rule reached [expr {$unreached == 0}] "$unreached top sinks without a clock arrival"

# Spread of each leaf of the tree, for the report.
set leaf_lines {}
foreach name $top_sinks {
  set pin [sta::find_pin $name]
  set net_name [get_full_name [get_nets -of_objects $pin]]
  if {![regexp {(clk_(?:tile[0-9]|spine)\w*)$} $net_name -> leaf]} {
    set leaf $net_name
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![info exists leaf_early($leaf)] || $early < $leaf_early($leaf)} {
    set leaf_early($leaf) $early
  }
  if {![info exists leaf_late($leaf)] || $late > $leaf_late($leaf)} {
    set leaf_late($leaf) $late
  }
  dict incr leaf_count $leaf
}
foreach leaf [lsort [array names leaf_early]] {
  lappend leaf_lines [format "%-28s %5d sinks  early %.3f ns  late %.3f ns" $leaf [dict get $leaf_count $leaf] $leaf_early($leaf) $leaf_late($leaf)]
}
foreach line $leaf_lines {
  puts $line
}

# Insertion is judged with the SDC's derates, late.
lassign [clock_extremes $top_sinks $taps $lane_early $lane_late] earliest latest
rule insertion [expr {[lindex $latest 1] <= $insertion_limit}] \
  [format "latest %.3f ns at %s (limit %.1f)" [lindex $latest 1] [lindex $latest 0] $insertion_limit]

# WORST PAIRS
# Skew and tap spread are judged with the SDC's derates: the latest late
# arrival at one end against the earliest early arrival at another, less the
# credit of the tree that the two share, the difference of late and early
# arrival at the output of their last common cell. Every pair of ends is
# weighed, node by node of the tree. An end is its name, its tree cells from
# the port, and its early and late arrival.
proc tree_drivers {name} {
  set drivers {}
  set net [[find_iterm $name] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq {}} {
      break
    }
    set drivers [linsert $drivers 0 $driver]
    set net [[$driver findITerm [expr {[is_clock_gate $driver] ? "CLK" : "A"}]] getNet]
  }
  return $drivers
}

proc cell_credit {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      return [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
    }
  }
  return 0.0
}

proc worst_pair {ends} {
  set nodes [dict create]
  foreach end $ends {
    lassign $end name path early late
    set parent port
    foreach child [concat $path [list "end $name"]] {
      if {![dict exists $nodes $parent $child]} {
        dict set nodes $parent $child [list $late $name $early $name]
      } else {
        lassign [dict get $nodes $parent $child] child_late late_name child_early early_name
        if {$late > $child_late} {
          set child_late $late
          set late_name $name
        }
        if {$early < $child_early} {
          set child_early $early
          set early_name $name
        }
        dict set nodes $parent $child [list $child_late $late_name $child_early $early_name]
      }
      set parent $child
    }
  }
  set worst [list -1e30 {} {} 0.0 port]
  dict for {parent children} $nodes {
    if {[dict size $children] < 2} {
      continue
    }
    set lates [lsort -real -decreasing -index 1 [lmap {child value} $children {list $child [lindex $value 0] [lindex $value 1]}]]
    set earlies [lsort -real -increasing -index 1 [lmap {child value} $children {list $child [lindex $value 2] [lindex $value 3]}]]
    set pairs {}
    foreach late_entry [lrange $lates 0 1] {
      foreach early_entry [lrange $earlies 0 1] {
        if {[lindex $late_entry 0] ne [lindex $early_entry 0]} {
          lappend pairs [list [expr {[lindex $late_entry 1] - [lindex $early_entry 1]}] [lindex $late_entry 2] [lindex $early_entry 2]]
        }
      }
    }
    set best [lindex [lsort -real -decreasing -index 0 $pairs] 0]
    set credit [expr {$parent eq "port" ? 0.0 : [cell_credit $parent]}]
    set figure [expr {[lindex $best 0] - $credit}]
    if {$figure > [lindex $worst 0]} {
      set worst [list $figure [lindex $best 1] [lindex $best 2] $credit [expr {$parent eq "port" ? "port" : [$parent getName]}]]
    }
  }
  return $worst
}

# Tap spread over the four lane clock pins.
set tap_ends {}
foreach lane [dict keys $taps] {
  lassign [dict get $taps $lane] early late
  lappend tap_ends [list $lane/clk [tree_drivers $lane/clk] $early $late]
}
lassign [worst_pair $tap_ends] spread spread_late spread_early spread_credit spread_shared
set means [lmap {lane pair} $taps {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]
set mean_spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
target_rule tap_spread tap-spread $spread [expr {$spread <= $tap_spread_limit}] \
  [format "%.3f ns from %s late to %s early, with %.3f ns of credit to %s (limit %.3f); %.3f ns between the taps' mean arrivals" \
    $spread $spread_late $spread_early $spread_credit $spread_shared $tap_spread_limit $mean_spread]

# Skew over both levels: every top sink, and each lane's registers at its
# clock pin's arrival plus the lane's own insertion from its final stage
# report. A pair inside one lane is given credit only to the lane's pin.
set skew_ends {}
foreach name $top_sinks {
  set pin [sta::find_pin $name]
  lappend skew_ends [list $name [tree_drivers $name] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
foreach lane [dict keys $taps] {
  lassign [dict get $taps $lane] early late
  lappend skew_ends [list "$lane registers" [tree_drivers $lane/clk] [expr {$early + $lane_early}] [expr {$late + $lane_late}]]
}
lassign [worst_pair $skew_ends] skew skew_late skew_early skew_credit skew_shared
set inside_lane [expr {$lane_late - $lane_early}]
if {$inside_lane > $skew} {
  lassign [list $inside_lane "a lane's latest register" "its earliest" 0.0 "the lane's pin"] skew skew_late skew_early skew_credit skew_shared
}

# Nominal arrivals at the slow corner, for the report: the top's with its
# derates taken off, and each lane's at its clock pin plus the routed lane's
# own nominal arrivals at its registers, from the lane's clock leaf table.
if {![file exists $lane_leaves]} {
  rule skew 0 "no lane clock leaf table $lane_leaves"
  set lane_nominal {0.0 0.0}
} else {
  set channel [open $lane_leaves]
  set leaf_text [read $channel]
  close $channel
  set nominal_early {}
  set nominal_late {}
  set lane_leaf_source ""
  foreach line [split $leaf_text "\n"] {
    set fields [split $line "\t"]
    if {[string match "# Written by*" $line]} {
      set lane_leaf_source [string range $line 2 end]
    } elseif {[lindex $fields 0] eq "leaf"} {
      set early [lindex $fields 5]
      set late [lindex $fields 7]
      if {$nominal_early eq {} || $early < $nominal_early} {
        set nominal_early $early
      }
      if {$nominal_late eq {} || $late > $nominal_late} {
        set nominal_late $late
      }
    }
  }
  if {$nominal_early eq {} || ![string match "*ss nominal, extracted" $lane_leaf_source]} {
    rule skew 0 "no extracted nominal leaf rows in $lane_leaves"
    set nominal_early 0.0
    set nominal_late 0.0
  }
  set lane_nominal [list $nominal_early $nominal_late]
}
unset_timing_derate
lassign [clock_extremes $top_sinks $taps {*}$lane_nominal] earliest latest
set nominal_skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
target_rule skew clock-skew $skew [expr {$skew <= $skew_limit}] \
  [format "%.3f ns with the SDC's derates from %s late to %s early, with %.3f ns of credit to %s (limit %.1f), the lanes at their final stage report's %.3f to %.3f ns; nominal %.3f ns from %s (%.3f) to %s (%.3f), the lanes' registers at %.3f to %.3f ns from their pin (%s)" \
    $skew $skew_late $skew_early $skew_credit $skew_shared $skew_limit $lane_early $lane_late \
    $nominal_skew [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1] {*}$lane_nominal $lane_leaves]

# HOLD CELLS
# Under the limit in each level, the lane's against the lane's cells, and
# for the block: the top and four lanes.
set hold_figures [hold_cell_figures]
set top_hold_cells [dict get $hold_figures hold_cells]
set top_hold_area [dict get $hold_figures hold_area]
set top_cell_area [dict get $hold_figures cell_area]
set lane_report $::env(LANE_HOLD_REPORT)
set lane_line ""
if {[file exists $lane_report]} {
  set channel [open $lane_report]
  set lane_line [string trim [read $channel]]
  close $channel
}
if {![regexp {^hold cells ([0-9]+) area ([0-9.]+) um2 cell area ([0-9.]+) um2$} $lane_line -> lane_hold_cells lane_hold_area lane_cell_area]} {
  rule hold_area_lane 0 "no hold cell line in $lane_report"
  set lane_hold_cells 0
  set lane_hold_area 0.0
  set lane_cell_area 0.0
} else {
  rule hold_area_lane [expr {100.0 * $lane_hold_area / $lane_cell_area < $hold_area_limit}] \
    [format "%d hold cells, %.0f um2, %.2f%% of %.0f um2 of the lane's cells (limit %.1f%%)" \
      $lane_hold_cells $lane_hold_area [expr {100.0 * $lane_hold_area / $lane_cell_area}] $lane_cell_area $hold_area_limit]
}
rule hold_area [expr {100.0 * $top_hold_area / $top_cell_area < $hold_area_limit}] \
  [format "%d hold cells, %.0f um2, %.2f%% of %.0f um2 of the top's cells (limit %.1f%%)" \
    $top_hold_cells $top_hold_area [expr {100.0 * $top_hold_area / $top_cell_area}] $top_cell_area $hold_area_limit]
set block_hold_area [expr {$top_hold_area + 4 * $lane_hold_area}]
set block_cell_area [expr {$top_cell_area + 4 * $lane_cell_area}]
rule hold_area_block [expr {$lane_cell_area > 0 && 100.0 * $block_hold_area / $block_cell_area < $hold_area_limit}] \
  [format "%d hold cells, %.0f um2, %.2f%% of %.0f um2 of the block's cells, the top and four lanes (limit %.1f%%)" \
    [expr {$top_hold_cells + 4 * $lane_hold_cells}] $block_hold_area [expr {100.0 * $block_hold_area / $block_cell_area}] \
    $block_cell_area $hold_area_limit]

# REPORT
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "database $database, slow corner"
foreach line [concat $tap_lines $leaf_lines] {
  puts $channel $line
}
foreach line $lines {
  puts $channel $line
}
close $channel

if {$failures} {
  puts "CLOCK CHECK FAILED: $failures rules"
  exit 1
}
puts "CLOCK CHECK PASSED"
