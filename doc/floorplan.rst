Floorplan
=========

The die is four tiles around a centre band. A tile is one lane with its hit
bank and weight bank below it, so a lane reads both banks over a 40 um
channel and never crosses the die. The centre band holds the two geometry
banks, the input parser, the dispatcher and the configuration unit on the west
side and the collector on the east side, so candidates enter on the west edge
and results leave on the east edge. A 40 um channel along the west edge is
kept for the clock trunk, which enters at the south-west corner. The scripts
find every macro by its master and instance name, and derive every position
below from the masters' sizes, so a new lane outline moves the whole top.

Lane
----

The lane is hardened once and placed four times. Its width is set by the
tile: the weight bank (479.78 um), the 60 um gap that carries the clock tap
and the job and result wiring, and the hit bank (683.10 um) make 1222.88 um,
which we round up to whole met4 tracks (0.92 um) so that a mirrored copy keeps
its pins on the top's tracks. Its height gives 60% utilization of the core,
counted after every flop has been swapped for its scan twin and before taps,
clock tree and repair. The rows are fixed for the frozen RTL of release 1.3
(release 1.2's RTL), because every position at the top follows them.

================================ ===================== =======================
Item                             Value                 Source
================================ ===================== =======================
cells from synthesis             27,460 (4,339 flops)  synthesized lane netlist
cell area with scan flops        263,609 um2           floorplan stage
core width                       1214.40 um            1223.60 less 2 x 4.60
rows                             133                   263,609 / 0.60 / 1214.40 / 2.72 = 133.0
outline                          1223.60 x 372.64 um   133 rows, 5.44 um margins
utilization of the core          60.0%                 floorplan stage
================================ ===================== =======================

The figures are built by ``make floorplan-lane`` and read from the
floorplan stage's log. Releases 1.0 to 1.2 kept 143 rows (1223.60 x
399.84 um), sized for release 1.0's 283,517 um2; release 1.2's clock gates
took the lane to 263,609 um2 and 55.8% of that core, and release 1.3
shrinks the outline to 60% again (run record "Outline at 60%").

Every signal pin of the lane is on its south edge, which faces the banks in
all four copies, on met2 tracks. The floorplan script places them by rule,
from the SRAM masters' pins and the lane's width:

================================ ================ =========================================
Pins                             Span (um)        Rule
================================ ================ =========================================
``wgt_rd_data[i]``               141.0 to 334.7   over the weight bank's ``dout1[i]``
``wgt_rd_addr``, ``wgt_rd_en``   335.6 to 342.9   east of the data, two tracks apart
``res_*``, ``scan_out``          458.9 to 508.5   west of ``clk``, three tracks apart
``clk``                          509.9            middle of the 60 um gap between the banks
reset, scan inputs, ``job_*``    511.3 to 523.7   east of ``clk``, three tracks apart
``hit_rd_data[i]``               684.2 to 1071.1  over the hit bank's ``dout1[i]``
``hit_rd_addr``, ``hit_rd_en``   1072.0 to 1080.3 east of the data, two tracks apart
================================ ================ =========================================

Spans are measured along the south edge from the lane's west end. A read
data pin stands on the met2 track nearest to the SRAM pin that it reads,
so the capture registers of the top's bank interface line up between the
SRAM's read port and the lane. At two tracks apart the result and job
pins packed the mouth of the gap with the top's buffers, and a lane input
there could get no diode; at three they route.

Lanes route on met1 to met4 only. Taps (``tapvpwrvgnd_1``) are placed every
13 um in a checkerboard, the kit's distance.

Top
---

Every position below is derived by the outline script from the masters'
sizes and the lane's outline, and the top's floorplan and the lane's power
stage both read it. Columns, from west to east: a 11.04 um margin for the
pins, the 40.48 um clock channel, the west lane column, a 39.56 um channel, the east lane column
and the east margin. The die is therefore 2 x 11.04 + 40.48 + 2 x 1223.60 +
39.56 = 2549.32 um wide. Banks are flush with the ends of their lane: the
weight bank with the outer end, the hit bank with the inner end, which leaves
60.72 um between them. The geometry banks sit under the hit banks' columns,
39.56 um apart, and the clock root takes the gap between them.

