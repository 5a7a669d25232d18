set previous_stage place
source flow/trf_lane/setup.tcl
source flow/lib/stitch.tcl

# PORT BUFFERS
# Every port that switches meets a buffer at its pin, not the logic behind
# it. The clock is left to the tree, and the scan ports get theirs with the
# chains. Outputs get a buf_4, the driver that the port budgets assume: the
# top's wires from the result pins run through the SRAM gap, and a buf_1 at
# the pin left 0.6 ns of slew on them.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# The tree's repair places cells again and moved port buffers up to 190 um
# from their pins, and sized outputs down to clkbuf_1, which left 0.6 ns of
# slew on the top's wires. Port buffers keep their cells, and their places
# once legalized below.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^(input|output)[0-9]+$} [[$iterm getInst] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "scan: [llength [lsort -unique $port_buffers]] port buffers kept"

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
foreach name [lsort -unique $port_buffers] {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

check_scan_chains $chains $scan_in $scan_out
check_scan_enable scan_en

estimate_parasitics -placement
report_stage scan
save_stage scan
