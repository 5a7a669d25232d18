Midnightblue-TRF plan
=====================

Midnightblue-TRF refits the track candidates of one tracker sector with a
robust M-estimator and returns refined helix parameters in candidate order.
Each trigger chip has one refitter, so the detector uses 24 of them. The
block runs at 120.24 MHz, three times the 40.08 MHz bunch-crossing clock,
in the sky130 high-density cells, and must sustain one candidate with 16
measurements every 160 cycles.

We split it into a top level, ``trf_top``, which holds the ten SRAMs and
the logic that parses, dispatches and collects, and a lane partition,
``trf_lane``, which is hardened once and placed four times. This document is
the specification of both levels. The port behaviour is given in "Midnightblue-TRF
interface" and the arithmetic in "Fixed-point fit"; the floorplan's
derivation is in "Floorplan" and the port budgets in "Constraints".

Data flow
---------

A packet arrives on the west edge as 64-bit words: a two-word header and one
word for each hit. ``trf_input`` takes the words through a skid buffer,
counts hits, stores at most eight and at most the header's count, and flags
a count that disagrees with ``cand_last``. ``trf_dispatch`` picks the lane
with the fewest occupied slots, reads the module's constants from both
geometry banks in one cycle, and writes the candidate's context and three
words for each hit into the lane's next slot of its hit bank. It then gives
the lane a job. A hit word turns into three 32-bit writes, so ``cand_ready``
falls while they are pending.

A lane runs four passes of iteratively reweighted least squares on its
candidate. In each pass ``trf_lane_fetch`` reads the stored hits,
``trf_residual`` predicts each measurement from the current parameters and
normalizes the residual by the hit's resolution, the lane reads the weight
for that residual from its weight bank, and ``trf_mac_array`` accumulates
the weighted 4x4 normal equations. ``trf_solver`` then solves them by a
square-root-free Cholesky factorization and updates the parameters. After
the fourth pass the lane returns a 128-bit result in four beats.

``trf_collector`` keeps an order queue of the lane that holds each
candidate and returns results in packet order on the east edge.
``trf_config`` handles configuration packets behind a barrier: it waits
until every earlier result has left, writes the geometry or weight tables,
and returns an echo word. Candidates behind it wait.

Units
-----

============== ====================================================================
Unit           Function
============== ====================================================================
trf_input      west skid buffer, packet parser, framing flags
trf_dispatch   lane choice, geometry read, slot writes, job issue, ``cand_ready``
trf_config     configuration barrier, table writes, echo
trf_bank_if    the top's registers between one lane and its two banks
trf_collector  order queue (64), result buffer for each lane, east skid buffer
trf_lane_ctrl  job handshake, pass sequencer, result beats
trf_lane_fetch hit and weight read addresses, fixed-latency alignment
trf_residual   prediction, residual, normalized residual, scaled row (3 multipliers)
trf_mac_array  ``COLUMNS`` multipliers, sixteen 40-bit accumulators
trf_solver     LDL^T solve with two multipliers and a reciprocal unit, update
============== ====================================================================

Memories
--------

Every memory is a 1RW+1R kit macro at the top level.

============== ================================== ===== ================ ==============
Bank           Macro                              Count RW port          R port
============== ================================== ===== ================ ==============
hit            sky130_sram_2kbyte_1rw1r_32x512_8  4     dispatcher       lane
weight         sky130_sram_1kbyte_1rw1r_32x256_8  4     configuration    lane
geometry       sky130_sram_2kbyte_1rw1r_32x512_8  2     configuration    dispatcher
============== ================================== ===== ================ ==============

A hit bank holds 16 slots of 32 words, which is the lane's depth: 8 words
of context (3 used) and 24 words for eight hits of three words. With 16
slots in each of four lanes, 64 candidates can be held, and the order queue
is 64 deep to match. The weight bank holds one 64-step table for each of
the four passes. The two geometry banks hold 512 modules, one 32-bit word
each, and are read together in one cycle.