Rows, from south to north: the south lanes on the core's bottom edge, a
channel, the south banks, a channel, the geometry banks, a channel, the north
banks, a channel and the north lanes on the core's top edge. Every channel
next to a lane is a channel between partitions, so it is at most 40 um. The
two channels between the hit banks and the geometry banks lie between SRAMs
and take the plan's SRAM gap of 60 um, like the gap between a tile's two
banks. The south one carries the read-write ports of a hit bank and a
geometry bank, the north one a hit bank's read-write port and a geometry
bank's read port, all wired to the dispatcher and the configuration unit
west of them. At 40 um the south one could not take them (run record "Top
to GDS"). Each SRAM's top edge is put 0.8 um above a
multiple of 6.9 um (one global routing cell of 15 met2 tracks), where SRAM
columns have routed cleanly: a band next to a lane is lowered to the grid,
and the geometry banks and the north banks take the grid line nearest to a
60 um gap. The core height is a whole number of rows. The die is 2549.32 x
2211.36 um, 5.64 mm2 (releases 1.0 to 1.2: 2265.76 um, 5.78 mm2).

==================== ============ ========================== ==========================
Macro                Orientation  Lower left (um)            Faces
==================== ============ ========================== ==========================
``u_lane0``          R0           51.52, 1827.84             banks to the south
``u_lane1``          MY           1314.68, 1827.84           banks to the south
``u_lane2``          MX           51.52, 10.88               banks to the north
``u_lane3``          R180         1314.68, 10.88             banks to the north
``u_wgt_bank0..3``   as the lane  flush with outer lane end  read port to the lane
``u_hit_bank0..3``   as the lane  flush with inner lane end  read port to the lane
``u_geo_bank0``      R0           592.02, 895.26             west of the root
``u_geo_bank1``      MY           1314.68, 895.26            east of the root
==================== ============ ========================== ==========================

A bank's read port is on its north edge in R0, so in every tile the read port
faces the lane and the read-write port faces the spine, where the dispatcher
and the configuration unit write.

======================================= ========== ========
Gap                                     Planned    Placed
======================================= ========== ========
west clock channel                      40         40.48
lane to lane, hit to hit, geometry      at most 40 39.56
north lanes to their banks              at most 40 39.94
south lanes to hit banks                at most 40 35.64
south lanes to weight banks             at most 40 33.98
hit banks to geometry banks             60         59.56
weight bank to hit bank in a tile       60         60.72
======================================= ========== ========

The west clock channel lies between the core's west edge and the west
lanes, not between two partitions, so the 40 um bound on channels does not
apply to it; it keeps its 40.48 um for the trunk's met4 leg and the first
strap pair, and the floorplan check holds it to that width.

Keep-outs:

- The west clock channel and the clock root between the geometry banks hold
  no logic. Soft blockages keep the global placer out, and every
  legalization runs with hard blockages over them that are removed again,
  because hard ones would make the taps in those rows illegal. The trunk's
  own buffers will be placed there by the clock stage.
- Soft blockages cover every gap between SRAMs, whose mouths congest when the
  placer fills them.
- Rows are cut 5 um around every macro.

The floorplan script places every signal pin by rule, on the tracks of its
layer. The track finder's stream enters on the west edge and the results
leave on the east edge, on met3 two tracks (1.36 um) apart, each group
centred on the middle of the centre band (y 1103.53 um), from the south:
``cand_valid``, ``cand_ready``, ``cand_last``, ``cand_data[0]`` to
``[63]`` (y 1058.42 to 1148.18 um), and ``fit_valid``, ``fit_ready``,
``fit_data[0]`` to ``[127]`` (y 1015.58 to 1191.02 um). ``clk`` enters on met4 at the middle of the clock channel on
the south edge (x 31.74 um, the track nearest to the middle, rounded east),
and ``scan_out[0..7]``, ``test_mode``, ``scan_in[0..7]``, ``scan_en`` and
``rst_n`` follow east of it on met2 two tracks apart, from the first met2
track east of ``clk``, all within the channel.

Power grid
----------

The lane has met1 rails under every row and met4 straps 1.6 um wide, VPWR and
VGND alternating every 27.6 um (a pair every 55.2 um). The top has the same rails and met4 straps over its
standard-cell areas, and met5 straps 3.2 um wide across the whole die, VPWR
and VGND alternating every 30.6 um (a pair every 61.2 um, 18 met5 tracks).
They end on the west and east edges, where the supply is fed, and land on
the lanes' met4 straps and the SRAMs' met4 rings. The first met4 pair of the
top lies inside the west channel with a free band of 26 um between its two
straps for the trunk's met4 leg, and the met5 offset puts the die's
horizontal centre line midway between two straps, so the met5 trunk along
the spine crosses no strap.

The top feeds a lane only where its met5 straps cross the lane's met4
straps of the same net, so only those pieces of the straps are the lane's
supply pins, each 1.6 um wide and 3.2 um tall like the met5 strap above it.
The outline script gives the straps and the lanes' origins, and the lane's
power stage draws its pieces from it. In the top's frame the VGND straps are
centred at y = 19.38 + 61.2k um and the VPWR straps at 49.98 + 61.2k um,
and the die's centre line lies midway between a VPWR and a VGND strap. The
north lanes stand upright with their lower edge at 1827.84 um, so the
straps cross them at a lane height of 27.54 + 61.2k (VGND) and 58.14 +
61.2k (VPWR). The south lanes are mirrored about x with their upper edge at
383.52 um, so the straps cross them at the same heights with the nets
swapped. The lane carries both sets, 264 pieces of each net (the met4
straps end 5.2 um inside the lane's edges, so a crossing that covers less
than half a piece is left out), 528 in all, and a placed lane is fed at the
half that lies under its own straps, one piece every 61.2 um on each strap.
The top's power stage checks that every met5 strap over a column of pieces
of its net lands on a piece, and stops otherwise; all 1,056 crossings of
the four lanes land. Release 1.2's lane, 143 rows in the taller die,
carried 550 pieces at other heights.

The pitches follow from routing room rather than drop. We take a lane at
37 mW, the placed lane's power at the slow corner with an input activity of
0.1 (an estimate), or 21 mA. Inside the lane the met4 straps carry it, and
a met1 rail (0.26 ohm/um) carries about 0.15 mA over 1214 um, so its drop
between two straps 55.2 um apart is j r P^2 / 8 = 0.01 mV, far under the
lane's 1% (18 mV). At the top we take four lanes, ten SRAMs at 5 mW and
15 mW of top logic, about 213 mW or 118 mA, carried by 37 met5 straps of each
net, 3.2 mA each. A strap of 2549 um at 0.0089 ohm/um fed from both ends
drops 9.1 mV with its load spread evenly and 18.1 mV with it all at the
middle, 0.5% to 1.0% against the top's 2% (36 mV). The straps take 6% of
met4 and 10% of met5. Only the 1.6 um end of each met5 strap at the west
and east edges is a pin, so sign-off feeds the supply there; its static
drop at the top is 0.28% (4.97 mV, run top-1.3). Fed only at its 528
pieces, the lane drops 0.017% (0.31 mV) at the upright lanes' pieces and
0.018% (0.32 mV) at the mirrored lanes' (run lane-1.3). The sum is 0.29% of
the 3% that the two levels share.

Scan
----

Every flop is swapped for its muxed-D twin (``dfxtp`` to ``sdfxtp``,
``dfrtp`` to ``sdfrtp``) under its own name right after the netlist is read,
at both levels, with its scan enable on ``scan_en``. Until the chains are
stitched by location after global placement, each scan data input reads its
own flop's output.

Results
-------

Each figure comes from the stage logs of ``make place-lane``, ``make
place-top``, ``make clock-lane`` and ``make check-floorplan`` on the
synthesized netlists and the committed constraints, at the slow corner
(ss_100C_1v60) with 5% derates and 250 ps setup uncertainty, on 4 threads.
Top timing reads the lanes through the placed lane's timing view, with an
ideal clock, and the SRAMs through their typical view, so its figures are
estimates.

==================================== ============ ================
Figure                               Lane         Top
==================================== ============ ================
cells after placement                30,514       11,807
utilization of the free core         60.2%        12.5%
setup WNS at placement               +0.445 ns    +0.763 ns
setup TNS at placement               0            0
==================================== ============ ================

- The make run that rebuilt both levels from their netlists, with the lane's
  views, its clock stage, the check and the picture, took 14.3 s.
- A trial global route of the placed lane (met1 to met4, adjustments 0.6,
  0.45, 0.2 and 0.15) left 544 tracks over the adjusted capacity on 530
  cell edges, all with free tracks beyond it, and a WNS of -0.048 ns on its
  wires, one endpoint. It was run by hand, not by make.
- The lane's clock stage built a tree with 1.70 to 1.73 ns of insertion and
  37 ps of skew, and ended at a WNS of +0.387 ns. The plan assumed 1.5 ns of
  insertion inside a lane; the top's tree must be balanced to the measured
  figure.
- Sign-off's early run passes on both placed DEFs (taps, SDC, exceptions,
  constrained endpoints), which is as far as it judges before routing.
