set previous_stage ""
source flow/trf_top/setup.tcl
source flow/lib/macros.tcl
source flow/lib/outline.tcl
source flow/lib/pins.tcl

# SCAN CELLS
swap_scan_flops scan_en

# SIZES
set hit_master sky130_sram_2kbyte_1rw1r_32x512_8
set weight_master sky130_sram_1kbyte_1rw1r_32x256_8
lassign [macro_size trf_lane] lane_width lane_height
lassign [macro_size $hit_master] hit_width hit_height
lassign [macro_size $weight_master] weight_width weight_height

# POSITIONS
# Columns, bands and the outline follow from the lane's and the SRAMs'
# sizes by the rules of the outline script.
set plan [top_plan $lane_width $lane_height $hit_width $hit_height $weight_width $weight_height]
dict with plan {}

# OUTLINE
set die_width [format %.2f $die_width]
set die_height [format %.2f $die_height]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [format %.2f $core_right] [format %.2f $core_top]]
make_tracks
set_routing_layers -signal met1-met4 -clock met1-met4
puts [format "top outline %.2f x %.2f um" $die_width $die_height]

# TILES
# Lane k sits over its banks, whose read ports face the lane and whose
# read-write ports face the spine. Tile 0 is drawn in R0 at the north-west
# corner; the east tiles are mirrored about y and the south tiles about x.
foreach {tile orientation lane_x lane_y hit_x hit_y weight_x weight_y} [list \
  0 R0   $west_x $north_lane_y $hit_west_x $north_hit_y $west_x        $north_weight_y \
  1 MY   $east_x $north_lane_y $hit_east_x $north_hit_y $weight_east_x $north_weight_y \
  2 MX   $west_x $core_bottom  $hit_west_x $south_hit_y $west_x        $south_weight_y \
  3 R180 $east_x $core_bottom  $hit_east_x $south_hit_y $weight_east_x $south_weight_y] {
  place_fixed [find_macro trf_lane u_lane$tile] $lane_x $lane_y $orientation
  place_fixed [find_macro $hit_master u_hit_bank$tile] $hit_x $hit_y $orientation
  place_fixed [find_macro $weight_master u_wgt_bank$tile] $weight_x $weight_y $orientation
}

# The geometry banks flank the centre, under the hit banks' columns.
place_fixed [find_macro $hit_master u_geo_bank0] $hit_west_x $geometry_y R0
place_fixed [find_macro $hit_master u_geo_bank1] $hit_east_x $geometry_y MY

# KEEP-OUTS
# The clock trunk's vertical leg and its buffers own the west channel, and
# the root owns the centre between the geometry banks. Soft blockages keep
# the global placer out of them. Hard ones would make the taps in their rows
# illegal, so each legalization adds them only while it runs.
set block [ord::get_db_block]
set units [$block getDefUnits]
proc dbu {value} {
  global units
  return [expr {round($value * $units)}]
}
proc soft_blockage {x1 y1 x2 y2} {
  global block
  [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]] setSoft
}
set centre_left [expr {$hit_west_x + $hit_width}]
soft_blockage $core_left $core_bottom $west_x $core_top
soft_blockage $centre_left $geometry_y $east_x $geometry_top

# The placer fills the gaps between SRAMs, whose mouths then congest. Soft
# blockages keep it out and leave the gaps to buffers and clock branches.
foreach y [list $south_hit_y $north_hit_y] {
  soft_blockage $centre_left $y $east_x [expr {$y + $hit_height}]
  soft_blockage [expr {$west_x + $weight_width}] $y $hit_west_x [expr {$y + $hit_height}]
  soft_blockage [expr {$hit_east_x + $hit_width}] $y $weight_east_x [expr {$y + $hit_height}]
}
foreach x [list $hit_west_x $hit_east_x] {
  soft_blockage $x $south_hit_top [expr {$x + $hit_width}] $geometry_y
  soft_blockage $x $geometry_top [expr {$x + $hit_width}] $north_hit_y
}

# The gaps between the two north lanes and between the two south lanes end
# at the die's edge, so logic there could leave only along the channel by
# the banks, which then congests. They stay empty.
soft_blockage [expr {$west_x + $lane_width}] $core_bottom $east_x $south_lane_top
soft_blockage [expr {$west_x + $lane_width}] $north_lane_y $east_x $core_top

# TAPS
# Rows are cut 5 um around every macro, which keeps cells off the SRAM and
# lane pins.
tapcell -distance 13 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 5 -halo_width_y 5

# PINS
# The track finder's stream enters on the west edge and the output leaves on
# the east edge, on met3 tracks two apart, each group centred on the centre
# band, its handshake first from the south. Clock, reset and scan enter on
# the south edge in the west channel, where the trunk starts: the clock on
# met4 at the channel's middle, the others on met2 tracks two apart east
# of it.
set band_y [expr {($geometry_y + $geometry_top) / 2}]
pin_row_centred [concat cand_valid cand_ready cand_last [bus_bits cand_data 64]] left met3 $band_y 2
pin_row_centred [concat fit_valid fit_ready [bus_bits fit_data 128]] right met3 $band_y 2
set clock_x [pin_at clk bottom met4 [expr {$core_left + $clock_channel / 2}]]
pin_row [concat [bus_bits scan_out 8] test_mode [bus_bits scan_in 8] scan_en rst_n] bottom met2 [expr {$clock_x + 0.23}] 2
check_placed_pins

report_stage floorplan
save_stage floorplan
