# Every cell with both scan pins, less instances whose names match -exclude.
proc scan_cells {args} {
  set exclude {}
  if {[llength $args] == 2 && [lindex $args 0] eq "-exclude"} {
    set exclude [lindex $args 1]
  } elseif {[llength $args] != 0} {
    error "scan_cells: usage scan_cells ?-exclude PATTERNS?"
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
      continue
    }
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend cells $inst
    }
  }
  return $cells
}

# Scan chains by location, for a level whose flops are already scan twins.
# Run after global placement, then repair and legalize: the port buffers that
# it adds are placed but not yet legal.
#
#   stitch_scan_chains -chains N -scan_in ENDS -scan_out ENDS
#       ?-cells INSTS? ?-last_master PATTERN? ?-never_last PATTERNS?
#       ?-band UM? ?-direction columns|rows? ?-port_buffer MASTER?
#       ?-data_pin SCD? ?-output_pin Q?
#
# ENDS lists one end a chain, as a port (scan_in[0]) or an instance pin
# (u_lockup/Q), so that a chain can start or end at a cell of the caller's.
# Each port gets a buffer of -port_buffer (default sky130_fd_sc_hd__buf_2) at
# its pin: an input port's feeds the first flop, an output port's is fed by
# the last, and what drove that output before is removed with its dead ties
# and buffers.
# -cells defaults to scan_cells; pass them yourself to keep clock domains or
# edges apart. -last_master ends each chain on a flop of that master
# (sky130_fd_sc_hd__sdfrtp_* gives a scan output that reset clears), and
# -never_last keeps instances whose names match, such as a synchronizer's
# first stage, off the end. Lengths differ by one at most. Returns the chains, each a list of instance names
# from scan input to scan output.
proc stitch_scan_chains {args} {
  array set option {
    -chains 1 -scan_in {} -scan_out {} -cells {} -last_master {} -never_last {}
    -band 0 -direction {} -port_buffer sky130_fd_sc_hd__buf_2 -data_pin SCD -output_pin Q -group {}
  }
  foreach {name value} $args {
    if {![info exists option($name)]} {
      error "stitch_scan_chains: unknown option $name"
    }
    set option($name) $value
  }
  set count $option(-chains)
  if {[llength $option(-scan_in)] != $count || [llength $option(-scan_out)] != $count} {
    error "stitch_scan_chains: give $count -scan_in and $count -scan_out ends"
  }
  set cells $option(-cells)
  if {$cells eq {}} {
    set cells [scan_cells]
  }
  if {[llength $cells] < 2 * $count} {
    error "stitch_scan_chains: [llength $cells] cells for $count chains"
  }

  # POSITIONS
  foreach inst $cells {
    set position($inst) [stitch_centre [$inst getBBox]]
  }

  # LAST CELLS
  # The tail of each chain is the allowed cell nearest to its scan output.
  set tails {}
  foreach end $option(-scan_out) {
    set target [stitch_end_position $end]
    set best {}
    set best_distance Inf
    foreach inst $cells {
      if {$inst in $tails || ![stitch_may_end $inst $option(-last_master) $option(-never_last)]} {
        continue
      }
      set distance [stitch_distance $position($inst) $target]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      error "stitch_scan_chains: no cell of $option(-last_master) left to end the chain at $end"
    }
    lappend tails $best
  }

  # SERPENTINE
  # Bands of width sqrt(3 A / n) minimize the walk through n cells spread
  # evenly over area A; they run across the longer side of the cells' extent.
  set rest {}
  foreach inst $cells {
    if {$inst ni $tails} {
      lappend rest $inst
    }
  }
  set xs {}
  set ys {}
  foreach inst $rest {
    lappend xs [lindex $position($inst) 0]
    lappend ys [lindex $position($inst) 1]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_min}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y_min}]
  set direction $option(-direction)
  if {$direction eq {}} {
    set direction [expr {$width >= $height ? "columns" : "rows"}]
  }
  set units [[ord::get_db_block] getDefUnits]
  set band [expr {$option(-band) * $units}]
  if {$band <= 0} {
    set band [expr {max(1.0, sqrt(3.0 * max($width, 1) * max($height, 1) / [llength $rest]))}]
  }
  set keyed {}
  foreach inst $rest {
    lassign $position($inst) x y
    if {$direction eq "columns"} {
      set index [expr {int(($x - $x_min) / $band)}]
      set along [expr {$index % 2 ? -$y : $y}]
    } else {
      set index [expr {int(($y - $y_min) / $band)}]
      set along [expr {$index % 2 ? -$x : $x}]
    }
    lappend keyed [list $index $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }

  # GROUPS
  # With -group, cells of one group follow each other, the groups in the
  # order of their members' mean place along the walk.
  if {$option(-group) ne {}} {
    set members [dict create]
    set rank 0
    foreach inst $order {
      set group($inst) [$option(-group) $inst]
      set place($inst) $rank
      dict lappend members $group($inst) $rank
      incr rank
    }
    dict for {name ranks} $members {
      set mean($name) [expr {[tcl::mathop::+ {*}$ranks] / double([llength $ranks])}]
    }
    set grouped [lsort -real -index 0 [lmap inst $order {list $mean($group($inst)) $place($inst) $inst}]]
    set order [lmap item $grouped {lindex $item 2}]
  }

  # SEGMENTS
  # Each chain takes one stretch of the walk, turned so that it starts near
  # its scan input and ends near its tail.
  set total [llength $cells]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set segment [lrange $order $start [expr {$start + $length - 2}]]
    incr start [expr {$length - 1}]
    set tail [lindex $tails $chain]
    set head_target [stitch_end_position [lindex $option(-scan_in) $chain]]
    set forward [expr {[stitch_distance $head_target $position([lindex $segment 0])]
      + [stitch_distance $position([lindex $segment end]) $position($tail)]}]
    set backward [expr {[stitch_distance $head_target $position([lindex $segment end])]
      + [stitch_distance $position([lindex $segment 0]) $position($tail)]}]
    if {$backward < $forward} {
      set segment [lreverse $segment]
    }
    lappend chains [concat $segment [list $tail]]
  }

  # CONNECTIONS
  set result {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set net [stitch_source_net [lindex $option(-scan_in) $chain] $option(-port_buffer)]
    set names {}
    set wire 0.0
    set previous [stitch_end_position [lindex $option(-scan_in) $chain]]
    foreach inst [lindex $chains $chain] {
      set data [$inst findITerm $option(-data_pin)]
      $data disconnect
      $data connect $net
      set net [stitch_output_net $inst $option(-output_pin)]
      lappend names [$inst getName]
      set wire [expr {$wire + [stitch_distance $previous $position($inst)]}]
      set previous $position($inst)
    }
    set end [lindex $option(-scan_out) $chain]
    stitch_sink $end $net $option(-port_buffer)
    set wire [expr {$wire + [stitch_distance $previous [stitch_end_position $end]]}]
    set last [lindex [lindex $chains $chain] end]
    puts [format "stitch_scan_chains: chain %d from %s to %s, %d cells, last %s (%s), %.0f um by Manhattan distance" \
      $chain [lindex $option(-scan_in) $chain] $end [llength $names] [$last getName] \
      [[$last getMaster] getName] [expr {$wire / $units}]]
    lappend result $names
  }
  return $result
}