The SRAMs present read data after the falling edge and have typical
Liberty only. Each read therefore goes from the SRAM's output straight into
a top register at the next rising edge, with half a period less the clock's
duty-cycle range against an access time that is an estimate. The
constraints scale the SRAMs' arcs by stated factors for the slow and fast
corners (Constraints, Clock and variation), and timing figures on these
paths are still marked as estimates.

Lane read latency
-----------------

A lane read is four cycles from the lane's address register to its input
register, against a limit of five:

===== ===========================================================
Cycle Register
===== ===========================================================
0     lane address register (``hit_rd_addr``, ``wgt_rd_addr``)
1     top address register in ``trf_bank_if``
2     SRAM input latch; data out after the falling edge
3     top data register beside the SRAM
4     lane input register
===== ===========================================================

Assertions in ``trf_lane_fetch`` and ``trf_bank_if`` check this latency in
every bench run.

Sizes
-----

The first estimate put a lane at about 19,000 cells. No value of
``COLUMNS`` comes near it (see Sizing below), and at the chosen value of 4
the lane synthesizes to 29,425 cells, so the plan now takes its sizes from
the measured runs on the frozen RTL. The lane outline and the die follow
from them as "Floorplan", section "Outline at RTL freeze", derives them.

====================== =============================== ================================= ===============
Item                   Original estimate               Corrected plan                    Source run
====================== =============================== ================================= ===============
lane cells             19,000                          29,425 from synthesis,            lane-signoff3
                                                       31,578 placed
top cells              20,000                          7,221 from synthesis,             top-signoff3
                                                       16,130 placed
total cells            96,000                          124,921 from synthesis,           lane-signoff3,
                                                       142,442 placed                    top-signoff3
hit and geometry banks 1.71 mm2 (6 x 683.1 x 416.54)   1.71 mm2                          macro outlines
weight banks           0.76 mm2 (4 x 479.78 x 397.5)   0.76 mm2                          macro outlines
lane outline           about 1223 x 336 um, 0.41 mm2   1223.60 x 372.64 um, 0.456 mm2    lane-1.3
die                    about 2620 x 2130 um, 5.5 mm2   2549.32 x 2211.36 um, 5.64 mm2    top-1.3
====================== =============================== ================================= ===============

Top cells leave out the ten SRAMs and the four lanes. Placed cells are the
final stage's count, with scan cells, the clock trees and repair buffers.
The total is four lanes and the top. The lane at ``COLUMNS`` = 4 measured
30,157 cells in run lane-sizing, before the lane's last RTL change. The
cell counts are release 1.0's; release 1.2's clock gates took the lane to
27,460 cells from synthesis, and release 1.3 sizes its outline from them
at 60% (133 rows). The lane is 37 um taller than planned, so the die is
taller too.

Cycle budget of a lane
----------------------

A measurement needs 20 products on the columns (four weighted row terms,
the weighted residual, ten matrix terms, four right-hand-side terms and
chi-square). Each measurement takes a fixed round of
``P = ceil(20 / COLUMNS)`` cycles, so every accumulator is fed by one fixed
column and needs no product multiplexer. Sixteen measurements take
``16 P`` cycles, which equals the plan's ``ceil(320 / COLUMNS)`` at
``COLUMNS`` of 1, 2, 4 and 5. The latencies below are those of the RTL, for
an 8-hit candidate at ``COLUMNS`` = 4 (P = 5):

=========================================== ============== =============
Step                                        Cycles         Plan
=========================================== ============== =============
job taken to first pass (3 context reads)   8
pass fill before the first measurement      21             about 24
accumulation of 16 measurements             80             64 at 5 cols
drain and hand-over to the solver           9
one pass, ``25 + (2n + 1) P`` for n hits    110
solve, hand-over to result                  60             at most 70
result to the next pass                     1
one candidate, fourth solve overlapped      632            562
=========================================== ============== =============

Four lanes then take 158 cycles a candidate by this budget, against the
goal of 160. The bench's workload run measures 156 over its window from
the 32nd result to the last, and 158 over the whole run. A singular pivot
ends a solve early, in 3 to 42 cycles.

