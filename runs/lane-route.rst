Lane to GDS
===========

The lane was taken from its placement to a routed, filled and streamed
layout by the stages below, each saving its database and DEF in
build/trf_lane, on the synthesized netlist of 30,157 cells, the committed
``func`` constraints and 4 threads. The flow scripts were not yet committed
(working tree on b8237a6). The whole chain from the netlist to the GDS and
the lane's views takes under a minute of wall time.

::

  make gds-lane views-lane        # scan, clock, groute, route, final, GDS, views
  make scan-lane xcheck-gates-lane
  signoff run signoff/trf_lane.toml --only slack,electrical --out build/signoff-lane-timing -j 4
  signoff run signoff/trf_lane.toml --out build/signoff-lane-full -j 4

=========== ==============================================================
Stage       Work
=========== ==============================================================
scan        port buffers, two chains stitched by location, repair, legalize
clock       tree, SDC read again, setup repair, hold repair at ff_n40C_1v95
groute      global route on met1 to met4, repair on its wires, antennas
route       detailed route, antenna check
final       fill, database and DEF, extraction at both corners
GDS         streamed with the kit's cell layouts, pins copied to datatype 20
views       abstract, netlist, Liberty at three corners, one session each
=========== ==============================================================

Scan
----

Two chains of 2,170 and 2,169 flops run from ``scan_in[k]`` to
``scan_out[k]``, each ending on a flop with a reset (``sdfrtp``) so that
reset clears the scan outputs. The lane holds no synchronizer. A buffer sits
at each scan port, and ``scan_en`` reaches all 4,342 scan enables (flops and
clock gates) through 236 buffers and inverters with even inversion. The
stage checks both and stops otherwise. Each check was seen to fail once, on a
copy of the database with one hop rewired and with one enable pin cut.

::

  stitch_scan_chains: chain 0 from scan_in[0] to scan_out[0], 2170 cells, last u_fetch.hit_last$_DFF_PN0_ (sky130_fd_sc_hd__sdfrtp_2), 25427 um by Manhattan distance
  stitch_scan_chains: chain 1 from scan_in[1] to scan_out[1], 2169 cells, last u_result_skid.skid_valid$_DFFE_PN0P_ (sky130_fd_sc_hd__sdfrtp_1), 29218 um by Manhattan distance
  check_scan_enable: scan_en reaches 4342 SCE pins through 236 buffers and inverters, 0 inverted, 0 missed

On the routed DEF the shift check flushed both chains with no wrong bit
(4,339 registers, 10,680 shift cycles), and the four-state reset check
passed on the gates (921 cycles, no unknown control output).

Clock tree
----------

The tree has 290 buffers in 5 levels. The tree builder reports 2.31 to
2.34 ns of insertion and 28.5 ps of skew at the slow corner. The extracted
layout gives 2.19 to 2.51 ns at the slow corner and 0.80 to 0.92 ns at the
fast one, both with the 5% derates in the spread. The earlier figure of
1.7 ns came from wire estimates on met4 alone and was never reached on
routed wires. The top must balance its sinks to about 2.3 ns at the slow
corner.

Cause and fix
-------------

The first routed lane met timing on the global route's estimates (+0.228
ns) and missed it at sign-off by 1.895 ns. Stages had estimated every
signal wire as met2 and every clock wire as met4, which gave half the
capacitance that extraction found on the same routes (a 338 um net, 25 fF
estimated against 60 fF extracted), so repair never saw the slow paths. We
now estimate with the platform's layer values, repair setup with 0.1 ns in
hand, and extract the final layout with the kit's Calibre rules (maximum at
the slow corner, minimum at the fast one) as sign-off does. The same run
failed electrical on 97 ports with logic right at the pin, now buffered, and
on slew and load at 29 pins, which the new estimates cured.

The second layout passed timing and electrical and failed drc on eight npc.2
markers, each where an ``and2_0`` abutted an ``o21ai_0`` or ``o21ai_1``.
Every legalization now keeps one site free on each side of ``and2_0`` (102
cells) as of the tie cell, and the third layout passed drc.

Global routing runs with capacity adjustments of 0.3, 0.3, 0.1 and 0.1 on
met1 to met4. On the first routed lane, 0.6, 0.45, 0.2 and 0.15 left 903
tracks over the adjusted capacity on 849 gcell edges. The new values leave
none, and detailed routing still closed in 7 iterations.

Results
-------

Slacks are in ns, setup at ss_100C_1v60 and hold at ff_n40C_1v95.

====================================== ============ ============ ============
Figure                                 First        Second       Final
====================================== ============ ============ ============
setup at global route (estimate)       +0.234       +0.269       +0.206
setup, flow's extraction               -1.626       +0.129       +0.060
setup at sign-off                      -1.895       +0.339       +0.227
setup TNS at sign-off                  -358.4       0            0
hold at sign-off                       +0.070       +0.113       +0.100
ports without a buffer                 97           0            0
slew and load misses at sign-off       29           0            0
npc.2 markers                          not run      8            0
cells                                  31,061       32,367       32,335
cell area (um2)                        287,946      301,025      298,674
====================================== ============ ============ ============

The flow's extraction of the first layout used the platform's nominal rules,
the later ones the Calibre maximum. Final figures from the last run:

================================ ====================================
Figure                           Value
================================ ====================================
outline                          1223.60 x 399.84 um (0.489 mm2)
cells (no taps or fill)          32,335, of them 4,339 scan flops
utilization of the core          63.2%
global route overflow            0 gcell edges
router violations                0, after 7 iterations
antenna violations               0 (8 diodes)
wire length                      1,051,700 um
power (sign-off workload)        28.5 mW
================================ ====================================

Sign-off
--------

The whole run of the final layout passed 27 checks, among them slack,
electrical, clocks, routing, antenna, drc, lvs, equiv, rtl, gatesim, power
and ir. The check ``record`` failed because runs/signoff.csv has no row for
the lane. That row is written by a run with ``--record`` once the layout is
committed, and the miss stands in signoff/pending until then. Density was not checked
by drc. The equivalence checks compared with ``scan_en`` at 0 and left the
scan outputs out, and the rtl check rests 462 of 13,206 compare points on
random cycles rather than a proof. The shift mode's crossings were not
searched.

Not done here: timing of the lane inside the top (its views at three
corners are written from this layout), and the top's lock-up latch after
each scan output, which the lane leaves to the top.
