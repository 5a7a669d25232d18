proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "clock power: ERROR $message"
  exit 1
}

# INPUTS
set level [setting CLOCK_POWER_LEVEL trf_lane]
set database [setting CLOCK_POWER_DB build/$level/clock.odb]
set sdc [setting CLOCK_POWER_SDC constraints/$level.func.sdc]
set spef [setting CLOCK_POWER_SPEF ""]
set duty_table [setting CLOCK_POWER_DUTY tests/power/duty_limits.tsv]
set report [setting CLOCK_POWER_REPORT ""]
# The duty table names the lane's gates as they sit in the block's first lane.
set scope [setting CLOCK_POWER_SCOPE [expr {$level eq "trf_lane" ? "u_lane0" : ""}]]
if {$report eq ""} {
  stop "no report file given (CLOCK_POWER_REPORT)"
}
foreach {what path} [list database $database constraints $sdc "duty table" $duty_table] {
  if {![file exists $path]} {
    stop "no $what $path"
  }
}

# VIEWS
# The typical corner, at which sign-off reports the workload's power. The top
# links the SRAMs' and the lane's views.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set corner tt_025C_1v80
set libraries [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
if {$level eq "trf_top"} {
  set top_views [setting CLOCK_POWER_TOP_VIEWS build/trf_top/views]
  set lane_views [setting CLOCK_POWER_LANE_VIEWS build/trf_lane/views]
  foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    lappend libraries $top_views/${sram}_TT_1p8V_25C.lib
  }
  lappend libraries $lane_views/trf_lane.$corner.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    stop "no Liberty view $library"
  }
  read_liberty $library
}

# DESIGN
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  stop "$database holds [$block getName], not $level"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {$spef ne ""} {
  if {![file exists $spef]} {
    stop "no SPEF $spef"
  }
  read_spef $spef
  set wires "SPEF $spef"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

# GATE DUTY
# The table holds ceilings, each the measured duty x scale + offset rounded up
# to five places, so the measured duty is taken back from the ceiling by the
# formula of the table's own header. Rounding leaves it at most 1e-5 high.
set channel [open $duty_table]
set duty_text [read $channel]
close $channel
if {![regexp {Ceiling: measured duty x ([0-9.]+) \+ ([0-9.]+)} $duty_text -> duty_scale duty_offset]} {
  stop "$duty_table does not state how its ceilings were made"
}
set duty [dict create]
foreach line [split $duty_text "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    stop "unparsed line in $duty_table: $line"
  }
  lassign $line name ceiling
  dict set duty $name [expr {max(0.0, ($ceiling - $duty_offset) / $duty_scale)}]
}

# Duty of a gate instance: copies of a gate (u_cell_clone1 and so on) share
# the enable of the gate cell they were copied from.
proc gate_duty {name} {
  global duty scope
  if {![regexp {^(.*)\.u_cell(_clone[0-9]+)?$} $name -> gate]} {
    stop "gate $name is not a clock gate cell of the RTL"
  }
  set key [expr {$scope eq "" ? $gate : "$scope.$gate"}]
  if {![dict exists $duty $key]} {
    stop "no duty for gate $name ($key) in the duty table"
  }
  return [dict get $duty $key]
}

# TREE
# From the port clk through buffers, inverters, delay cells and gates, with
# the parts named as the project's power breakdown names them: by the tree
# scripts' cell names first, then the tree builder's cells below a gate or
# leaf driver and those ahead of every gate.
set parts {
  trunk {^clk_(trunk_|trunk_leg_|trunk_spine_|root$|arm_|branch_|tap[0-3]$|pin$|(lane|west|east)_dist_root$)}
  {balancing delay} {_(delay|trim)_[0-9]+$}
  distribution {_(dist_|stub_|feed_)|_spread(_[0-9]+)?$|_local$}
  {leaf drivers} {^clk_\w+_(leaf|head)$}
}
set ahead "tree builder's buffers ahead of the gates"
set order [list trunk distribution {balancing delay} gates {leaf drivers} $ahead subtrees]

