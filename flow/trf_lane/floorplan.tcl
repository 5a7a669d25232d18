set previous_stage ""
source flow/trf_lane/setup.tcl
source flow/lib/macros.tcl

# SCAN CELLS
# Flops are swapped before the core is sized, so that utilization counts them.
swap_scan_flops scan_en

# OUTLINE
# A lane spans its weight bank, the 60 um gap that carries its clock tap and
# job and result wiring, and its hit bank. Its width is a whole number of met4
# tracks, so that a mirrored copy keeps its pins on the top's tracks.
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
set weight_bank_width [lindex [macro_size sky130_sram_1kbyte_1rw1r_32x256_8] 0]
set hit_bank_width [lindex [macro_size sky130_sram_2kbyte_1rw1r_32x512_8] 0]
set bank_gap 60.0
set width [format %.2f [expr {ceil(($weight_bank_width + $bank_gap + $hit_bank_width) / 0.92) * 0.92}]]

# The rows were fixed at RTL freeze, where the scan netlist filled 60% of
# the core before taps, clock tree and repair. They stay so, because every
# position at the top follows the lane's outline; the start utilization is
# reported against that 60%.
set rows 143
set row_height 2.72
set margin_x 4.60
set margin_y 5.44
set cell_area [dict get [area_figures] cell_area]
set core_width [expr {$width - 2 * $margin_x}]
set height [format %.2f [expr {$rows * $row_height + 2 * $margin_y}]]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
make_tracks
puts [format "lane outline %.2f x %.2f um, %d rows, scan cell area %.0f um2, start utilization %.1f%% (sized at 60%%)" \
  $width $height $rows $cell_area [expr {100.0 * $cell_area / ($core_width * $rows * $row_height)}]]

# LAYERS
set_routing_layers -signal met1-met4 -clock met1-met4

# TAPS
tapcell -distance 13 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# PINS
# Every signal pin is on the south edge, which faces the banks in every copy.
# The weight and hit read ports sit over their banks' read ports, and the
# clock, reset, job, result and scan pins over the gap between the banks,
# where the clock tap is. The pins stand where release 1.0 put them, which
# the top's positions and wiring follow.
place_pins_from_table flow/trf_lane/pins.tsv

report_stage floorplan
save_stage floorplan
