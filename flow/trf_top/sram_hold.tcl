set mode $::env(SRAM_HOLD_MODE)
set table $::env(SRAM_HOLD_TABLE)
set corner ff_n40C_1v95
set kit $::env(PDK_ROOT)/sky130A/libs.ref

# VIEWS
# The fast corner alone. The SRAMs have their typical view only, and the
# lanes their own fast view.
set libraries [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  lappend libraries $::env(SRAM_HOLD_VIEWS)/${sram}_TT_1p8V_25C.lib
}
lappend libraries $::env(SRAM_HOLD_LANE_VIEWS)/trf_lane.$corner.lib
foreach file [concat $libraries [list $::env(SRAM_HOLD_DB) $::env(SRAM_HOLD_SPEF) $::env(SRAM_HOLD_SDC)]] {
  if {![file exists $file]} {
    puts "FAIL sram hold $mode $corner: no file $file"
    exit 1
  }
}
foreach library $libraries {
  read_liberty $library
}

# DESIGN
read_db $::env(SRAM_HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(SRAM_HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
read_spef $::env(SRAM_HOLD_SPEF)
set block [ord::get_db_block]

# PARASITICS
# Drivers left without extracted parasitics, as the timer lists them. The
# SRAMs' unused outputs and the tie cells are among them; a driver of a
# timed SRAM input must not be.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  puts "FAIL sram hold $mode $corner: no parasitic annotation report"
  exit 1
}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> driver]} {
    dict set unannotated $driver 1
  }
}

# SRAM INPUTS
# Every input of both ports, by instance and pin group, with its width in
# bits. The RW port of every bank only writes, so web0 and wmask0 are tied
# off in the RTL and have no timed path.
set instances {
  u_geo_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8
  u_geo_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8
  u_hit_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8
  u_hit_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8
  u_hit_bank2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8
  u_hit_bank3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8
  u_wgt_bank0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8
  u_wgt_bank1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8
  u_wgt_bank2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8
  u_wgt_bank3.u_macro sky130_sram_1kbyte_1rw1r_32x256_8
}
set groups {
  sky130_sram_2kbyte_1rw1r_32x512_8 {addr0 9 din0 32 wmask0 4 csb0 1 web0 1 addr1 9 csb1 1}
  sky130_sram_1kbyte_1rw1r_32x256_8 {addr0 8 din0 32 wmask0 4 csb0 1 web0 1 addr1 8 csb1 1}
}

# HOLD AT EACH PIN
# The worst hold path to each pin for each edge of the data. The slack is
# taken again with the check raised to max(check, 0), so a negative library
# hold time earns no credit. A pin must be timed on both edges, or else be
# driven by a tie cell and timed on neither.
set rows {}
set failures {}
set worst_adjusted {}
foreach {name master} $instances {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    foreach {group width} [dict get $groups $master] {
      lappend rows [list $name $group $width 0 0 - - - absent -]
      lappend failures "$name/$group absent"
    }
    continue
  }
  foreach {group width} [dict get $groups $master] {
    set timed 0
    set tied 0
    set missing 0
    set unextracted 0
    set worst_slack {}
    set worst_check {}
    set group_adjusted {}
    set worst_from -
    for {set bit 0} {$bit < $width} {incr bit} {
      set pin_name [expr {$width == 1 ? $group : "$group\[$bit\]"}]
      if {[$inst findITerm $pin_name] eq "NULL"} {
        incr missing
        continue
      }
      set pin [get_pins $name/$pin_name]
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
      set ends {}
      set edges 0
      foreach edge {-rise_to -fall_to} {
        set found 0
        foreach end [find_timing_paths -path_delay min $edge $pin] {
          if {[$end is_check] && [$end check_role] eq "hold"} {
            lappend ends $end
            set found 1
          }
        }
        incr edges $found
      }
      if {$edges == 0 && [llength $driver] == 1
          && [string match sky130_fd_sc_hd__conb_* [get_property [get_cells -of_objects $driver] ref_name]]} {
        incr tied
        continue
      }
      if {$edges < 2} {
        incr missing
        continue
      }
      if {[llength $driver] != 1 || [dict exists $unannotated [get_full_name $driver]]} {
        incr unextracted
      }
      incr timed
      foreach end $ends {
        set slack [expr {1e9 * [$end slack]}]
        set check [expr {1e9 * [$end margin]}]
        set adjusted [expr {$slack - (max($check, 0.0) - $check)}]
        if {$worst_slack eq "" || $slack < $worst_slack} {
          set worst_slack $slack
          set worst_check $check
        }
        if {$group_adjusted eq "" || $adjusted < $group_adjusted} {
          set group_adjusted $adjusted
          set worst_from [get_full_name [$end startpoint]]
        }
        if {$worst_adjusted eq "" || $adjusted < [lindex $worst_adjusted 0]} {
          set worst_adjusted [list $adjusted $name/$pin_name]
        }
      }
    }

    if {$missing > 0} {
      set status untimed
      lappend failures "$name/$group $missing of $width pins neither timed nor tied"
    } elseif {$unextracted > 0} {
      set status nospef
      lappend failures "$name/$group $unextracted of $width pins driven without extracted parasitics"
    } elseif {$timed == 0} {
      set status tied
    } elseif {$group_adjusted < 0} {
      set status short
      lappend failures [format "%s/%s adjusted slack %.3f ns" $name $group $group_adjusted]
    } else {
      set status met
    }
    set figures {}
    foreach value [list $worst_check $worst_slack $group_adjusted] {
      if {$value eq ""} {
        lappend figures -
      } else {
        lappend figures [format %.3f $value]
      }
    }
    lappend rows [list $name $group $width $timed $tied {*}$figures $status $worst_from]
  }
}

# An SRAM outside the list would go unchecked.
foreach inst [$block getInsts] {
  if {[string match sky130_sram_* [[$inst getMaster] getName]] && ![dict exists $instances [$inst getName]]} {
    lappend failures "[$inst getName] is an SRAM outside the list"
  }
}

# TABLE
set channel [open $table w]
puts $channel "# sram hold, mode $mode, corner $corner, $::env(SRAM_HOLD_DB), $::env(SRAM_HOLD_SPEF), $::env(SRAM_HOLD_SDC)"
puts $channel "# check_ns is the library hold time of the worst path, adjusted_ns its slack with the check at max(check, 0)"
set header [format "%-6s %-20s %-6s %4s %5s %4s %8s %8s %11s %-7s %s" \
  mode instance group bits timed tied check_ns slack_ns adjusted_ns status worst_from]
puts $channel $header
puts $header
foreach row $rows {
  set line [format "%-6s %-20s %-6s %4d %5d %4d %8s %8s %11s %-7s %s" $mode {*}$row]
  puts $channel $line
  puts $line
}
close $channel

# WORST PATH
if {$worst_adjusted ne ""} {
  report_checks -path_delay min -to [get_pins [lindex $worst_adjusted 1]] -digits 3
}

foreach failure $failures {
  puts "sram hold $mode: $failure"
}
set summary [expr {$worst_adjusted eq "" ? "no timed pin" : [format "worst adjusted slack %.3f ns at %s" {*}$worst_adjusted]}]
if {[llength $failures] > 0 || $worst_adjusted eq ""} {
  puts "FAIL sram hold $mode $corner: [llength $failures] failures, $summary"
  exit 1
}
puts "PASS sram hold $mode $corner: [llength $rows] pin groups, $summary"
