Top to GDS
==========

The top was taken from its placement through scan stitching, the clock
tree, hold repair and global routing. It is not yet detail routed: the
global route keeps an overflow at the channels by the SRAMs' read-write
ports, and the route stage refuses to start on it. The runs were made on 4
threads, with the flow scripts not yet committed (working tree on
eb936cd), the committed constraints and the routed lane's views. The chain
from the netlist to the global route takes about 50 s.

::

  make groute-top                 # floorplan, power, place, stitch, clock, hold, groute
  make scan-top xcheck-gates-top  # on the global-routed DEF
  make route-top                  # stops: GRT-0116

=========== =============================================================================
Stage       Work
=========== =============================================================================
stitch      lock-up latches, eight chains stitched by location, repair, legalize
clock       scripted tree, leaf subtrees, delay chains, SDC read again, setup repair
hold        hold repair at both corners in shift mode
groute      hold repair in func mode, global route on met1 to met4, repair on its wires, antennas
route       global route again, stops on overflow or a setup miss over 0.25 ns; then the trunk's guides and the detailed route
final       fill, database, DEF and netlist, extraction at both corners
GDS         the top streamed with the SRAMs' and the routed lane's layouts
=========== =============================================================================

Scan
----

Chain k enters lane k/2 at its ``scan_in[k mod 2]``, leaves it into a lock-up
latch (``dlxtn``, open while the clock is low) beside the lane's scan output,
and runs through a segment of the top's registers to ``scan_out[k]``, whose
last register has a reset (fault R8 of "Design review"). The top's 3,149
scan flops are shared out by location, 393 or 394 a segment; the reset
synchronizer is kept off the chain ends. The stage checks every hop and the
scan enable, and stops otherwise.

::

  stitch_scan_chains: chain 0 from scan_lockup_lane0_0/Q to scan_out[0], 394 cells, last u_bank_if2.pending_q\[4\]$_DFF_PP0_ (sky130_fd_sc_hd__sdfrtp_1), 14086 um
  stitch_scan_chains: chain 3 from scan_lockup_lane1_1/Q to scan_out[3], 394 cells, last u_bank_if2.pending_q\[0\]$_DFF_PP0_ (sky130_fd_sc_hd__sdfrtp_1), 40699 um
  check_scan_enable: scan_en reaches 3149 SCE pins through 535 buffers and inverters, 0 inverted, 0 missed

On the global-routed DEF with the routed lane, the shift check flushed all
eight chains with no wrong bit (20,505 registers, longest chain 2,564,
11,862 shift cycles), and the four-state reset check passed on the gates
(1,926 cycles, no unknown control output).

Placement changes
-----------------

Two changes to the top's placement came from its global route:

- The gaps between the two north lanes and between the two south lanes end
  at the die's edge. The placer had put 480 cells into the south gap, whose
  wires could leave only along the channel by the banks, the worst spot of
  the first global route (281% of capacity near 1311, 386 um). The gaps now
  get soft blockages for the placer and hard ones during legalization; 2
  cells remain.
- The global placement density fell from 0.60 to 0.40. Global routes of the
  clock-stage database, with no capacity cut and 100 rounds, gave:

======== ================ ===================
Density  Overflow         Placement WNS (ns)
======== ================ ===================
0.60     2,728            -1.04
0.45     1,736            -0.31
0.40     852              -1.21
0.35     4,142            -2.38
0.30     2,888            -2.39
0.25     3,392            -3.66
======== ================ ===================

The figures are noisy from one density to the next, and 0.40 was the least.
The top's column of the results table in "Floorplan" (cells and slack at
placement) came from the earlier placement and no longer holds.

Global route
------------

=================================== ========== ========= ========= ===========
Step                                Setup ss   TNS ss    Hold ff   Cells
=================================== ========== ========= ========= ===========
placement                           -1.207     -1.5      -         15,228
clock tree, setup repair            -0.044     -0.04     -         14,670
hold repair, shift mode (170 cells) -0.065     -0.07     +0.063    14,840
first global route                  -0.466     -1.3      -0.006    -
chains set again, repair (753)      -0.682     -1.09     +0.126    16,107
=================================== ========== ========= ========= ===========

Slacks are the flow's in the func mode, in ns, on wires estimated from the
placement and then from the global routes. In shift mode the hold stage took
the fast corner's hold from -0.216 to +0.101 ns. The flat run ("Flat
timing") reads the global-routed top with the routed lanes.

The setup miss at the end is beyond the route stage's 0.25 ns gate as well.
It is the scan input ``scan_in[2]``, at the south-west corner, into
``u_lane1`` at the north-east, about 3 mm that repair did not buffer
(-0.682 ns against the lane's view); ``fit_ready`` into the collector
follows at -0.137 ns. The tree's delay chains, set again on the routes,
moved some launch and capture clocks against each other.

Capacity cuts of 0.2 on met1 and met2 and 0.1 above, as in the lane, left
2,924 tracks of overflow; with no cut the route stage's global route leaves
900 on 527 gcell edges, 708 of them within 150 um of the corner where
``u_hit_bank2`` and ``u_geo_bank0`` face each other with their read-write
ports (x 600 to 750, y 750 to 1050 um):

::

  [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 200% near (676.2, 910.8) um. ...
  [WARNING GRT-1285] 311 nets must cross the edge of the area from (593.4, 448.5) to (1262.7, 903.9) um, but at these settings the router counts 309 tracks across it, so the route can't finish. Macros there: u_geo_bank0.u_macro, u_hit_bank2.u_macro. ...
  [ERROR GRT-0116] Global routing finished with congestion.

SRAMs block met1 and met2 whole and met3 and met4 in part, and top signals
stay below met5, so every net into those ports comes through the 39 um
channel between the two banks or the 60 um tile gap beside them. A trial
outside the flow with the geometry banks turned (MX and R180), so that
their read-write ports face the north hit banks instead, left 1,385 tracks
of overflow against 852 on the same settings, so turning alone does not
cure it. A wider channel at the west ends of the centre band is the change
to try next; it is a floorplan decision and was not made here.

Trunk layers
------------

The trunk, arms and branches run on met4 and met5 (fault R7 of "Design
review"): the route stage takes their guides from a second global route
with a clock layer rule of met4 to met5, which reaches only clock nets that drive
no register or macro pin, and keeps every other net's guides from the
first, on met1 to met4. A copy of the route stage run outside make on the
global-routed database, with the overflow and slack gates off and no
detailed route, merged the guides of 11 trunk nets: met4 up the west
channel (x 21 to 34 um) and down the tile gaps (x 545 to 559 and 2008 to
2029 um), met5 along the spine (y 1104 to 1118 um, between two straps). No
detailed route has used these guides yet.

GDS
---

No final DEF exists, so ``make gds-top`` has nothing to stream. The stream
script was tried on the global-routed DEF with the routed lane's GDS
(build/trf_lane/final.gds) outside make: 352 cells, 217 pin shapes copied
to datatype 20 and no empty cell, so the merge of cells, SRAMs and lanes
works; that layout has no wires and is not a deliverable.

Not done
--------

- Detailed routing, fill, the final DEF and database, extraction and the
  GDS of the top (listed in signoff/pending as ``top-route``).
- Antenna values on the SRAMs' and the lane's input pins: both LEFs carry
  none, so the top's check cannot see antenna faults on nets into them.
- Hold cells are 2.34% of the cell area, over the 2% budget
  (``top-clock-hold-area``).
