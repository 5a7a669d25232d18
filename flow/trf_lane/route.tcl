set previous_stage groute
set corners {ss_100C_1v60 ff_n40C_1v95}
set ::clock_tree_built 1
source flow/trf_lane/setup.tcl

# DETAILED ROUTE
# The global route and its guides are made again from the saved database,
# with the same layers and adjustments.
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $build_dir/reports/route.drc.rpt -verbose 1

# ANTENNAS AS OPENROAD SEES THEM
# The router's check passed a scan net that OpenROAD's check, which
# sign-off runs, read 2% over its ratio (3189 against 3130). OpenROAD's
# check runs on the routed DEF, each pin that it names gets a diode beside
# it, and the router connects the diodes, for up to three rounds.
proc openroad_antenna_pins {round} {
  global build_dir
  set def $build_dir/reports/route.antenna$round.def
  set report $build_dir/reports/route.openroad_antenna$round.rpt
  set log $build_dir/logs/route.antenna$round.log
  file delete -force $report
  write_def $def
  if {[catch {exec env ANTENNA_DEF=$def ANTENNA_REPORT=$report openroad -exit -no_init -no_splash \
      flow/trf_lane/antenna_check.tcl >& $log}]} {
    error "route: OpenROAD's antenna check failed, see $log"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {antenna check: ([0-9]+) nets} $text -> count] || ![file exists $report]} {
    error "route: no count or report from OpenROAD's antenna check, see $log"
  }
  set channel [open $report]
  set pins {}
  set pin {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (\S+)} $line]} {
      set pin {}
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne {} && [lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  close $channel
  if {[llength $pins] == 0 && $count > 0} {
    error "route: OpenROAD's antenna check found $count nets but no pin in $report"
  }
  return $pins
}

set block [ord::get_db_block]
set round 0
while {[llength [set pins [openroad_antenna_pins $round]]] > 0} {
  puts "route: OpenROAD antenna round $round, [llength $pins] pins: [lrange $pins 0 5]"
  if {$round == 3} {
    error "route: [llength $pins] pins still over an antenna ratio in OpenROAD's check after 3 rounds"
  }
  set index 0
  foreach pin_name $pins {
    set pin_name [string map {\\ {}} $pin_name]
    set slash [string last / $pin_name]
    set iterm [[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] antenna_route_${round}_$index]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect [$iterm getNet]
    incr index
  }
  detailed_placement
  check_placement
  global_connect
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $build_dir/reports/route.drc.rpt -verbose 1
  incr round
}
puts "route: OpenROAD's antenna check clean after $round rounds"

# CHECKS
check_antennas -report_file $build_dir/reports/route.antenna.rpt

estimate_parasitics -global_routing
report_lane_timing route
report_stage route
save_stage route

# EXTRACTION
# For the ECO stage's repair, after the database is saved, since extraction
# drops the router's patches. The kit's rules are taken as in the final
# stage, maximum at the slow corner and minimum at the fast one.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner extreme} {ss_100C_1v60 max ff_n40C_1v95 min} {
  extract_parasitics -ext_model_file $rules.$extreme.calibre
  write_spef $build_dir/route.$corner.spef
}
