Outline at 60%
==============

Release 1.3 takes the lane back to 60% starting utilization and shrinks
the die with it. The RTL, bench, model, cases, clock, modes, ports, port
budgets, memories and partitions are release 1.2's (commit 0e57a89), and
release 1.2's RTL is the frozen RTL of this release. Only the outline, the
pins, the power grid's feed pieces and the flow changed.

All runs were made on 4 threads. The figures come from the layouts that
the flow of commit 24cf18b builds, signed off with ``--record`` at commit
cd1afa7 (runs lane-1.3, flat-1.3 and top-1.3)::

  make synth gds-lane views-lane gds-top check-floorplan check-floorplan-bad check-clock-top clock-insertion
  make check-flow scan xcheck-gates check-scan-inputs check-sram-hold views check-views flat-timing feed-check equiv picture
  signoff run signoff/trf_lane.toml --record
  signoff run signoff/trf_lane.toml -D feed=mirrored --only power,ir --out build/signoff-full/trf_lane-mirrored
  signoff run signoff/trf_top.toml --record

Release 1.2's figures are its own records (runs lane-1.2, flat-1.2 and
top-1.2), except the wire lengths, the placed utilization and the hold
cells of each level, which come from its layouts rebuilt on this machine
from commit 0e57a89 in a worktree (``make gds-top``); those layouts have
release 1.2's cell counts and slacks.

Derivation
----------

The floorplan stage measures 263,609 um2 of cells once every flop is its
scan twin, the same as release 1.2 on this machine (the plan's 263,573 um2
came from another). At 60% of a 1214.40 um core in 2.72 um rows that is
263,609 / 0.60 / 1214.40 / 2.72 = 133.0 rows, so the lane is 133 rows,
1223.60 x 372.64 um (455,962 um2), and starts at 60.00% of its core. Its
width stays, set by the tile.

The top's positions come from one outline script that both the top's
floorplan and the lane's power stage read, from the masters' sizes and the
lane's. The north lanes and banks and the centre band move down with the
shorter lanes: the die is 2549.32 x 2211.36 um (5,637,464 um2), 54.4 um
lower, and every channel is as the review worked out (south lanes to their
hit and weight banks 35.64 and 33.98 um, north lanes 39.94 um, SRAM gaps
59.56 and 60.72 um, the clock channel 40.48 um). No further shrink of the
centre band or a channel was tried.

The met5 straps keep their 61.2 um pitch. Their offset now puts the spine
exactly midway between two straps (release 1.2's left it 1.6 um off, inside
the 5 um that the floorplan check keeps free). In the top's frame VGND lies
at 19.38 + 61.2k um and VPWR at 49.98 + 61.2k; they cross the upright north
lanes (origin 1827.84 um) at 27.54 and 58.14 um of lane height, and the
mirrored south lanes (upper edge 383.52 um) at the same heights with the
nets swapped. The lane carries 528 pieces (264 of each net, release 1.2:
550), and every met5 crossing of all four lanes, 1,056, lands on one.

Pins
----

Every signal pin of both levels is placed by rule in the floorplan
scripts, from queries of the track grids and the SRAM masters' pins
("Floorplan"). The lane's read data pins stand over the SRAM pins they
read, each bank's address and enable follow east of the data, and the
clock stays at the middle of the gap between the banks (509.91 um, as in
release 1.2) with the result port west of it and the reset, scan and job
inputs east of it. At the top, ``cand_*`` and ``fit_*`` are centred on the
centre band and ``clk``, reset and scan stay where release 1.2 had them.
``scripts/pin_moves.py`` lists every pin against release 1.2's routed
DEFs in ``doc/pin_moves.trf_lane.tsv`` and ``doc/pin_moves.trf_top.tsv``
(release 1.2's DEFs copied into ``build/release-1.2/`` from the rebuild of
commit 0e57a89, then ``python3 scripts/pin_moves.py
build/release-1.2/LEVEL/final.def build/LEVEL/final.def
doc/pin_moves.LEVEL.tsv`` for each level):