The solver has one multiplier, not the two of the first plan. Its latency
is set by the dependent chain of four reciprocals and ten products, and a
second multiplier would save one cycle for about 2,000 cells.

Sizing
------

``COLUMNS`` is the sizing parameter: multiplier columns in each lane, 1 to
6. The lane was synthesized at the ss corner at every value by ``make
sizing`` (run record "Lane sizing"):

======== ======== =============== ====================== =================
COLUMNS  Cells    P (cycles)      Lane cycles/candidate  Cycles/candidate,
                                                         four lanes
======== ======== =============== ====================== =================
1        26,035   20              1652                   413
2        27,011   10              972                    243
3        28,570   7               768                    192
4        30,157   5               632                    158 (156 run)
5        30,533   4               564                    141 (140 run)
6        32,069   4               564                    141
======== ======== =============== ====================== =================

No value reaches the planned 19,000 cells. The solver alone takes about
10,100, which the plan's estimate did not hold, and the registers are kept
one for one with the RTL for sign-off's comparison. The nearest value,
``COLUMNS`` = 1, would cost two and a half times the goal of 160 cycles a
candidate. We set ``COLUMNS`` = 4, the value nearest 19,000 cells that holds
the goal. Its margin is small (158 against 160), and ``COLUMNS`` = 5 would
give 140 for about 380 more cells a lane.

Clocking
--------

There is one clock, ``clk``, entering at the south-west corner, with no
generated or virtual clock in any mode. The top's tree is scripted:

- a trunk from the corner up a 40 um channel along the west edge on met4,
  holding the trunk's buffers, then along the spine to the root at the die
  centre on met5, in a track kept free of power straps;
- H-tree arms on met5 to the two tile gaps, then met4 branches through the
  gaps between each hit bank and weight bank;
- four taps, one under each lane's bank-facing edge, each driving the
  lane's ``clk`` pin and its tile's distribution;
- below the taps and the root, one distribution for each tile and one for
  the centre band, from which every gate and register group of the top
  hangs (described below).

Every top sink is balanced to the lanes' registers, not to the taps. The
planned insertion is about 2.5 ns of trunk, 1.2 ns of arms and branches and
1.5 ns inside a lane, 5.2 ns in all against the 7.5 ns limit. The spread at
the four taps is held to 150 ps and the skew over every register and SRAM
clock pin of both levels to 0.8 ns.