proc stitch_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc stitch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc stitch_may_end {inst master_pattern never_last} {
  if {$master_pattern ne {} && ![string match $master_pattern [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pattern $never_last {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

# An end is a port or INSTANCE/PIN; the pin name follows the last slash.
proc stitch_end {end} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $end]
  if {$bterm ne "NULL"} {
    return [list port $bterm]
  }
  set slash [string last / $end]
  if {$slash > 0} {
    set inst [$block findInst [string range $end 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $end [expr {$slash + 1}] end]]
      if {$iterm ne "NULL"} {
        return [list pin $iterm]
      }
    }
  }
  error "stitch_scan_chains: no port or pin $end"
}

proc stitch_end_position {end} {
  lassign [stitch_end $end] kind term
  if {$kind eq "port"} {
    return [stitch_centre [$term getBBox]]
  }
  return [stitch_centre [[$term getInst] getBBox]]
}

# An input port reaches the chain through a buffer at its pin, or through the
# one buffer that it already drives; an instance pin feeds it directly.
proc stitch_source_net {end buffer_master} {
  set block [ord::get_db_block]
  lassign [stitch_end $end] kind term
  set net [$term getNet]
  if {$net eq "NULL"} {
    set name [expr {$kind eq "port" ? [$term getName] : "[[$term getInst] getName]_[[$term getMTerm] getName]"}]
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  if {$kind eq "pin"} {
    return $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {__(buf|clkbuf)_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set output [[[lindex $loads 0] getInst] getFirstOutput]
    if {[$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  set chain_net [odb::dbNet_create $block [stitch_free_net_name [$term getName]_buffered]]
  stitch_port_buffer $term $buffer_master $net $chain_net
  return $chain_net
}

proc stitch_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

# The chain's last net feeds an instance pin directly, and an output port
# through a new buffer at the port.
proc stitch_sink {end net buffer_master} {
  set block [ord::get_db_block]
  lassign [stitch_end $end] kind term
  if {$kind eq "pin"} {
    $term disconnect
    $term connect $net
    return
  }

  set port_net [$term getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$term getName]]
    $term connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old_driver [$iterm getInst]
      $iterm disconnect
      stitch_sweep $old_driver
    }
  }

  stitch_port_buffer $term $buffer_master $net $port_net
}

# A buffer from one net to another, placed at the port's pin and pulled into
# the core; legalization finds its site.
proc stitch_port_buffer {port buffer_master input_net output_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    error "stitch_scan_chains: no master $buffer_master"
  }
  set buffer [odb::dbInst_create $block $master [stitch_free_name [$port getName]_buffer]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$buffer findITerm [$mterm getName]] connect $input_net
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      [$buffer findITerm [$mterm getName]] connect $output_net
    }
  }
  lassign [stitch_centre [$port getBBox]] x y
  set core [$block getCoreArea]
  set x [expr {int(min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]))}]
  set y [expr {int(min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Removes a tie, buffer or inverter that drives nothing, and then any such
# cell that fed only it.
proc stitch_sweep {inst} {
  if {![regexp {__(conb|buf|inv|clkbuf)_} [[$inst getMaster] getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"
        && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return
    }
  }
  set feeders {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    } elseif {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend feeders [$driver getInst]
        }
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach feeder $feeders {
    stitch_sweep $feeder
  }
}

proc stitch_free_name {base} {
  set block [ord::get_db_block]
  set base [regsub -all {[^A-Za-z0-9_]} $base _]
  set name $base
  set suffix 0
  while {[$block findInst $name] ne "NULL"} {
    set name ${base}_[incr suffix]
  }
  return $name
}

proc stitch_free_net_name {base} {
  set block [ord::get_db_block]
  set base [regsub -all {[^A-Za-z0-9_]} $base _]
  set name $base
  set suffix 0
  while {[$block findNet $name] ne "NULL"} {
    set name ${base}_[incr suffix]
  }
  return $name
}

# Follows the enable from its port through buffers and inverters and fails
# unless every scan pin of every scan cell and clock gate is reached with
# even inversion.
proc check_scan_enable {port args} {
  set pin SCE
  if {[llength $args] == 2 && [lindex $args 0] eq "-pin"} {
    set pin [lindex $args 1]
  }
  set block [ord::get_db_block]
  set start [[$block findBTerm $port] getNet]
  set reached 0
  set inverted 0
  set buffers 0
  set queue [list [list $start 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq $pin} {
        set done($inst) 1
        if {$parity} {
          incr inverted
        } else {
          incr reached
        }
      } elseif {[regexp {__(buf|clkbuf|inv|clkinv)_} $master -> kind]} {
        incr buffers
        set next [[$inst getFirstOutput] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$parity ^ [string match *inv $kind]}]]
        }
      }
    }
  }
  set missing 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm $pin] ne "NULL" && ![info exists done($inst)]} {
      incr missing
    }
  }
  puts "check_scan_enable: $port reaches $reached $pin pins through $buffers buffers and inverters, $inverted inverted, $missing missed"
  if {$inverted > 0 || $missing > 0} {
    error "check_scan_enable: $inverted inverted and $missing unreached $pin pins"
  }
  return $reached
}

