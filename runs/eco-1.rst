ECO 1
=====

The change asked for after release 1.0: the solve's singular test becomes
``D[j] < 256`` (it was ``D[j] < 64``). A pass whose pivot falls below 256
stops there, leaves ``p`` unchanged for that pass and sets the result's
singular flag ("Fixed-point fit", Solve). Ports, formats, tables and
ordering are unchanged. We made it as an ECO on release 1.0's databases,
which ``make`` still rebuilds from the frozen sources and flow, and ship the
result as release 1.1. Every run was made on 4 threads with::

  make eco1-ci
  make eco1-synth eco1-check-clock-top eco1-flat-timing eco1-check-sram-hold eco1-check-views
  signoff run signoff/trf_lane_eco1.toml --record
  signoff run signoff/trf_lane_eco1.toml -D feed=mirrored --only power,ir --out build/eco1/signoff-full/trf_lane_eco1-mirrored
  signoff run signoff/trf_top_eco1.toml --record

Start databases
---------------

Commit 10b9144 took the synthesized netlist out of the floorplan stamps
(it already enters the floorplan by date), so that a clean clone no longer
builds each level twice. Both levels were rebuilt from the floorplan with
it. The final DEF, netlist and slow Liberty view of both levels have the
md5 sums of the released build, and the GDS files hold the same layout
(KLayout's layout comparison; the files differ only in their time
stamps). The rebuilt start databases therefore give release 1.0's final
figures::

  final: ss_100C_1v60 setup worst slack 0.157 ns, tns 0.000 ns, hold worst slack 0.473 ns   (lane)
  final: 31578 cells (4339 flops, 4339 scan), cell area 301488 um2                           (lane)
  final: ff_n40C_1v95 setup worst slack 1.783 ns, tns 0.000 ns, hold worst slack 0.102 ns   (top)
  PASS hold_area: 335 hold cells, 2261 um2, 1.21% of 186817 um2 of cells                    (top)

The patch
---------

``eco/eco1.patch`` changes the copy of the frozen sources that make writes
to ``build/eco1/src``. It raises the threshold in ``trf_solver`` and in the
model, gives the solver vectors pivots of exactly 63, 64, 255, 256 and 257
in every column, adds the case ``pivot_band`` and runs it after the
``random`` case in both random runs of the bench, which keeps the bench at
twelve runs. ``pivot_band`` holds 68 candidates: 11 whose first stopping
pivot lies between 64 and 255 (3 stop in pass 1, 2 in pass 2, 2 in pass 3
and 4 in pass 4, those four with every pivot of passes 1 to 3 at 256 or
more), 4 whose smallest pivot is 257 to 270, each sent four times, and
normal candidates between them. The patched model regenerates every case
of the copy. Six existing cases give other results, because some of their
candidates cross the band:

=================== ============== ==========================================
Case                Result words   Candidates (pass, pivot)
=================== ============== ==========================================
random              1              010a (2, 86)
workload            3              0244 (4, 95), 025b (2, 98), 026c (3, 221)
backpressure        3              030d (3, 160), 032a (2, 100), 032f (2, 248)
framing             2              0610 (2, 87), 0611 (2, 222)
config              1              0801 (4, 129)
tables              92             the case's search picks other candidates
=================== ============== ==========================================

The new case fails on the frozen RTL and passes on the patched one, and so
do the solver's vectors, both in CI::

  PASS +test=pivot_band +cases=build/eco1/src/tests/cases                                   (make eco1-case)
  the frozen RTL fails the new case: 40 of them output mismatches                          (make eco1-case-frozen)
  the patched solver passes build/eco1/src/tests/cases/solver.hex                          (make eco1-solver)
  the frozen solver fails the vectors of the new threshold: 184 188 189 193 194 198 199 203 224 237 243