- Lane: 129 of 131 pins moved along the south edge, none changed layer or
  edge; ``clk`` and ``rst_n``'s neighbourhood stayed within 2.3 um, the
  result port within 69 um, the job port and scan inputs about 98 um
  (they sat over the hit bank's west end), and the read ports up to
  288 um (weight) and 413 um (hit), since release 1.2 had packed them at
  one end of each bank's span.
- Top: ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` did not move, the
  scan pins moved up to 6.4 um within the clock channel (the rule orders
  them by bit), ``cand_*`` moved 100 to 248 um along the west edge and
  ``fit_*`` 100 to 262 um along the east edge.

First layouts
-------------

The first run with two tracks between the gap's pins closed the lane
(setup +0.085 ns, hold +0.102 ns) but stopped the top's route stage: the
mouth of tile 2's SRAM gap held 292 cells (74 of them slew buffers of the
nets into the gap), no diode found a site beside lane 2's ``job_slot[3]``,
and the router left one short at a hit bank's ``dout1[24]``. At global
route the top read -0.331 ns on one end. The congestion map of the lane's
first global route had four cells over capacity by one or two tracks, in
the multiplier columns; the top's had none.

With three tracks between the gap's pins the top routed, but its ECO did
not converge: 31 to 59 pins over slew in every round, and func setup fell
to -5.175 ns after four rounds, so the run was stopped. The slew report
named two causes.

- The spine's gate spreading buffer drove 27 feeds at 0.63 to 0.72 ns.
  The capture registers of a hit bank now line up along its 387 um read
  port, beyond the 350 um within which a gate's registers made one tree,
  so seven more gates hung from the root.
- A lane's result pins showed 0.6 ns. The lane's output buffers were
  ``clkbuf_1`` up to 190 um from their pins: the router's timing repair in
  the clock stage places cells again and had moved and sized them.

The fixes, all in the flow:

- Lane outputs get a ``buf_4`` at the pin (the budgets' driver), and the
  port buffers are kept as dont_touch and fixed once legalized; they now
  stand within 27 um of their pins.
- A gate's registers within 450 um make one tree, and a group over 800 um
  from its tile's tap hangs from the root: tile 2's result registers,
  placed beside lane 3, came 0.77 ns late fed along the channel from their
  tap (skew 1.007 ns, the one run that failed the clock check).
- The core's met4 straps stop 2 um short of an SRAM. One ended 0.38 um
  below hit bank 2, under the edge of ``dout1[24]``, so the router's only
  via onto that pin shorted the SRAM's met3 strip along its edge; rerouting
  the net, first in order or with another seed left the same short.
- A pin that a diode leaves over OpenROAD's antenna ratio gets a buffer of
  its own in the next round, not only at SRAM inputs: a bank interface
  register's reset pin stayed at 459 against 400 of met1 side area.
- Data pins reached from an input port are held to 0.12 ns of hold at ff
  in the top's ECO: flat timing found ``cand_valid`` into the input pin
  register 0.010 ns short at ff where the top's own timing had about
  +0.04 ns.

With these the lane closed at +0.140 / +0.090 ns in the flow and the top's
ECO was clean in its first round. Sign-off's worst paths::

  lane setup  +0.354 ns  u_solver.u_multiplier.product_low[12] to u_solver.scaled_product[6]
  lane hold   +0.104 ns  u_ctrl.id[2] to u_solver.tag[2] (ff)
  top setup   +0.253 ns  fit_ready to u_collector.u_output.data_q[77]
  top hold    +0.022 ns  u_bank_if3.u_result.data_q[21] to u_collector.g_result[3].buffer_q[117] (ff)

The top's hold margin is smaller than release 1.2's (+0.085 ns): the ECO
pads only ends within 0.02 ns at ff, and this one, a result register into
the collector's buffer, had +0.022 ns.

Before and after
----------------

=================================== ======================== ==========================
Figure                              Release 1.2              Release 1.3
=================================== ======================== ==========================
lane outline                        1223.60 x 399.84 um,     1223.60 x 372.64 um,
                                    143 rows, 489,244 um2    133 rows, 455,962 um2
die                                 2549.32 x 2265.76 um,    2549.32 x 2211.36 um,
                                    5,776,147 um2            5,637,464 um2
lane utilization, start and placed  55.8%, 57.0%             60.0%, 61.5%
lane utilization, final             59.0%                    64.5%
lane cells, synthesis and final     27,460 and 29,159        27,460 and 30,250
top cells, synthesis and final      6,570 and 16,115         6,570 and 14,894
lane cell area, final               278,792 um2              283,572 um2
top cell area, final                189,681 um2              185,854 um2
lane setup and hold, sign-off       +0.237, +0.089 ns        +0.354, +0.104 ns
top setup and hold, sign-off        +0.107, +0.085 ns        +0.253, +0.022 ns
flat setup and hold, both modes     +0.054, +0.082 ns        +0.140, +0.040 ns
insertion at ss, latest sink        6.238 ns                 5.998 ns
mean insertion, ss, tt, ff          ss 5.70 ns (sign-off's   5.22, 2.88, 1.93 ns (all
                                    latency), tt and ff not  sinks); sign-off's ss
                                    measured                 latency 5.48 ns
tap spread                          58 ps                    61 ps
skew over both levels               0.643 ns                 0.623 ns
hold cells, lane, top, block        0.12%, 1.23%, 0.28%      0.11%, 0.75%, 0.20%
lane drop, worst rail and placement 0.021%                   0.018%
top drop, worst rail                0.32%                    0.28%
SRAM hold at ff, adjusted           +0.048 ns                +0.057 ns
wire length, lane and top (route)   969,710 and 1,679,307 um 1,003,171 and 1,649,247 um
clock trunk on met5                 2,698 um                 2,684 um
lane power, workload                14.68 mW                 14.86 mW
block power, workload (estimate)    136.98 mW                134.68 mW
view check, 24 port groups          within 6.4 ps            within 4.9 ps
=================================== ======================== ==========================

Release 1.2's hold-cell shares for the lane and the block, its placed and
final utilization and its wire lengths come from its rebuilt layouts; the
rest are its sign-off and check records. The lane's final cell area grew
by 4,780 um2, mostly the ``buf_4`` output buffers and the repair of the
shorter rows, and its workload power by 0.18 mW.

What failed or went unchecked
-----------------------------

- The first layouts failed as described above: the top's route stage
  stopped once on an antenna, once the top's ECO did not converge, and once
  the clock check failed on skew (1.007 ns).
- No further shrink of the centre band or of a channel was tried, so the
  die keeps the topology's channels.
- Release 1.2's tt and ff insertion were never measured, so the before
  column has ss only.
- The lane's workload power is within 0.14 mW of its 15.0 mW goal.
- No run was made at another thread count.
- Sign-off's DRC of the top takes the lanes and SRAMs as black boxes, as
  before; density was not checked.
