set previous_stage ""
source flow/trf_lane/setup.tcl
source flow/lib/macros.tcl
source flow/lib/pins.tcl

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

# The rows were fixed at the freeze of release 1.3's RTL, where the scan
# netlist (263,573 um2) fills 60% of 133 rows of the 1214.40 um core before
# taps, clock tree and repair. Every position at the top follows the lane's
# outline, so the rows stay fixed and the start utilization is reported.
set rows 133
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
# Every signal pin is on the south edge, which faces the banks in every
# copy, on met2 tracks. A bank's read data bit stands over the SRAM pin that
# it reads, and its address and enable follow east of the data, two tracks
# apart. The clock is at the middle of the 60 um gap between the banks,
# where the top's tap is; the result port and scan outputs run west of it
# and the reset, the scan inputs and enable and the job port east of it,
# three tracks apart. At two tracks the top's buffers for these nets, which
# run through the gap, packed its mouth full and left no site for a diode.
set hit_bank_x [expr {$width - $hit_bank_width}]
foreach {bank master x address_bits} [list \
    wgt sky130_sram_1kbyte_1rw1r_32x256_8 0.0 8 \
    hit sky130_sram_2kbyte_1rw1r_32x512_8 $hit_bank_x 9] {
  for {set bit 0} {$bit < 32} {incr bit} {
    set last_data [pin_at "${bank}_rd_data\[$bit\]" bottom met2 \
      [expr {$x + [lindex [master_pin_centre $master "dout1\[$bit\]"] 0]}]]
  }
  pin_row [concat [bus_bits ${bank}_rd_addr $address_bits] ${bank}_rd_en] bottom met2 [expr {$last_data + 0.92}] 2
}
set clock_x [pin_at clk bottom met2 [expr {$weight_bank_width + $bank_gap / 2}]]
pin_row [concat [bus_bits res_data 32] res_valid res_last res_ready scan_out\[0\] scan_out\[1\]] \
  bottom met2 [expr {$clock_x - 1.38}] -3
pin_row [concat rst_n scan_en scan_in\[0\] scan_in\[1\] job_valid job_ready [bus_bits job_slot 4]] \
  bottom met2 [expr {$clock_x + 1.38}] 3
check_placed_pins

report_stage floorplan
save_stage floorplan
