# CLOCK SINKS
# Sinks of a clock net, traced through clock buffers, inverters, delay
# cells and clock gates, so that the registers and SRAM pins behind a gate
# count and the gate itself never does. Antenna diodes that the router put
# on a clock net are no sinks. Returns a dictionary: sinks (pin
# names), gates (instance names) and blocks (hardened partitions' pins).
proc trace_clock_sinks {net} {
  set sinks {}
  set gates {}
  set blocks {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        continue
      } elseif {[string match *__sdlclkp_* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend gates [$inst getName]
          lappend queue [[$inst findITerm GCLK] getNet]
        }
      } elseif {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master isBlock] && ![string match sky130_sram_* [$master getName]]} {
        lappend blocks $name
      } else {
        lappend sinks $name
      }
    }
  }
  return [dict create sinks $sinks gates $gates blocks $blocks]
}

# Clock pins of every register and latch, and of every SRAM, of the block.
proc expected_clock_sinks {} {
  set expected {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_sram_* $master]} {
      foreach pin {clk0 clk1} {
        lappend expected "[$inst getName]/$pin"
      }
    } elseif {[regexp {__(s?df\w*|s?edf\w*|dlx\w*|dlr\w*)_[0-9]+$} $master]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GATE GATE_N}} {
          lappend expected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  return $expected
}

# One line for the logs: reached against expected, and the gates crossed.
proc report_clock_sinks {net prefix} {
  set traced [trace_clock_sinks $net]
  set reached [lsort -unique [dict get $traced sinks]]
  set expected [lsort -unique [expected_clock_sinks]]
  set missing 0
  foreach name $expected {
    if {[lsearch -sorted $reached $name] < 0} {
      incr missing
    }
  }
  set extra [expr {[llength $reached] - ([llength $expected] - $missing)}]
  puts [format "%s: %d sinks reached through %d gates, %d registers and SRAM clock pins in the block, %d not reached, %d other pins" \
    $prefix [llength $reached] [llength [dict get $traced gates]] [llength $expected] $missing $extra]
  return [list [llength $reached] [llength $expected] $missing $extra [llength [dict get $traced gates]]]
}
