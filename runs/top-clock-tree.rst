Top clock tree
==============

Release 1.4 rebuilds the top's clock tree below the taps to cut its power.
The RTL (release 1.2's, commit 0e57a89), bench, model, cases, die, pins,
power grid and the top's floorplan are release 1.3's, and the lane is not
rebuilt: its final DEF, netlist and views are release 1.3's, byte for byte.
Only the top's clock stage and the balancing on the global routes changed.

All runs were made on 4 threads. The figures come from the layouts that
the flow of commit 94747ef builds, signed off with ``--record`` (the lane
at commit 52539c3, whose lane flow is the same) and committed as 05ed9b3
(runs lane-1.4, flat-1.4 and top-1.4)::

  make gds-top check-clock-top check-clock-far-tap equiv-top views check-views flat-timing clock-insertion check-sram-hold feed-check picture
  signoff run signoff/trf_lane.toml --record
  signoff run signoff/trf_lane.toml -D feed=mirrored --only power,ir --out build/signoff-full/trf_lane-mirrored
  signoff run signoff/trf_top.toml --record

Release 1.3's figures are its sign-off records (runs lane-1.3, flat-1.3 and
top-1.3) and its layouts rebuilt on this machine from commit cd1afa7,
whose final DEFs have the md5 sums of its release record.

Breakdown before
----------------

``scripts/power_breakdown.py`` now traces the top's clock tree from the
clock port through buffers, delay cells and gates and splits its cells by
the names that the tree script gives them. On release 1.3's sign-off
instance power (tt, workload) the top's own cells take 25.24 mW and the
tree 14.89 mW:

=============================================== ======= ========
Part (release 1.3)                              Cells   mW
=============================================== ======= ========
trunk, root, arms, branches, taps               16      0.861
feeds and spreading buffers (distribution)      283     5.685
balancing chains                                353     1.610
gates                                           54      0.225
leaf drivers and the heads of root gates        126     1.904
subtrees of the tree builder                    447     4.604
=============================================== ======= ========

The four lanes' clock costs under 1 mW of this. The rest went to a
private feed and chain for each of 106 leaves and gates, every cell of
them but the chains a ``clkbuf_16``, and to the gates beside the root with
their feeds behind them.

What the first layouts showed
-----------------------------

The new tree was tried at the clock stage on release 1.3's placement,
judged by the stage's arrivals and by an estimate of the tree's power on
the placement's wires with release 1.3's activity at each gate (a script
outside the repository, which gave 15.08 mW for release 1.3's tree
against sign-off's 14.89 mW). Each trial's fixes went into the next.

- Sized to a slew of 0.30 ns, 315 of 443 clock cells came out as
  ``clkbuf_4``, about 0.45 ns a stage at ss, and the centre band's far
  ends landed up to 1.9 ns later than the target (5.556 ns) with no
  balancing delay at all; tile 0's far groups were 0.47 ns late. The
  distributions' legs are now held to 0.15 ns and the rest to 0.25 ns,
  and each leaf driver is merged with the tree builder's root buffer
  beside it, which saves a stage.
- The centre band was then 0.26 ns late at most. A leg repeater with its
  branches on it (13 loads, 0.33 ns of slew) took 0.5 ns, so branches now
  leave through a local buffer beside each point, and the centre band's
  legs start at the root itself, without a spreading buffer: the root's
  load moved the taps, and so the target, 0.12 ns later.
- Tile 0's result registers, placed beside lane 1 about 600 um from tap
  1, then landed 0.11 ns late from tile 1's distribution. Review item R20
  allows the centre band's distribution for such a group, so a group in a
  lane's channel more than 450 um from its tile's tap hangs from it, and
  the centre band gained legs between the hit banks to the middle of both
  lanes' channels. Those legs took the branch repeaters of the far groups
  from 61 cells to 18.
- A trim for each branch cost 158 delay cells; trims ahead of each
  point's local buffer for what all its branches lack took that to 47. A
  trim at the point ahead of a 250 um wire took twice its estimate and
  the rounds swung between too much and none (0.73 ns left), so a trim
  now stands beside the pin it feeds, a long branch starts with a
  repeater at its point, and after four rounds the balancing delays stay
  and only the trims move.
- A gate of 260 registers got three levels from the tree builder, 0.4 ns
  more than two, so register groups and a gate's copies hold at most 96
  registers.

The first routed layout of these settings (commit b9d99f9) closed in the
flow (setup +0.486 ns and hold +0.069 ns in its final stage; skew 0.595 ns
over both levels, 35 ps between the taps and 5.975 ns at the latest sink
in the clock check). Sign-off gave setup +0.455 ns and hold +0.070 ns (its
worst paths were not kept) and failed one check, clocks: at the typical corner 96 of
the top's 3,166 register clock pins had more than 150 ps of slew, at most
162.93 ps (``u_bank_if1.u_result.spare_q[17]``). The tree's slew target
went from 0.25 to 0.21 ns at ss, which gave 131 ps at most. That layout
left the SRAM hold check 0.002 ns at hit bank 3's write address, since
the flow's hold repair reads the SRAM's negative library hold time, which
the check takes as 0. The top's ECO now gives SRAM inputs under 0.12 ns of
hold at ff a delay cell, as it does input ports' data pins (16 cells,
+0.065 ns). A late branch behind a shared trim could not be mended once
only the branches' trims moved, so the points' trims now move until the
eighth round (skew 0.681 to 0.648 ns).

