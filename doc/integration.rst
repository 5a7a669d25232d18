Integration notes
=================

``trf_top`` is a hard block of 2549.32 x 2211.36 um (5.64 mm2) in the
sky130 high-density cells, with its four lanes and ten SRAMs inside. It
takes track candidates from the track finder on its west edge and returns
results to the output formatter on its east edge. The current release is
release 1.8, the lane (1223.60 x 372.64 um) in run lane-1.8 and the top
with the lanes merged in run top-1.8. It is not signed off: both levels
are SIGNOFF OPEN on two power guards, the lane's clock tree at 3.840 mW
against 3.72 mW and the block at 127.29 mW against 127.1 mW, which stand
in the pending list; every other check of sign-off and every target
passes. Section "Release 1.8" lists what changed for the chip. The
behaviour at the ports is specified in "Midnightblue-TRF interface", and
the port budgets are derived in "Constraints".

Pins
----

Positions are pin centres for the block in R0, measured from the die's
lower-left corner on the routed top of run top-1.8 (the same as in run
top-1.3, when they were last moved). The floorplan places
every signal pin by rule ("Floorplan", Top): each group on its layer's
tracks in the order given, and the LEF abstract is the reference for a
single pin.

=============================================== =========== ===== ================================
Ports                                           Edge        Layer Span (um)
=============================================== =========== ===== ================================
``cand_valid cand_ready cand_last cand_data``   west        met3  y 1058.42 to 1148.18
``fit_valid fit_ready fit_data``                east        met3  y 1015.58 to 1191.02
``clk``                                         south       met4  x 31.74
``scan_out``                                    south       met2  x 31.97 to 38.41
``test_mode``                                   south       met2  x 39.33
``scan_in``                                     south       met2  x 40.25 to 46.69
``scan_en``                                     south       met2  x 47.61
``rst_n``                                       south       met2  x 48.53
``VPWR``                                        west, east  met5  y 49.98 to 2191.98, 36 a side
``VGND``                                        west, east  met5  y 19.38 to 2161.38, 36 a side
=============================================== =========== ===== ================================

Signal pins are 0.3 um wide on met3, 1.36 um apart from south to north in
the order of the table (``cand_data`` and ``fit_data`` from bit 0), and
0.14 um wide on met2, 0.92 um apart. Each supply pin is the 1.6 um end of a met5
strap 3.2 um wide. VPWR and VGND alternate every 30.6 um along both edges.

Routing over the block
----------------------

The chip must not route over the block. The block's signals use met1 to
met4 over the whole die. met5, the kit's top metal, carries the block's
supply straps from the west edge to the east edge and, in the band along
the die's horizontal centre line that the straps leave free, the block's
clock trunk (2,730 um of met5 in run top-1.8). Chip wiring therefore
meets the block only at its edge pins, and the chip's supply only at the
strap ends.

Clock
-----

``clk`` enters on met4 at x 31.74 um on the south edge, in the middle of the
40.48 um channel that runs up the west edge for the block's clock trunk.
The block's own tree starts at the pin and balances every top
register and SRAM clock pin to the lanes' registers. The constraints drive
the pin from a ``sky130_fd_sc_hd__buf_4``, so the chip's last clock buffer
should be at least as strong and placed close to the pin. The high time of
``clk`` must lie between 45% and 55% of the period.

