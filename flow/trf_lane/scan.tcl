set previous_stage place
source flow/trf_lane/setup.tcl
source flow/lib/stitch.tcl

# PORT BUFFERS
# Every port that switches meets a buffer at its pin, not the logic behind
# it. The clock is left to the tree, and the scan ports get theirs with the
# chains.
buffer_ports

# CHAINS
# Two chains of equal length, each ending on a flop with a reset, so that the
# lane's scan outputs are cleared by reset like its other outputs. The lane
# has no synchronizer to keep off the ends, and the top puts a lock-up latch
# after each scan output, so none is needed here.
set scan_in {scan_in[0] scan_in[1]}
set scan_out {scan_out[0] scan_out[1]}
set chains [stitch_scan_chains -chains 2 -scan_in $scan_in -scan_out $scan_out \
  -last_master sky130_fd_sc_hd__sdfrtp_*]

# REPAIR
# The new hops and the port buffers are repaired and legalized; the enable
# keeps the buffer tree that placement gave it.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

check_scan_chains $chains $scan_in $scan_out
check_scan_enable scan_en

estimate_parasitics -placement
report_stage scan
save_stage scan