# Walks each chain from its scan input, through the buffers and inverters
# that repair may have put on a hop, and fails where a hop reaches another
# data pin than the next cell's, inverts, or misses the chain's end.
proc check_scan_chains {chains scan_in scan_out {data_pin SCD} {output_pin Q}} {
  set block [ord::get_db_block]
  set index 0
  foreach names $chains {
    lassign [stitch_end [lindex $scan_in $index]] kind term
    set net [$term getNet]
    foreach name $names {
      set loads [stitch_reached $net $data_pin]
      if {$loads ne [list [list $name 0]]} {
        error "check_scan_chains: chain $index net [$net getName] reaches {$loads}, not $name"
      }
      set net [[[$block findInst $name] findITerm $output_pin] getNet]
    }
    lassign [stitch_end [lindex $scan_out $index]] kind term
    if {$kind eq "pin"} {
      set target [list [[$term getInst] getName] 0]
      set reached [stitch_reached $net [[$term getMTerm] getName]]
    } else {
      set target [list [$term getName] 0]
      set reached [stitch_reached $net {}]
    }
    if {$target ni $reached} {
      error "check_scan_chains: chain $index does not reach [lindex $scan_out $index]"
    }
    puts "check_scan_chains: chain $index holds [llength $names] cells in order"
    incr index
  }
}

# Data pins named pin (or output ports, for an empty pin) that a net reaches
# through buffers and inverters, each with its inversion.
proc stitch_reached {net pin} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {$pin eq {}} {
      foreach bterm [$net getBTerms] {
        lappend found [list [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv)_} $master -> kind]} {
        set next [[$inst getFirstOutput] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$parity ^ [string match *inv $kind]}]]
        }
      } elseif {[[$iterm getMTerm] getName] eq $pin} {
        lappend found [list [$inst getName] $parity]
      }
    }
  }
  return $found
}