- The top's column is from the first floorplan, with 40 um between the hit
  banks and the geometry banks. With the 60 um SRAM gaps, ``make
  place-top`` gives 15,699 cells, 14.2% of the free core, and a setup WNS
  of -0.617 ns (TNS -1.30 ns) against the routed lane's view.
- The floorplan check passes on both levels. Run on a copy of the placed
  top with ``u_lane1`` turned to R0, it failed on the orientation, on the
  lane lying outside the die and on three channels, and exited with 1. On a
  copy of the wider floorplan with ``u_geo_bank0`` moved 20.7 um south and
  ``u_hit_bank3`` 6 um north, it failed on four gaps (the lane 3 channel at
  42.04 um, SRAM gaps of 80.26, 38.86 and 53.56 um) and on the clock
  root's keep-out, which moved with the bank, and exited with 1. An
  earlier version of the top's keep-outs, with soft blockages alone, left 25
  cells in the west channel and 16 in the clock root, which the check caught.

These were the first placements. Both levels have since been routed and
signed off, and the lane's views are taken from its routed and extracted
database; the run records "Top closure" and "Closure at the frozen
outline" give the later figures.

Outline at RTL freeze
---------------------

The outline is derived from measured areas of the frozen RTL, with the lane
at 60% utilization of its core at the start, counted with scan flops.
Release 1.3's frozen RTL is release 1.2's, and the lane is 1223.60 x
372.64 um, as above. The die's width is the two margins, the clock channel,
two lanes and the channel between them: 2 x 11.04 + 40.48 + 2 x 1223.60 +
39.56 = 2549.32 um. Its height is the two lanes, the four banks of the two
tiles in a column, the geometry banks and the channels between them,
placed on the SRAM grid as described under Top: 2211.36 um. The die is
2549.32 x 2211.36 um, 5.64 mm2, and ``make check-floorplan`` holds both
outlines exactly. Releases 1.0 to 1.2 had a lane of 1223.60 x 399.84 um
and a die of 2549.32 x 2265.76 um, sized for release 1.0's larger netlist.
A change to the lane's cell area moves the lane's height by whole rows and
the die's height by twice that, and the scripts derive every position from
the masters' sizes.