On the final settings the global routes' balancing left every branch
within 0.182 ns of 5.823 ns. The tree has 28 points of distribution; 18 of
the 54 gates got 35 copies in all, 77 of the 89 gates are ``sdlclkp_1``
and 12 ``sdlclkp_2``, and 20
register groups have leaf drivers. The project's equivalence found no
relation between the registers from power-up (a copy's latch may start
apart from the original's), and proves the top equal to the RTL from the
specified reset of three cycles; sign-off's equivalence passed on the
copies as they stand.

Sign-off's worst paths::

  top setup  +0.516 ns  fit_ready to u_collector.u_output.ready_q
  top hold   +0.043 ns  u_lane2 (its view's hit read address) to u_bank_if2.hit_read_address_q[0] (ff)

Before and after
----------------

=================================== ======================== ==========================
Figure                              Release 1.3              Release 1.4
=================================== ======================== ==========================
top's clock tree, breakdown         14.89 mW, 1,279 cells    7.38 mW, 625 cells
tree: trunk, arms, branches, taps   0.86 mW, 16 cells        0.86 mW, 16 cells
tree: distribution                  5.69 mW, 283 (feeds)     2.51 mW, 71
tree: balancing delay               1.61 mW, 353 (chains)    0.85 mW, 118
tree: gates                         0.23 mW, 54              0.33 mW, 89
tree: leaf drivers                  1.90 mW, 126             0.46 mW, 20
tree: subtrees                      4.60 mW, 447             2.38 mW, 311
top's own cells, power              25.24 mW                 17.72 mW
block power, workload (estimate)    134.68 mW                127.16 mW
top cells placed, cell area         15,007, 185,854 um2      14,501, 170,030 um2
insertion at ss, latest sink        5.998 ns                 6.013 ns
mean insertion, sign-off, ss tt ff  5.48, 3.05, 2.05 ns      5.47, 3.05, 2.03 ns
mean insertion, all sinks           5.22, 2.88, 1.93 ns      5.25, 2.90, 1.94 ns
tap spread                          61 ps                    31 ps
skew over both levels               0.623 ns                 0.648 ns
skew, derates, no shared credit     1.148 ns                 1.188 ns
sign-off's clock skew and slew      0.536 ns, 95.6 ps        0.689 ns, 132.5 ps
hold cells, lane, top, block        0.11%, 0.75%, 0.20%      0.11%, 0.70%, 0.19%
top setup and hold, sign-off        +0.253, +0.022 ns        +0.516, +0.043 ns
flat setup and hold, both modes     +0.140, +0.040 ns        +0.140, +0.074 ns
SRAM hold at ff, adjusted           +0.057 ns                +0.065 ns
top drop, worst rail                0.28%                    0.21%
wire length, top (sign-off)         1,649,260 um             1,573,100 um
clock trunk on met5                 2,684 um                 2,723 um
view check, 24 port groups          within 4.9 ps            within 4.4 ps
=================================== ======================== ==========================

The tree's figures are ``scripts/power_breakdown.py`` on each release's
sign-off instance power (tt, workload). Sign-off's clock skew is its own
figure over the top's registers; the clock check's skew is over all
20,542 sinks of both levels. Clock pin slew at tt rose with the smaller
cells and stays within sign-off's 150 ps. The top's hold margin at ff is
+0.043 ns, on a lane's hit read address into its bank interface.

What failed or went unchecked
-----------------------------

- The trials above were made at the clock stage; the estimates that guided
  them come from a script outside the repository, and only sign-off's
  breakdown is a figure of record.
- The tree's balancing leaves branches up to 0.182 ns from the target on
  the global routes (release 1.3's chains, about 0.07 ns), and the skew
  over both levels rose from 0.623 to 0.648 ns; the derated figure rose
  from 1.148 to 1.188 ns rather than falling as the plan expected, since
  most of it is the derate on six nanoseconds of insertion.
- The first sign-off (top-tree-slew) failed on clock slew at tt, as
  described above.
- Eleven clock nets stay over their slew targets at the clock stage with
  the largest size; sign-off's slew limits pass.
- The project's equivalence of the top now starts from the reset; from
  power-up it is inconclusive on the gate copies.
- No run was made at another thread count, and density was not checked.