Every port budget counts from the mean clock arrival at the block's
registers. The chip's tree should therefore take the block's ``clk`` pin as
a sink whose latency is this mean insertion, which sign-off gives at each
corner (its clock arrival, over the top's registers with the lanes as
their views). ``make clock-insertion`` measures the arrival over all
20,542 clock sinks of both levels (registers, latches and SRAM port
clocks, the lanes' included) as flat timing reads them, with each level's
extraction at the corner and without the constraints' derates:

=============== =============== ================ ================ ================ ========
Corner          Mean, sign-off  Earliest, all    Mean, all        Latest, all      Run
=============== =============== ================ ================ ================ ========
ss_100C_1v60    5.92 ns         5.58 ns          5.71 ns          6.08 ns          top-1.8
tt_025C_1v80    3.32 ns         3.07 ns          3.15 ns          3.41 ns          top-1.8
ff_n40C_1v95    2.21 ns         2.04 ns          2.10 ns          2.26 ns          top-1.8
=============== =============== ================ ================ ================ ========

The lanes' part of these figures is read from the routed and extracted
lane (its final stage report), not from its clock stage's estimate.
Release 1.7 gave 5.71, 3.19 and 2.12 ns in the first column: release 1.8's
lane and top were laid out again on the mended RTL, and the top's ECO
balances its taps and branches on the extracted tree, so the mean moved
0.21 ns later at ss, 0.13 ns at tt and 0.09 ns at ff. The chip's tree must
take the first column of this release. ``make check-clock-top`` on release
1.8's layout gives 6.38 ns at the latest sink with the derates against the
limit of 7.5 ns, 0.760 ns of skew over all sinks against 0.8 ns and 0.143
ns of spread between the four lane taps against 0.150 ns, both with the
constraints' derates and the shared path's credit ("Midnightblue-TRF
plan", Clocking; nominal, 0.371 ns and 0.031 ns).

Below the taps, the top's tree is shared: each tile has one
distribution from its tap and the centre band one from the root, every
gate stands beside its registers (some gates have copies, one beside each
group of their registers) and every clock cell is sized to its load.
Since release 1.5 the lane's tree is scripted the same way: two roots
beside its ``clk`` pin, eleven points, every gate beside its registers
(four copies of three gates in release 1.8), the free registers under four
leaf drivers,
and every branch trimmed to one arrival on the routed lane ("Midnightblue-TRF plan", Clocking). The chip sees the same pin, the
same clock and the same modes. Clock gates inside the block stop most of
its registers and every SRAM port clock in idle cycles; every gate opens
in ``shift`` (its test enable is ``scan_en``), so the chip's scan clocking
sees every register. The time that the chip has outside the block on each
port is the budget of "Constraints", section "Top-level port budgets".

Reset
-----

``rst_n`` is active low and may fall at any time. It must stay low for at
least 3 cycles of a running ``clk`` ("Midnightblue-TRF interface", section
"Reset"), which covers the two-register synchronizer, the register that
drives every lane's reset, and the handshake registers at the lane
boundary. The block releases reset on its own clock, so the chip does not
time the rising edge. While ``rst_n`` is 0, in the cycle in which it rises
and for at least three full cycles after it, ``cand_ready`` and
``fit_valid`` are 0.

A reset drops every packet in flight and every result not yet taken, and
the first word accepted after it is taken as a header. The track finder
must therefore abandon an unfinished packet when ``rst_n`` falls and start
again with a header.

Configuration
-------------

The geometry and weight tables are held in SRAMs, which are not reset and
hold no valid contents after power-up. The chip's controller loads them
through the candidate stream before the first candidate:

1. Hold ``rst_n`` low for at least 3 cycles with ``clk`` running, and wait
   for ``cand_ready``.
2. Send geometry packets that cover every module in use. A packet writes
   one data word a module at consecutive addresses from its start address,
   wrapping at 512.
3. Send weight packets that cover all 256 words of the weight table (64
   steps for each of the four passes). Every word goes to all four weight
   banks.
4. Check the echo that each packet returns on ``fit_data`` in stream order.
   It carries the packet ID, the start address, the target and the number
   of data words written.

Candidates may follow at once. A configuration packet waits until every
earlier result has been taken on ``fit_*``, and the words behind it wait
with ``cand_ready`` at 0, so no fit ever reads a table while it is written.
A table can be reloaded in mid-stream, at the cost of draining the block
first. The packet formats are given in "Midnightblue-TRF interface",
section "Packets".

A reset leaves both tables as they were, except inside a configuration
packet's window, which runs from the acceptance of the packet's header until the
third rising edge of ``clk`` after the edge at which its echo is taken on
``fit_*``. A reset inside the
window drops the rest of the packet and leaves the whole table that the
packet loads undefined. The controller must then load that table again
before any candidate that reads it ("Midnightblue-TRF interface", section
"Reset"). A candidate that reads a table word never written gets
unspecified parameters, chi-square, weight sum and singular flag, but keeps
its ID, flags and place in the output order.

Throughput and latency
----------------------

With every solve run, four lanes take one candidate with eight hits every
158 cycles by the plan's cycle budget (632 cycles a lane), against the
goal of 160. Bench run ``test=workload`` (128 such candidates back to back)
measures 156 cycles a candidate over its window from the 32nd result to
the last, and 158 over the whole run (figures ``cycles_per_candidate`` and
``cycles_per_candidate_whole_run``). The latency of a candidate at the
ports is 52 to 10,138 cycles (bench figures ``latency_cycles_min`` and
``latency_cycles_max``, bench runs ``test=lane_order`` and
``test=workload``), measured as "Midnightblue-TRF interface", section
"Latency", defines it. With ``fit_ready`` held at 0 the block takes exactly 64
candidate headers and then holds ``cand_ready`` at 0, so the output
formatter may stall without loss.

Test
----

Every register of both levels is a muxed-D scan cell, in eight chains.
Chain k runs from ``scan_in[k]`` through chain k mod 2 of lane k/2, a
lock-up latch at the top and a segment of top registers to ``scan_out[k]``,
which a register drives. To shift, the tester holds ``scan_en``,
``test_mode`` and ``rst_n`` at 1 and runs ``clk`` at 25 MHz, and every
port then has 10 ns outside the block. ``test_mode`` takes ``rst_n``
straight to every reset pin, so a 0 on ``rst_n`` while shifting clears the
chains. In functional operation ``scan_en`` and ``test_mode`` must be held
at 0, and the ``func`` constraints take them as constants.

===== ================== ===========
Chain Lane chain         Registers
===== ================== ===========
0     lane 0, chain 0    2,565
1     lane 0, chain 1    2,564
2     lane 1, chain 0    2,565
3     lane 1, chain 1    2,564
4     lane 2, chain 0    2,565
5     lane 2, chain 1    2,564
6     lane 3, chain 0    2,564
7     lane 3, chain 1    2,563
===== ================== ===========

A lane's chains hold 2,170 and 2,169 registers, and the top's 3,158
registers are shared out as segments of 395 on chains 0 to 5 and 394 on
chains 6 and 7. The lock-up latches add no shift cycle. The chains hold
20,514 registers, and a full load takes 2,565 shift cycles. The shift check
of ``make scan`` flushed every chain with no wrong bit on the routed
layouts of release 1.8.

Power
-----

At the workload (bench run ``test=workload``, ``func``, tt_025C_1v80)
sign-off puts the block at 127.3 mW, about 71 mA at 1.80 V (release 1.7:
127.2 mW, release 1.6: 128.3 mW):

================================ ========== ==============
Part                             Power      Run
================================ ========== ==============
four lanes, 14.81 mW each        59.2 mW    lane-1.8
ten SRAMs                        54.0 mW    top-1.8
the top's own cells              14.0 mW    top-1.8
total                            127.3 mW   top-1.8
================================ ========== ==============

The SRAM figure is 4.0 mW of their typical Liberty, with each port clock
gated by its select, and the 5 mW for each SRAM that the specification
assumes, so it is an estimate. The activity comes from a simulation
without cell delays, so glitch power is left out. Power rises with the
share of cycles in which the gates open; a workload denser than the bench's
sustained one (158 cycles a candidate) draws more.

The static IR drop limit is 3% of the supply on each rail within the
block, shared as 2% in the top and 1% inside a lane, because the two drops
add. With the supply held ideal at the 72 strap ends of each net, the top's
worst drop is 0.21% (3.86 mV, run top-1.8). A lane's own drop, with its
supply fed only where the top's met5 straps cross its met4 straps, is
0.017% (0.31 mV, run lane-1.8, upright lanes) and 0.020% (0.37 mV) fed at
the mirrored lanes' pieces, so the two add to 0.23%. The chip's grid
must feed every strap end on both edges, and its own drop up to them lies
outside the block's 3%.

Views
-----

``make views`` writes the hand-off views of each level into
``build/trf_top/views/`` and ``build/trf_lane/views/``, from the routed and
extracted layouts:

========== ====================================================================
View       Contents
========== ====================================================================
GDS        the routed layout, at the top with the lanes and SRAMs merged
LEF        abstract with the outline, pins and obstructions
Liberty    ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each timed from the
           routed and extracted layout with the clock propagated
netlist    the final netlist, with supply pins and without them
SPEF       the slow and the fast extraction corners
SDC        the constraints of ``func`` and of ``shift``
========== ====================================================================

``make check-views`` compares the top's Liberty views with the timing of
the routed top itself: for every port group the setup and hold of each
input and the clock-to-output of each output agree within 10 ps or 2% at
ss and ff (within 3.6 ps in run top-1.8). Every output that also feeds logic inside
the block has a buffer of its own, so the load on a pin moves no inner
path. The Liberty's setup and hold arcs include the 5% variation of the
constraints, and its delay arcs do not, so the chip's timing must apply the
same cell derates to the block. The views are written from the ``func``
constraints alone; ``shift`` has its SDC but no Liberty of its own.

Release 1.1
-----------

Release 1.1 changes one thing inside the lanes: a solve stops on a pivot
below 256 instead of 64 ("Fixed-point fit", Solve). The lane was changed by
a metal-only ECO of its released layout, and the top's own layout is the
released one (run record "ECO 1"). ``make eco1-views`` writes the views of
release 1.1 into ``build/eco1/trf_top/views/`` and
``build/eco1/trf_lane/views/``. Against release 1.0 they compare as
follows:

=============== ==================================================================
View            Release 1.1 against release 1.0
=============== ==================================================================
GDS             the lanes' wiring of two nets differs, in each of the four lanes
LEF             byte for byte the same, at both levels
Liberty         the top's at all three corners byte for byte the same; the lane's
                at ss and ff the same, at tt two values 0.07 ps apart
netlist         the top's the same; the lane's with one pin on another net
SPEF            the top's the same; the lane's differs on the two nets
SDC             byte for byte the same
=============== ==================================================================

``make eco1-check-views`` gives the figures of release 1.0 at every port
group: all 24 groups agree within 4.6 ps at ss and ff. Pins, layers,
clock insertion, reset, configuration, test chains and power are those of
release 1.0, and the latency and throughput at the ports are unchanged.

Release 1.2
-----------

Release 1.2 keeps release 1.1's function, ports, pins, outline, layers,
supply pins, reset, configuration and test chains; the latency and
throughput at the ports are unchanged (52 to 10,138 cycles of latency, 158
cycles a candidate). Both levels were laid out again from their gated RTL, so every
view of both levels is new: the lane's and the top's netlists, SPEF, GDS
and Liberty differ from release 1.1's, and the LEFs keep the same outline
and pins. ``make check-views`` gives all 24 port groups within 6.4 ps of
the top's own timing at ss and ff (run top-1.2).

Release 1.3
-----------

Release 1.3 keeps release 1.2's function, ports, layers, reset,
configuration, test chains, latency and throughput (52 to 10,138 cycles,
158 cycles a candidate) in a smaller outline, so the chip must take a new
LEF and place the block again:

================ ======================== ========================
Figure           Release 1.2              Release 1.3
================ ======================== ========================
block            2549.32 x 2265.76 um     2549.32 x 2211.36 um
lane             1223.60 x 399.84 um      1223.60 x 372.64 um
supply pins      37 a side, VGND from     36 a side, VGND from
                 y 14.38 um               y 19.38 um
================ ======================== ========================

The width, ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` stay where
they were. The scan pins moved up to 6.4 um within the clock channel,
which now orders them by bit. Every ``cand_*`` pin moved 100 to 248 um and
every ``fit_*`` pin 100 to 262 um along its edge, now centred on the
centre band. ``doc/pin_moves.trf_top.tsv`` lists every pin of the block
with its release 1.2 and release 1.3 centre (and
``doc/pin_moves.trf_lane.tsv`` the lane's, for the block's own use); both
are written by ``scripts/pin_moves.py`` from the routed DEFs. Every view of
both levels is new, and ``make check-views`` gives all 24 port groups
within 4.9 ps of the top's own timing at ss and ff (run top-1.3).

Release 1.4
-----------

Release 1.4 keeps release 1.3's function, ports, pins, outline, layers,
supply pins, reset, configuration, test chains, latency and throughput.
Only the top's clock tree below the taps was rebuilt, and the lane's
views are release 1.3's, byte for byte. The top's netlist, SPEF, GDS and
Liberty are new, and its LEF keeps the same outline and pins. The mean
clock insertion moved by at most 20 ps (Clock above), the block's power
fell by 7.5 mW, and ``make check-views`` gives all 24 port groups within
4.4 ps of the top's own timing at ss and ff (run top-1.4). 18 of the top's
clock gates have copies placed beside the groups of their registers, so
the netlist holds 89 ``sdlclkp`` cells for the RTL's 54 at the top; each
copy has its gate's enable and its test enable on ``scan_en``.

Release 1.5
-----------

Release 1.5 keeps release 1.4's function, ports, pins, outline, layers,
supply pins, reset, configuration, test chains, latency and throughput
(52 to 10,138 cycles of latency, 158 cycles a candidate). The lane's
clock tree was rebuilt (run record "Lane clock tree") and the top's tree balanced again
to the routed lane; the lane's floorplan, pins and power grid are release
1.4's, and so are the RTL and the top's floorplan. Every view of both
levels is new except the LEFs, which keep the same outline and pins:

- The lane's netlist holds 87 ``sdlclkp`` cells for the RTL's 75: 9 gates
  have 12 copies beside the groups of their registers, each with its
  gate's enable and its test enable on ``scan_en``. The top's holds 88
  for its 54 (18 gates, 34 copies).
- The lane's Liberty views are timed from the routed lane with its new
  tree: its clock arrival at sign-off is 2.38, 1.31 and 0.87 ns at ss, tt
  and ff (release 1.4: 2.32, 1.28 and 0.85 ns), so its registers' clock
  pins lie later behind the lane's ``clk`` pin, and the lane's own
  arrival spread at sign-off is 0.374 ns (release 1.4: 0.173 ns). The
  top balances its tree to this lane, and the block's figures above
  include it.
- The block's mean clock insertion moved 0.14 ns later at ss, 0.08 ns at
  tt and 0.05 ns at ff (Clock above), and the chip's tree must take the
  new figures.
- The block's power fell by 0.3 mW (Power above), and ``make check-views``
  gives all 24 port groups within 4.9 ps of the top's own timing at ss
  and ff (run top-1.5).

Release 1.6
-----------

Release 1.6 keeps release 1.5's function, ports, pins, outline, layers,
supply pins, configuration, test chains, latency and throughput. The
lane's tree was balanced again (run record "Lane clock balance"), the top's
tree balanced to the routed lane, and the top's hold repair kept off
``rst_n``'s stem. The RTL, both floorplans and the LEFs are release 1.5's;
every other view is new:

- The lane's netlist holds the RTL's 75 ``sdlclkp`` cells and no copy. The
  top's holds 92 for its 54.
- The lane's Liberty views are timed from the routed lane with its
  balanced tree: its clock arrival at sign-off is 2.70, 1.48 and 0.98 ns
  at ss, tt and ff (release 1.5: 2.38, 1.31 and 0.87 ns), and the lane's
  own arrival spread at sign-off is 0.188 ns (release 1.5: 0.374 ns).
- The block's mean clock insertion moved 0.28 ns later at ss, 0.18 ns at
  tt and 0.13 ns at ff (Clock above), and the chip's tree must take the
  new figures.
- ``rst_n`` reaches the synchronizer and the bypass through its stem with
  no hold cell; its functional bound of 4.0 ns is met with about 1.4 ns to
  spare.
- The block's power rose by 1.4 mW (Power above), and ``make check-views``
  gives all 24 port groups within 4.5 ps of the top's own timing at ss and
  ff (run top-1.6).

Release 1.7
-----------

Release 1.7 keeps release 1.6's function, ports, pins, outline, layers,
supply pins, configuration, test chains, latency and throughput. The
lane's tree is balanced on estimates that foretell its extraction, its
points carry no trims, two of its gates keep their register groups apart
and its free registers stand in four groups (run record "Lane clock
lateness"); the top's tree balances to the routed lane. The RTL, both
floorplans and the LEFs are release 1.6's; every other view is new:

- The lane's netlist holds the RTL's 75 ``sdlclkp`` cells and three
  copies (one of column 0's gate, two of the measurement gate), each the
  same cell with the same enable and its test enable on ``scan_en``. The
  top's holds 92 for its 54.
- The lane's Liberty views are timed from the routed lane: its clock
  arrival at sign-off is 2.53, 1.39 and 0.92 ns at ss, tt and ff (release
  1.6: 2.70, 1.48 and 0.98 ns), and its own arrival spread at sign-off is
  0.171 ns (release 1.6: 0.188 ns).
- The block's mean clock insertion moved 0.18 ns earlier at ss, 0.12 ns at
  tt and 0.09 ns at ff (Clock above), and the chip's tree must take the new
  figures.
- The block's power fell by 1.1 mW to 127.2 mW (Power above), 0.1 mW over
  the guard set before release 1.6's first layout, and ``make
  check-views`` gives all 24 port groups within 4.9 ps of the top's own
  timing at ss and ff (run top-1.7).

Release 1.8
-----------

Release 1.8 keeps release 1.7's ports, pins, outline, layers, supply pins,
configuration, test chains, latency and throughput. The lane's residual
stage maps normalized residuals to weight steps up to 2048 sigma, so the
weight table's meaning changed ("Midnightblue-TRF interface", Banks): a
table written for release 1.7 weighs residuals above 2 sigma at other
steps, and the controller must load tables built for the new steps. Both
levels were laid out again, so every view but the LEFs is new:

- The lane's netlist holds the RTL's 75 ``sdlclkp`` cells and four copies
  (one each of column 0's and column 1's gates, two of the measurement
  gate). The top's holds 88 for its 54.
- The lane's Liberty views are timed from the routed lane: its clock
  arrival at sign-off is 2.66, 1.46 and 0.97 ns at ss, tt and ff (release
  1.7: 2.53, 1.39 and 0.92 ns), and its own arrival spread at sign-off is
  0.182 ns (release 1.7: 0.171 ns).
- Three of the four taps are ``clkbuf_8`` (tap 2 stays ``clkbuf_16``), so
  the lanes' ``clk`` pins see a slower edge than in release 1.7; the
  block's mean clock insertion moved 0.21 ns later at ss (Clock above).
- The block's power rose by 0.1 mW to 127.3 mW (Power above), and ``make
  check-views`` gives all 24 port groups within 3.6 ps of the top's own
  timing at ss and ff (run top-1.8).

Estimates and limits
--------------------

- The SRAMs have a typical Liberty view only. Timing through them takes
  the factors of 2.42 late and 0.54 early that "Constraints" states, so
  every figure through them, the top's Liberty arcs that pass through them
  and their power are estimates.
- Sign-off's DRC of the top took the lanes and SRAMs as black boxes. The
  lane passed its own DRC, and the SRAMs are the kit's. Density was checked
  at neither level, so the chip's fill and density check must cover the
  block.
- The port budgets count from a register at the mean clock arrival of the
  block's registers. With the lanes as timing views, as in the top's own
  timing, the lanes' registers are left out of that mean, and the
  reference falls about 0.10 ns later at ff (0.15 ns at ss) than in flat
  timing (release 1.5: 0.09 and 0.19 ns). Input hold read that way is that
  much more optimistic than flat timing. The top's ECO holds data pins
  reached from an input port to 0.12 ns of hold at ff for this reason, and
  flat hold is +0.074 ns (run flat-1.8; +0.051 ns in run flat-1.7).
- Only the shift mode is constrained for test. No capture mode is timed and
  no test patterns have been generated.