set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  stop "no clock net on port clk"
}
set tree [dict create]
set gates [dict create]
set queue [list [list [$port getNet] 0 "" ""]]
set seen [dict create]
while {[llength $queue] > 0} {
  lassign [lindex $queue end] net below gate branch
  set queue [lrange $queue 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    # The database escapes brackets inside a flattened name; the timer and the
    # netlist do not.
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match *lclkp* $master] && $pin eq "CLK"} {
      set output [$inst findITerm GCLK]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        stop "gate $name drives no clock net"
      }
      dict set tree $name [list gates $pin $gate $name]
      dict set gates $name [gate_duty $name]
      lappend queue [list [$output getNet] 1 $name $name]
    } elseif {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf|dlygate|dlymetal)} $master] && $pin eq "A"} {
      set part ""
      foreach {candidate pattern} $parts {
        if {[regexp $pattern $name]} {
          set part $candidate
          break
        }
      }
      if {$part eq ""} {
        set part [expr {$below ? "subtrees" : $ahead}]
      }
      if {$part eq "leaf drivers"} {
        set branch $name
      }
      dict set tree $name [list $part $pin $gate $branch]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$below || $part eq "leaf drivers"}] $gate $branch]
        }
      }
    }
  }
}
if {[dict size $tree] == 0} {
  stop "no clock tree cell below port clk"
}

# ACTIVITY
# A gated clock pulses in the cycles in which its gate's enable is high, so
# its clock output is given two transitions per enabled cycle and is high for
# half of each. The rest of the tree keeps the clock's own rate. The enable
# itself is taken as high in each cycle independently of the cycle before,
# since the table holds no toggle counts; the timer's own guess from the
# logic ahead of it is far from the measured duty.
dict for {name gate_share} $gates {
  set_power_activity -pins [sta::find_pin $name/GATE] -activity [expr {2.0 * $gate_share * (1.0 - $gate_share)}] -duty $gate_share
  set_power_activity -pins [sta::find_pin $name/GCLK] -activity [expr {2.0 * $gate_share}] -duty [expr {0.5 * $gate_share}]
}

# The activity that the timer derives for each cell's clock input must be the
# clock's, or that of the gate above it; a gate that did not pass its enable's
# activity down would show here as a full-rate subtree.
set period [get_property [get_clocks clk] period]
set full_rate [expr {2.0 / ($period * 1e-9)}]
set checked 0
dict for {name entry} $tree {
  lassign $entry part pin gate branch
  set expected [expr {$gate eq "" ? $full_rate : $full_rate * [dict get $gates $gate]}]
  set found [lindex [get_property [sta::find_pin $name/$pin] activity] 0]
  if {abs($found - $expected) > 1e-3 * $full_rate} {
    stop [format "%s/%s toggles %.4g times a second, expected %.4g (%s)" $name $pin $found $expected \
      [expr {$gate eq "" ? "free clock" : "below $gate"}]]
  }
  incr checked
}

# POWER
set scene [sta::cmd_scene]
foreach part $order {
  dict set cells $part 0
  dict set power $part 0.0
}
set branches [dict create]
dict for {name entry} $tree {
  lassign $entry part pin gate branch
  set figures [sta::instance_power [sta::find_instance $name] $scene]
  if {[llength $figures] != 4} {
    stop "no power for $name"
  }
  dict incr cells $part
  dict set power $part [expr {[dict get $power $part] + [lindex $figures 3]}]
  if {$branch ne ""} {
    dict lappend branches $branch [lindex $figures 3]
  }
}

# REPORT
set lines [list \
  "clock power: ESTIMATE, not a sign-off figure: $level from $database at $corner, wires from $wires" \
  "clock power: gated clocks at their gate's workload duty from $duty_table, scope '$scope'; [dict size $gates] gates, activity checked on $checked clock pins" \
  "clock power: part cells mW"]
set total 0.0
foreach part $order {
  lappend lines [format "clock power: %s %d %.3f" $part [dict get $cells $part] [expr {1e3 * [dict get $power $part]}]]
  set total [expr {$total + [dict get $power $part]}]
}
lappend lines [format "clock power: tree %d %.3f" [dict size $tree] [expr {1e3 * $total}]]
# Each gate's and leaf driver's share, itself and every cell below it,
# largest first.
set shares [lmap {branch figures} $branches {list $branch [llength $figures] [tcl::mathop::+ {*}$figures]}]
foreach share [lsort -real -decreasing -index 2 $shares] {
  lassign $share branch count branch_power
  set rate [expr {[dict exists $gates $branch] ? [format %.4f [dict get $gates $branch]] : "1"}]
  lappend lines [format "clock power: branch %s duty %s cells %d %.3f" $branch $rate $count [expr {1e3 * $branch_power}]]
}
set channel [open $report w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
