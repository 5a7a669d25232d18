set previous_stage groute
set corners {ss_100C_1v60 ff_n40C_1v95}
set ::clock_tree_built 1
source flow/trf_top/setup.tcl
source flow/trf_top/htree.tcl
source flow/trf_top/routing.tcl

# GLOBAL ROUTE
# The routes are made again from the saved database with the same layers
# and adjustments. Without -allow_congestion the router stops on any
# overflow, so no detailed route starts on a congested global route.
set_routing_layers -signal met1-met4 -clock met1-met4
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0.0
}
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/route.congestion.rpt

# Nor does it start while setup misses by more than 5% of the period at the
# slow corner on the global routes. The estimate runs 0.3 to 0.4 ns below
# the extraction of the same routes (+0.265 against +0.627 ns in run
# top-close-6), and the ECO stage repairs setup on the extraction.
estimate_parasitics -global_routing
report_top_timing route_start
set worst [expr {1e9 * [sta::worst_slack_scene [sta::find_scene ss_100C_1v60] max]}]
if {$worst < -0.416} {
  error [format "route: setup misses by %.3f ns at the slow corner; no detailed route" $worst]
}

# TRUNK GUIDES
# The trunk, the arms and the branches run on met4 and met5: met4 up the
# west channel and through the tile gaps, met5 along the spine in the band
# that the power grid leaves free. The clock layer rule of a second global
# route reaches only the nets that drive no sink, so the guides of those nets
# are taken from it and every other net keeps the guides of the first.
proc read_guide_file {file} {
  set channel [open $file]
  set guides [dict create]
  set net {}
  set lines {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "("} {
      continue
    } elseif {$line eq ")"} {
      dict set guides $net $lines
      set net {}
      set lines {}
    } elseif {$net eq {}} {
      set net $line
    } else {
      lappend lines $line
    }
  }
  close $channel
  return $guides
}

write_guides $build_dir/route.signal.guide
set_routing_layers -signal met1-met4 -clock met4-met5
global_route -allow_congestion
write_guides $build_dir/route.trunk.guide
set signal_guides [read_guide_file $build_dir/route.signal.guide]
set trunk_guides [read_guide_file $build_dir/route.trunk.guide]
set channel [open $build_dir/route.guide w]
set taken 0
dict for {net lines} $signal_guides {
  foreach pattern $trunk_nets {
    if {[string match $pattern $net]} {
      set lines [dict get $trunk_guides $net]
      incr taken
      break
    }
  }
  puts $channel $net
  puts $channel "("
  foreach line $lines {
    puts $channel $line
  }
  puts $channel ")"
}
close $channel
puts "trunk guides: $taken nets on met4 and met5"
read_guides $build_dir/route.guide

# Each met5 guide is opened by one routing cell above and below: the free
# met5 tracks along the spine can lie in the next row of cells, and an arm
# whose guide missed them was routed on met1 to met4 200 um away.
set guide_boxes {}
foreach net [[ord::get_db_block] getNets] {
  if {[trunk_net $net]} {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq "met5"} {
        set box [$guide getBox]
        set cell_height [expr {min([$box dx], [$box dy])}]
        lappend guide_boxes [list [$box xMin] [expr {[$box yMin] - $cell_height}] \
          [$box xMax] [expr {[$box yMax] + $cell_height}]]
      }
    }
  }
}
set blockages [block_met5 $guide_boxes]
puts "met5: [llength $guide_boxes] trunk guides, [llength $blockages] blockages"

# DETAILED ROUTE
detailed_route -bottom_routing_layer met1 -top_routing_layer met5 \
  -output_drc $build_dir/reports/route.drc.rpt -verbose 1
unblock $blockages
close_routes route

report_stage route
save_stage route

# EXTRACTION
# For the ECO stage's repair, after the database is saved, since extraction
# drops the router's patches.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner extreme} {ss_100C_1v60 max ff_n40C_1v95 min} {
  extract_parasitics -ext_model_file $rules.$extreme.calibre
  write_spef $build_dir/route.$corner.spef
}
