set corner $::env(VIEW_CORNER)
set build_dir [expr {[info exists ::env(VIEW_BUILD_DIR)] ? $::env(VIEW_BUILD_DIR) : "build/trf_top"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set lane_view_dir [expr {[info exists ::env(LANE_VIEW_DIR)] ? $::env(LANE_VIEW_DIR) : "build/trf_lane/views"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref

# LIBRARIES AND LAYOUT
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $build_dir/views/${sram}_TT_1p8V_25C.lib
}
read_liberty $lane_view_dir/trf_lane.$corner.lib
read_db $build_dir/final.odb

# CONSTRAINTS
# The view's own SDC, without driving cells, so every port sees the slew and
# load at which its Liberty table is read.
set ::clock_tree_built 1
set view_sdc $view_dir/trf_top.$corner.sdc
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The final stage's extraction, which sign-off reads too, not the view's own.
read_spef $build_dir/final.$corner.spef

# PORT DELAYS
# Every port is timed from the edge at the clk port, with no reference pin,
# so a path's arrival is its delay from the port or from the clock.
set clock_port [get_ports clk]
set inputs {}
set outputs {}
foreach port [get_ports *] {
  if {$port eq $clock_port} continue
  switch [get_property $port direction] {
    input {lappend inputs $port}
    output {lappend outputs $port}
  }
}
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs

set clock_slew [get_property $clock_port slew_max]
set table_channel [open $::env(PORT_TIMING) w]
puts $table_channel "corner\t$corner"
puts $table_channel "clock\t[get_full_name $clock_port]\t$clock_slew"
puts $table_channel "sdc\t$view_sdc"
set ns 1e-9

# INPUTS
# Setup is the data delay less the capture clock's latency plus the check's
# own margin, and hold the latency less the data delay plus the margin.
# Recovery and removal count as setup and hold. Paths with no capture clock,
# such as a maximum delay into logic, have no Liberty arc.
foreach port $inputs {
  set name [get_full_name $port]
  foreach {kind delay} {setup max hold min} {
    set timed 0
    foreach edge {rise fall} {
      set worst ""
      foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end check_role] ni {setup hold recovery removal}} continue
        if {[$end target_clk] eq "NULL"} continue
        set latency [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
        if {$kind eq "setup"} {
          set value [expr {([$end data_arrival_time] - $latency + [$end margin]) / $ns}]
        } else {
          set value [expr {($latency - [$end data_arrival_time] + [$end margin]) / $ns}]
        }
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
      if {$worst ne ""} {
        set timed 1
        puts $table_channel [format "%s\t%s\t%s\t%.6f\t%.6f" $kind $name $edge $worst [get_property $port slew_${delay}_$edge]]
      }
    }
    if {!$timed} {
      puts $table_channel "$kind\t$name\tuntimed"
    }
  }
}

# OUTPUTS
# Clock-to-output is the arrival at the port, the latest for the late view
# and the earliest for the early one, at the port's own load. A path from an
# input port is listed apart, since the check compares no such arc.
foreach port $outputs {
  set name [get_full_name $port]
  set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  foreach {kind delay} {clock_to_output max clock_to_output_early min} {
    set timed 0
    foreach edge {rise fall} {
      set worst ""
      foreach end [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 10] {
        if {[$end source_clk] eq "NULL"} continue
        set start [get_property $end startpoint]
        if {[get_property $start is_port]} {
          puts $table_channel "through\t$name\t[get_full_name $start]"
          continue
        }
        set value [expr {[$end data_arrival_time] / $ns}]
        if {$worst eq "" || ($delay eq "max" ? $value > $worst : $value < $worst)} {
          set worst $value
        }
      }
      if {$worst ne ""} {
        set timed 1
        puts $table_channel [format "%s\t%s\t%s\t%.6f\t%.6f" $kind $name $edge $worst [expr {$load * 1e12}]]
      }
    }
    if {!$timed} {
      puts $table_channel "$kind\t$name\tuntimed"
    }
  }
}
puts $table_channel "end"
close $table_channel
puts "port timing: $corner, [llength $inputs] inputs, [llength $outputs] outputs"
