Top to GDS
==========

The top was taken from its placement through scan stitching, the clock
tree, hold repair, global and detailed routing, fill, extraction and a GDS
with the lanes merged. The first runs stopped at the global route, which
kept an overflow where the read-write ports of ``u_hit_bank2`` and
``u_geo_bank0`` face each other. Widening the two channels between the hit
banks and the geometry banks from 40 um to the plan's 60 um SRAM gap cured
it, and the top now routes with no router violation. The runs were made on
4 threads, with the floorplan change not yet committed (working tree on
48fb395, and on eb936cd for the runs before the wider channels), the
committed constraints and the routed lane's views. The chain from the
netlist to the global route takes about 20 s, the detailed route 22 s.

::

  make groute-top                 # floorplan, power, place, stitch, clock, hold, groute
  make route-top final-top gds-top
  make check-floorplan check-clock-top flat-timing scan-top xcheck-gates-top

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

On the final DEF with the routed lane, the shift check flushed all eight
chains with no wrong bit (20,505 registers, longest chain 2,564, 11,862
shift cycles), and the four-state reset check passed on the gates (1,926
cycles, no unknown control output), as they had on the global-routed DEF.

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

The table is from the first floorplan, with 40 um channels by the
geometry banks. Slacks are the flow's in the func mode, in ns, on wires
estimated from the placement and then from the global routes. In shift mode
the hold stage took the fast corner's hold from -0.216 to +0.101 ns. The
same steps on the floorplan with 60 um SRAM gaps (section "Wider SRAM
gaps"):

=================================== ========== ========= ========= ===========
Step                                Setup ss   TNS ss    Hold ff   Cells
=================================== ========== ========= ========= ===========
placement                           -0.617     -1.30     -         15,699
clock tree, setup repair            -0.029     -0.03     -         14,854
hold repair, shift mode (328 cells) -0.068     -0.11     +0.093    15,182
first global route                  -0.199     -0.32     -0.019    -
chains set again, repair (715)      -0.277     -0.74     +0.132    16,263
route stage, its own global route   +0.028     0         +0.122    16,265
final, extracted                    +0.182     0         +0.119    16,265
=================================== ========== ========= ========= ===========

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
cure it. Nor did global placement densities from 0.25 to 0.60, or a
blockage at the channel's mouth.

Wider SRAM gaps
---------------

The channel lies between two SRAMs, not between partitions. The plan holds
channels between partitions to 40 um and gives gaps between SRAMs 60 um, as
between a tile's weight and hit banks. The floorplan now places the
geometry banks and the north banks at the 6.9 um grid line nearest to a
60 um gap, which leaves 59.56 um on both sides of the geometry banks. Every
channel next to a lane stays at most 40 um (the north one grows from 37.42
to 39.54 um), and the die grows by 43.52 um to 2549.32 x 2265.76 um
(5.78 mm2). The floorplan check now holds the channels between partitions
to 40 um and the SRAM gaps to 60 um, within 1 um across a tile and within
half a routing cell (3.45 um) by the geometry banks.

The first try cured the overflow, so no routing layer or pin side was
changed. The route stage's global route, which stops on any overflow,
finished, and a copy of it run outside make with the congestion report on
reached no overflow after 33 extra rounds. The tightest spot is still the
corner of ``u_hit_bank2`` by its address and mask pins, at 133% of what
detailed routing can fill against 200% before, and half as much of the die
is over 100%:

::

  Total          1390491        246926           17.76%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (676.2, 841.8) (703.8, 869.4) um: 133% of what detailed routing can fill; 1.5% of the die is above 100%.

=================================== ============ ============ ============
Figure                              40 um        60 um        Limit
=================================== ============ ============ ============
hit to geometry bank gap (um)       38.86        59.56        60
die (um)                            2549.32 x    2549.32 x    -
                                    2222.24      2265.76
overflow at the route stage         900          0            0
tightest area, share of the die     200%, 3%     133%, 1.5%   -
setup WNS, groute stage end (ns)    -0.682       -0.277       -0.25 gate
setup WNS, route stage start (ns)   -            +0.028       -0.25 gate
setup WNS, final, extracted (ns)    -            +0.182       0
hold WNS ff, final, extracted (ns)  -            +0.119       0
router violations                   not run      0            0
hold cells, share of cell area      2.34%        3.17%        2%
cells after the groute stage        16,107       16,263       -
=================================== ============ ============ ============

Setup is at the slow corner and hold at the fast one, in the func mode. The
groute stage's figure is on the global routes' estimates against the
lane's view and misses the route stage's gate at its end, but the route
stage's own global route, on the same database, met it (+0.028 ns). The
worst path of the groute stage is the scan input ``scan_in[2]`` into
``u_lane1`` again.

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
2029 um), met5 along the spine (y 1104 to 1118 um, between two straps), on
the first floorplan. On the wider one, ``make route-top`` took the same 11
nets' guides and the detailed route used them: the trunk, arm and branch
nets carry met4 and met5 wires in the final DEF.