The frozen solver fails on pivot 255 and pivot 64 in each column and on
three vectors with pivots of 188, 168 and 97, and passes those at 63, 256
and 257, as it should. All twelve bench runs pass on the patched RTL at
both levels (sign-off's bench, 15 of 15 items). The throughput and latency
figures are those of release 1.0 (156 cycles a candidate, 52 to 10,138
cycles).

Lane: metal only
----------------

In the released netlist the compare ``pivot < 64`` is the sign bit ORed
with an ``and4b`` of four terms, each true when a group of magnitude bits
is zero. One term, a ``nor2`` of bits 6 and 7, also feeds the reciprocal's
exponent logic, so it must stay. The compare against 256 only drops that
term from the ``and4b``: its pin can take the net of another of its
inputs, the ``nor2`` of bits 8 and 9. That is a change of one connection
with no new cell, so the ECO is metal only. ``eco/trf_lane_eco1.tcl`` finds
the ``done_singular`` register, walks its fan-in, and finds the term by the
pivot bits it reads, the pin it feeds and the sibling term, stopping if
any of them is not unique::

  eco1: singular register u_solver.done_singular$_DFFE_PP_ (sky130_fd_sc_hd__sdfxtp_1)
  eco1: compare cone of 37 cells
  eco1: low term _28927_ (sky130_fd_sc_hd__nor2_1) drives _03028_
  eco1: low term joins the compare at _28928_/D (sky130_fd_sc_hd__and4b_1)
  eco1: sibling term on _28928_/C, net _03027_, driven by _28926_
  eco1: 1 pin reconnected, 0 cells added, 0 removed, 0 resized, 2 nets routed again, 0 fill cells added, 0 router violations, 0 antenna nets

Only the wires of ``_03027_`` and ``_03028_`` were destroyed and routed
again; a comparison of the two DEFs' NETS sections finds exactly those two
nets changed. The stage takes 5 seconds. Equivalence proves the ECO'd
netlist equal to the synthesized patched RTL (``make eco1-equiv``, 25 s),
and the released netlist against the patched RTL fails (``hit_rd_addr[2]``
differs, 238 points).

Sign-off of ``trf_lane_eco1`` passed 29 checks. Its frozen check finds no
change in ports, pins, pin order, outline, placement, clock tree and base
layers, and its goals hold::

  PASS  frozen       7 of 7 items passed
  PASS  goals        6 of 6 items passed    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2
  SIGNOFF PASS trf_lane_eco1: 29 passed; not applicable: macros, rebuilt, levels, faults, record

Of the lane's views only the GDS, the netlists, the extractions and the
typical Liberty changed (two values by 0.07 ps). The LEF, the slow and fast
Liberty and the mode SDCs are byte for byte release 1.0's.

Lane drop at one placement
--------------------------

Release 1.0 fed the lane's drop at both placements' strap pieces (550),
twice the feed points that any placed lane has. ``trf_lane_eco1`` feeds it
at one set, written by ``eco/feed_points.py`` from the routed lane and top
into ``signoff/trf_lane_eco1.upright.toml`` and ``.mirrored.toml``;
``make eco1-feed-check`` fails if the committed sets differ from the
layouts'.

=================================== ========= ======== ========= =======
Feed                                Points    VPWR     VGND      Run
=================================== ========= ======== ========= =======
both sets (release 1.0)             550       0.0165%  0.0158%   lane-signoff3
upright lanes (u_lane0, u_lane1)    286       0.0168%  0.0165%   lane-eco1
mirrored lanes (u_lane2, u_lane3)   264       0.0182%  0.0168%   lane-eco1-mirrored
=================================== ========= ======== ========= =======

Top: views only
---------------

The top's own database is not changed: ``make eco1-top`` copies the
released top and merges its GDS again with the ECO'd lane's. Its Liberty,
LEF, netlists, SPEF and SDCs are byte for byte release 1.0's. The
release's checks on the top with the ECO'd lanes give release 1.0's
figures::

  PASS tap_spread: 0.089 ns between the taps' mean arrivals (limit 0.150)
  PASS skew: 0.629 ns ... (limit 0.8)
  PASS hold_area: 335 hold cells, 2261 um2, 1.21% of 186817 um2 of cells (limit 2.0%)
  flat-func-ss_100C_1v60-setup 0.091 ns
  flat-func-ff_n40C_1v95-hold 0.010 ns
  sram-hold-func: PASS sram hold func ff_n40C_1v95: 70 pin groups, worst adjusted slack 0.046 ns
  PASS: 24 port groups over 2 corners agree within 10 ps or 2%

Sign-off of ``trf_top_eco1`` passed 29 checks and left two open, both on
the ``tool:`` rows of ``signoff/pending`` (see below). Its levels check
found the lane's run, and its mutants caught 28 of 30 and 19 of 20 with
both benches, as release 1.0's did::

  OPEN  frozen       0 of 1 items passed     error run: frozen.start is the final layout itself
  OPEN  goals        2 of 7 items passed     die_area_um2 5.7761e+06 (at most 5.7762e+06); the five change goals: no figure
  PASS  levels       trf_lane: build/signoff/trf_lane_eco1/report.json says PASS
  PASS  ir           drop/VPWR 0.51156 % (at most 2); drop/VGND 0.49389 %
  PASS  lvs          compared 153291 instances, 17162 nets and 219 ports
  SIGNOFF OPEN trf_top_eco1 (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, faults, record

Flat hold on cand_data[20]
--------------------------

Flat hold at ff is +0.010 ns on ``cand_data[20]`` into
``u_input.pin_data_q[20]``, against +0.118 ns for the same path in the top's
own timing. The data path (0.366 ns), the capture clock (2.155 ns late),
the hold time and the derates are the same in both. What differs is the
register that the port's input delay counts from, which the SDC picks at
the mean clock arrival of the block's registers. The top's own timing sees
each lane as a macro and leaves its registers out, so the mean covers the
top's 3,149 registers (2.023 ns). Flat timing counts all 20,505 registers,
17,356 of them in the lanes, which the top's tree reaches 0.12 ns earlier,
so the mean is 1.922 ns and the reference 0.108 ns earlier. Flat timing
holds the definition of the port budgets and passes, so no margin was
added. Port paths judged on the top alone read input hold about 0.10 ns
too optimistic at ff (0.22 ns at ss), which the integration notes state.

Before and after
----------------

=============================== ================ ================
Figure                          Release 1.0      Release 1.1
=============================== ================ ================
lane setup, ss                  +0.315 ns        +0.315 ns
lane hold, ff                   +0.108 ns        +0.108 ns
lane cells placed               31,578           31,578
lane synthesis cells            29,425           29,551
lane power                      28.62 mW         28.62 mW
lane drop, VPWR / VGND          see above        see above
top setup, ss                   +0.554 ns        +0.554 ns
top hold, ff                    +0.099 ns        +0.099 ns
top cells                       16,130           16,130
top drop                        0.51%            0.51%
flat setup / hold               +0.091 / +0.010  +0.091 / +0.010
tap spread                      89 ps            89 ps
skew across the hierarchy       0.629 ns         0.629 ns
hold cells                      1.21%            1.21%
=============================== ================ ================

The lane's synthesis cells are those of the patched RTL synthesized again
for equivalence; no layout is made from that netlist.

Not checked or open
-------------------

- Sign-off's frozen check of the top stops with ``frozen.start is the final
  layout itself``, because the top's DEF is byte for byte the released one,
  so it gives no figures for the top's goals. The three rows stand in
  ``signoff/pending`` with reasons starting 'tool:', and the byte
  comparison in ``make eco1-top`` (``cmp``) stands in. That comparison
  fails on a copy with one lane moved 20 nm.
- The lane's clock log, which the clock check reads for the lane's
  insertion, is the released lane's, since the ECO left the tree unchanged.
- The new case was generated by searching the model; the RTL was not
  driven with pivots between 64 and 255 in any other way than the new case
  and the solver vectors.
- No run at another thread count.