Skew and tap spread are judged at the slow corner with the constraints'
5% derates. For a pair of sinks, the latest late arrival at one less the
earliest early arrival at the other, less the credit of the clock path the
two share (the late less the early arrival at the output of their last
common cell), is the pair's figure; the skew over both levels is the worst
figure over every pair of sinks, and the tap spread the worst over the four
lane clock pins. A lane's registers count at its clock pin's arrival plus
the routed lane's own earliest early and latest late insertion from its
final stage report, and a pair inside one lane takes credit only to the
lane's pin. The top's clock check (``make check-clock-top``) computes both,
tree node by tree node. A lane's own skew is the spread of its registers'
arrivals at the slow corner, which sign-off reports.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` behind ``trf_clock_gate``,
with the test enable on ``scan_en``, so every clock runs in ``shift``. Each
gate's enable comes from a register with a reset or is forced on while
reset is held, so no gated clock is unknown after reset. Release 1.0 gated
the lane's column pipelines, accumulators and solver. Release 1.2 gates
where the workload power goes (run record "Power recovery"):

- in a lane, each register group that loads only on a stage's valid, each
  accumulator group on its own phase and the solver's stages on their own
  valids, each gate at the root of its group's subtree so that the buffers
  below it stop too;
- at the top, the collector's result buffers, the parser's and
  dispatcher's data registers and the bank interfaces' address and write
  data registers, each enabled by the valid or select that loads it;
- each SRAM port's clock pin, enabled by the registered select that drives
  its ``csb`` pin. The gate's latch holds the enable through the cycle, so
  an access sees both edges.

The lanes' port registers, the top's edge pin registers and the registers
that capture SRAM outputs stay on the free clock. A capture register takes
the macro's output in the cycle after its select, so gating it by that
select would load it a cycle early.

From release 1.4 the top's tree below the taps is shared, gated and sized
to its load (run record "Top clock tree"):

- Each tile has one distribution, fed from its tap: a spreading buffer
  beside the tap, with the tile's balancing delay ahead of it, and a leg of
  repeaters along the lane's channel each way. The centre band has one fed
  from the root: legs up and down the gap between the geometry banks to the
  channels beside them, along both channels, down the west and east ends,
  and on between the hit banks to the middle of the lanes' channels. Its
  far ends are the latest of the top's sinks, so it starts at the root
  itself and carries no balancing delay.
- A branch leaves a distribution at the point nearest to where it goes,
  through a local buffer beside that point. Branches that land early get a
  trim of clock delay cells: ahead of the local buffer for what all of a
  point's branches lack, and for each branch the rest, beside its first
  cell. Every distribution aims at the same arrival, the mean of the taps
  plus the lane's insertion.
- Every gate stands beside its sinks and hangs from the distribution of the
  region in which they lie, whatever unit it belongs to, so the tree below
  it stops when it is closed. A gate whose registers the placer spread
  apart is cloned, one copy beside each group of them (within 450 um, and
  at most 96 registers), each copy the same cell with the same enable and
  its test enable on ``scan_en``. A group in a lane's channel more than
  450 um from its tile's tap, such as tile 0's result registers beside lane
  1, hangs from the centre band's distribution, since a head and trims can
  only add delay. The tree script stops with an error on a branch that
  lands later than the target with no balancing delay ahead of it (``make
  check-clock-far-tap`` shows it on groups fed from the far tap).
- Registers that no gate holds are grouped in the same way under a leaf
  driver, and the tree builder makes the subtree below each leaf driver and
  gate.
- Each clock cell below the taps is the smallest of ``clkbuf_4``,
  ``clkbuf_8`` and ``clkbuf_16`` that holds its net's slew to 0.25 ns at
  the slow corner, and to 0.15 ns on the distributions' legs, and each gate
  the smallest ``sdlclkp`` that does. The balancing delay is built from
  ``clkdlybuf4s50``, ``clkdlybuf4s25`` and ``clkdlybuf4s15`` cells, with a
  ``clkbuf_2`` for the last step. ``clkbuf_16`` stays on the trunk, arms,
  branches and taps.

From release 1.5 the lane's tree is scripted too (run record "Lane clock
tree"). Two roots beside the lane's ``clk`` pin, one for each side, drive
points, each at the centre of a group of up to ten gates and leaf drivers.
Every gate stands beside its registers; the tree builder makes the
subtrees below gates and leaf drivers in clusters of up to 40 registers
within 400 um; the trims stand below the gates, where they pulse only when
the gate opens. The top's global-route balance reads the routed lane's
insertion.

Release 1.6 balances the lane's tree finer (run record "Lane clock
balance"):

- A gate is copied only where the clock power estimate shows a gain, its
  workload duty times the gated wire saved against 8.3 uW for the copy at
  the full rate. None of the 75 gates gains, so none is copied.
- Every branch keeps at least 0.2 ns of trim of its own, taken from the
  balancing delays and points' trims above it, and the lane is aimed that
  much after its latest branch with no balancing delay, 2.58 ns from its
  pin at the clock stage. That is later than the 2.25 ns that the top's
  tiles reach, so the top's tiles still balance to it.
- At the clock stage a fine balance tries each branch's trims in the
  library's clock buffers and delay cells, a cell more or less, and its
  subtree root's and gate's sizes.
- The routed lane's ECO trims each branch again to the routed mean on its
  extracted wires, by its trims' and gate's masters or by dropping a trim,
  so that no cell or wire is added, and a cell grows only where free sites
  lie beside it.

Release 1.7 keeps that tree and moves its balance to the cause of its
lateness (run record "Lane clock lateness"):

- The tree is sized on the platform's layer values, as before, and
  balanced on estimates that foretell the kit's extraction at the slow
  corner. On the platform's values the routed branches had landed 0.05 to
  0.25 ns after their aim, the clock wire carrying about a fifth more
  capacitance than estimated; on the kit's rules they land -0.03 to +0.10
  ns from it. Every branch keeps 0.2 ns of trim, the fastest trim and that
  error.
- No point carries a trim, so all balancing delay below the heads runs
  below the gates, at their duty.
- A copy of the gate that holds the lane's aim is weighed by the top's
  balancing delay that an earlier lane saves, 211 uW a ns for each lane,
  against 8.3 uW a copy. The measurement gate and column 0's gate keep
  their groups apart (three copies in all), and the lane is aimed at 2.56
  ns from its pin at the clock stage (release 1.6: 2.58 ns on an estimate
  0.13 ns early; 2.73 ns in its terms now).
- Free registers' groups of fewer than 24 join the nearest group within
  400 um, since each group is a full-rate branch.
- Setup is repaired to 0.15 ns at the lane's clock and global route
  stages, the floor that flat timing needs, since flat timing follows the
  flow's lane slack, and to 0.2 ns in its ECO, since sign-off reads the
  lane's input paths only 0.05 ns better than the flow.

Release 1.8 balances the top once more on its routed and extracted tree,
since the derated skew and tap spread leave little room (run record
"Clock skew with derates"):

- The first step of the top's ECO gives each tap and the branch buffer
  ahead of it the masters, of ``clkbuf_16`` and ``clkbuf_8``, that bring
  the tap nearest the latest one.
- It then sets every branch's trims, gate or leaf driver as the lane's fine
  balance does, with trims added or taken away, toward the mean tap plus
  the routed lane's mean insertion. The ECO legalizes and routes again
  every cell and net that changed.
- In the lane's fine balance at the clock stage a late branch also tries a
  shorter trim with a small buffer in place of its last trim, since the
  delay masters step by up to 0.3 ns.
- In the lane's routed ECO a branch still more than 0.05 ns off after the
  two passes in place may take any master without free sites beside it;
  the legalizer places it and every branch is trimmed in place once more.
- Column 1's gate keeps its two groups apart as well, since its copy is
  worth 25 uW of the top's balancing delay a lane against 8.3 uW. The
  solver's gate stays whole: its four groups would take three copies, 24.9
  uW, for at most 9.8 uW.

The block's workload power is the top's own cells, four lanes and 5 mW for
each of the ten SRAMs. Against release 1.6's guard of 127.1 mW, with 50 mW
for the SRAMs, the top and four lanes have 77.1 mW: each lane at most 14.84
mW with the top at release 1.5's 17.74 mW, and at most 14.77 mW at release
1.6's 18.01 mW, so the block's guard binds before the lane's 14.85 mW.

The clock check follows gate outputs and counts the registers and SRAM
clock pins behind them, and never a gate, as sinks. From release 1.3 the
floorplan scripts place the pins of both levels by rule ("Floorplan").

Reset
-----

``rst_n`` asserts asynchronously. ``trf_reset_sync`` releases it after two
registers on ``clk``, and a register behind it drives the top's control
reset and each lane's ``rst_n``. The ``test_mode`` bypass follows that
register. Datapath registers have no reset. The minimum reset length is
three cycles, as the interface document states.

Test
----

Every flip-flop is replaced by its muxed-D scan twin (``sdfxtp``,
``sdfrtp``) after synthesis, and chains are stitched by location after
global placement: two in each lane and eight at the top. Chain k runs from
``scan_in[k]`` into chain k mod 2 of lane k/2, through a lock-up latch
(``dlxtn``) in the top, and into a segment of top registers whose last
register drives ``scan_out[k]``. In ``shift`` mode ``scan_en`` and
``test_mode`` are 1, in ``func`` both are 0.

Power
-----

Lanes have met1 rails and met4 straps with their supply pins on met4. The
top has met4 straps over its standard-cell areas and met5 straps across the
whole die, which join the lanes' met4 pins and the SRAMs' met4 rings. The
supply is fed at the met5 strap ends on the west and east edges. The static
drop limit of 3% on each rail is shared as 2% in the top and 1% inside a
lane, because the two drops add. Each SRAM is taken at 5 mW.