Detailed route and final
------------------------

The detailed route started at 1,527 violations and ended at none after
five rounds and the repair of the last 21 spacing faults, in 14 s on 4
threads. Antenna repair added 366 jumpers and 7 diodes, and the check then
found no antenna fault (with the blind spot below). The final stage filled
the rows and extracted both corners from the kit's rules:

::

  route: 16265 cells (3149 flops, 3149 scan), cell area 185254 um2, 14 macros, core 5671127 um2, utilization 14.9%, worst slack max 0.028, tns max 0.000
  final: ss_100C_1v60 setup worst slack 0.182 ns, tns 0.000 ns, hold worst slack 0.389 ns
  final: ff_n40C_1v95 setup worst slack 2.597 ns, tns 0.000 ns, hold worst slack 0.119 ns

Slew, capacitance and fanout all meet their limits in the final report.

Checks on the routed top
------------------------

=========================== ======= ==============================================================
Target                      Result  Figures
=========================== ======= ==============================================================
``make route-top``          pass    0 router violations
``make final-top``          pass    setup +0.182 ns ss, hold +0.119 ns ff, extracted
``make gds-top``            pass    361 cells, 217 pin shapes copied to datatype 20, 0 empty cells
``make check-floorplan``    pass    13 channels at most 40 um, 8 SRAM gaps of 60 um
``make check-clock-top``    fails   hold cells 3.17% (limit 2%); tap spread 0.092 ns, insertion 6.080 ns, skew 0.520 ns pass
``make flat-timing``        fails   every slack positive; func ss setup +0.060 ns still listed in signoff/pending
``make scan-top``           pass    8 chains, 20,505 registers, 0 wrong bits
``make xcheck-gates-top``   pass    1,926 cycles, no unknown control output
=========================== ======= ==============================================================

The clock check, the flat run and the scan checks now read the final stage
(its netlist, DEF and extracted parasitics) in place of the global-routed
one. The flat run's eight slacks are all positive: setup +0.060 ns
(inside each lane, ``high_product[0]`` to ``product[35]`` of a multiplier
column, the same in lanes 0, 2 and 3) and hold
+0.389 ns at the slow corner, setup +2.629 ns and hold +0.119 ns at the
fast one in the func mode, and hold +0.389 and +0.131 ns in shift mode. The
target fails only because signoff/pending still lists the func mode's slow
setup as a miss.

The floorplan check was seen to fail on a copy of the placed top with
``u_geo_bank0`` moved 20.7 um south and ``u_hit_bank3`` 6 um north: four
gaps (lane 3 channel 42.04 um, SRAM gaps 80.26, 38.86 and 53.56 um) and the
clock root's keep-out, exit 1.


GDS
---

``make gds-top`` streams the final DEF with the SRAMs' layouts and the
routed lane's GDS (build/trf_lane/final.gds): 361 cells, 217 pin shapes
copied to datatype 20 and no empty cell. No DRC or LVS deck was run on it.

Not done
--------

- KLayout's DRC and LVS of the top's GDS, and sign-off on the routed top.
- Antenna values on the SRAMs' and the lane's input pins: both LEFs carry
  none, so the top's check cannot see antenna faults on nets into them.
- Hold cells are 3.17% of the cell area (1,055 cells, 5,874 um2), over the
  2% budget (``top-clock-hold-area``), up from 2.34% on the first
  floorplan. The groute stage's last repair, after the delay chains are set
  again on the routes, adds 715 of them for 133 endpoints; its cause was
  not looked into.
- The groute stage ends at -0.277 ns of setup on its estimates, beyond the
  route stage's gate, although the route stage's own estimate and the
  extracted top meet.
- The chain from the netlist to the final stage was run three times, the
  last two from the floorplan on (55 s and 64 s on 4 threads), and gave
  the same figures and no router violation each time.
