# OpenROAD's antenna check on a routed DEF of the top, with the LEFs that
# the flow reads. Its report names each pin of a net over a ratio.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef build/trf_top/views/sky130_fd_sc_hd.lef
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_lef build/trf_top/views/$sram.lef
}
read_lef build/trf_lane/views/trf_lane.lef
read_def $::env(ANTENNA_DEF)
set count [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "antenna check: $count nets"
