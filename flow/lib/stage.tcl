proc save_stage {stage} {
  global build_dir
  file mkdir $build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Cell, macro and core areas in um2. Taps, fill and decap are physical only,
# so they are kept apart from the logic that utilization counts.
proc area_figures {} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set figures [dict create cells 0 cell_area 0.0 physical_area 0.0 macros 0 macro_area 0.0 flops 0 scan_flops 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      dict incr figures macros
      dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
      dict set figures physical_area [expr {[dict get $figures physical_area] + $area}]
    } else {
      dict incr figures cells
      dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
      if {[string match sky130_fd_sc_hd__*df* [$master getName]]} {
        dict incr figures flops
        if {[string match sky130_fd_sc_hd__s*df* [$master getName]]} {
          dict incr figures scan_flops
        }
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  dict set figures core_area $core_area
  dict set figures utilization [expr {100.0 * [dict get $figures cell_area] / ($core_area - [dict get $figures macro_area])}]
  return $figures
}

proc report_stage {stage} {
  global build_dir
  set report $build_dir/reports/$stage.rpt
  file mkdir [file dirname $report]
  close [open $report w]

  # SUMMARY
  set figures [area_figures]
  tee -variable wns -quiet {report_worst_slack -max -digits 3}
  tee -variable tns -quiet {report_tns -max -digits 3}
  set summary [format "%s: %d cells (%d flops, %d scan), cell area %.0f um2, %d macros, core %.0f um2, utilization %.1f%%, %s, %s" \
    $stage [dict get $figures cells] [dict get $figures flops] [dict get $figures scan_flops] \
    [dict get $figures cell_area] [dict get $figures macros] [dict get $figures core_area] \
    [dict get $figures utilization] [string trim $wns] [string trim $tns]]
  puts $summary
  set channel [open $report a]
  puts $channel $summary
  close $channel

  # DETAIL
  tee -file $report -append -quiet {report_design_area}
  tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
  tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3}
  tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 2 -digits 3}
}

# HOLD CELLS
# The flow renames the cells of its hold repair hold_N, the repair names
# those that it adds inside other steps holdN, and the ECO stages' delay
# cells ahead of single pins are input_hold_R_N. Their count and area, and
# the area of every logic cell, taps, fill, decap and macros left out.
proc hold_cell_figures {} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set figures [dict create hold_cells 0 hold_area 0.0 cell_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
        || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    if {[regexp {^(hold_?[0-9]+|input_hold_[0-9]+_[0-9]+)$} [$inst getName]]} {
      dict incr figures hold_cells
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
  }
  return $figures
}
