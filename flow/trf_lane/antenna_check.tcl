# OpenROAD's antenna check on a routed DEF of the lane, with the technology
# and cell LEFs of the platform, whose antenna rules sign-off reads. Its
# report names each pin of a net over a ratio.
set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $platform/sky130_fd_sc_hd.tlef
read_lef $platform/sky130_fd_sc_hd_merged.lef
read_def $::env(ANTENNA_DEF)
set count [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "antenna check: $count nets"
