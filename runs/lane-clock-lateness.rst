Lane clock lateness
===================

Release 1.7 is the third attempt at the power guards that release 1.6 set
before its first layout (the lane's tree at most 3.72 mW, the lane at most
14.85 mW, the block at most 127.1 mW), with the lane's balance and both
levels' margins held. It keeps release 1.6's RTL (release 1.2's, commit
0e57a89), bench, model, cases, die, floorplans, pins, power grids, the
top's trunk, arms, branches and taps, the lane's roots, points, gates
beside their registers, leaves, fine balance, routed ECO and skew
definition. The lane changes from its clock stage on; the top re-balances
to the routed lane. All runs were made on 4 threads. The figures of record
come from the layouts that the flow of commit 209c2a6 builds, signed off
with ``--record`` (runs lane-1.7 and top-1.7)::

  make build/trf_top/final.gds gds-lane check-clock-top flat-timing clock-insertion check-sram-hold check-views
  make picture clock-map clock-wire clock-stages
  signoff run signoff/trf_lane.toml --record
  signoff run signoff/trf_top.toml --record

The before figures are release 1.6's sign-off records and its layouts as
rebuilt on this machine (final DEFs with the md5 sums of the release
record). The trials were made in worktrees of their own, each one change
or a stated set from the flow named, on the same placement, and judged on
the routed lane by ``flow/clock_leaves.tcl``'s leaf table and, where
named, by sign-off's ``--only power,clocks``.

Where the lateness came from (R29)
----------------------------------

``make clock-stages`` dumps every stage of the lane's clock network at ss,
nominal, with ``flow/clock_stages.tcl``: each clock cell's master, place,
input arrival and slew, delay, load and wire capacitance and the wire
delay to its loads, and each register pin's arrival. ``scripts/
clock_stages.py`` splits each register's change of arrival between two
such tables by stage and sums it by branch. On release 1.6's lane, the
clock stage's estimate (its ``clock.odb``, platform's layer values, as the
balance saw it) against the routed and extracted lane before the ECO (its
``route.odb`` and ``route.ss_100C_1v60.spef``), both with the same 544
clock cells and masters::

  mean register arrival 2.579 ns in A, 2.709 ns in B, change +0.129 ns
  mean change at the registers by stage (ns): root_cells +0.0346, root_wires -0.0010,
    dist_cells +0.0265, dist_wires +0.0025, trim_cells +0.0120, trim_wires -0.0000,
    branch_cells +0.0158, branch_wires +0.0001, subtree_cells +0.0332, subtree_wires +0.0010
  branch change (B - A) from +0.053 to +0.250 ns, mean +0.132, standard deviation 0.054 ns

============ ====== ================ ================ ============== ==============
stage        cells  delay, ns        input slew, ns   load, fF       wire, fF
============ ====== ================ ================ ============== ==============
roots, heads 5      0.271 -> 0.286   0.088 -> 0.092   65.4 -> 76.0   53.8 -> 64.4
points       11     0.375 -> 0.400   0.187 -> 0.207   76.4 -> 87.2   49.9 -> 60.7
trims        94     0.325 -> 0.333   0.111 -> 0.121   6.0 -> 6.4     1.0 -> 1.5
gates        81     0.303 -> 0.319   0.184 -> 0.207   5.4 -> 6.2     2.6 -> 3.4
subtrees     353    0.338 -> 0.356   0.141 -> 0.156   63.3 -> 71.3   37.7 -> 45.8
============ ====== ================ ================ ============== ==============

(means over the stage's cells, estimate -> routed; the register clock pins'
slew went from 0.167 to 0.183 ns.)

- 0.126 of the 0.129 ns is in the cells' delays and 3 ps in the wires'
  own delay. Every stage's wire carries about a fifth more capacitance in
  the extraction than in the estimate, so each cell drives a heavier load
  and its output, and the next cell's input, is slower; over seven stages
  that adds up.
- The placement did not move it: the same estimate on the routed lane's
  placement gives the clock stage's figures to the picosecond (385
  registers and 7 clock cells moved by legalization after the tree).
- The routing layers did not move it either. ``set_wire_rc -clock -layer
  met1`` in place of the platform's met3 changes no figure, since the
  router prices clock wire by the layers that routing will take and not by
  ``set_wire_rc -clock`` (tools notes); the issue's candidate, a met3
  estimate against met1 and met2 routes, does not hold. The wires' own
  delay, where the layers' resistance would show, changed by 3 ps in all,
  in line with the review's Elmore sum of 17 to 51 ps.
- With the kit's extraction rules for the slow corner in the estimate (the
  router's own command, through the hook ``tools/estimate_rules.tcl``),
  the same placement estimates 2.712 ns against the routed 2.709 ns, each
  branch -0.052 to +0.085 ns from its routed figure (standard deviation
  0.040 ns).
- The error grows with the wire: a branch of long wires lands furthest
  off. Two branches, the register nearest each branch's routed mean
  (estimate / routed)::

    u_solver.g_work[5] (40 registers, +0.250 ns)
      clk_west_dist_root          clkbuf_16  0.393/0.432 ns  slew 0.170/0.176  load 137.0/173.1 fF  wire 120.0/156.1 fF
      clk_west_dist_point4_local  clkbuf_8   0.414/0.459     slew 0.232/0.284  load  73.9/ 88.1     wire  36.3/ 50.5
      gate                        sdlclkp_2  0.396/0.436     slew 0.213/0.249  load  14.0/ 18.3     wire  11.9/ 16.2
      trim_0                      clkbuf_1   0.210/0.229     slew 0.144/0.172  load   5.0/  5.5     wire   0.8/  1.3
      clkbuf_0__00039_            clkbuf_8   0.345/0.378     slew 0.111/0.120  load  66.5/ 82.7     wire  54.1/ 70.2
      clkbuf_leaf_2__00039_       clkbuf_8   0.377/0.426     slew 0.194/0.234  load  63.2/ 80.3     wire  42.6/ 59.7
      register arrival 2.569/2.819 ns
    u_residual.u_predict_product (75 registers, +0.053 ns)
      clk_east_dist_root          clkbuf_16  0.386/0.407     slew 0.086/0.088  load 170.9/186.7     wire 147.9/163.7
      point3 trim_0               clkdlybuf4s15_1 0.471/0.476 slew 0.285/0.301 load 8.1/8.1          wire   0.2/  0.2
      clk_east_dist_point3_local  clkbuf_16  0.342/0.350     slew 0.137/0.137  load  97.1/105.4     wire  67.4/ 75.8
      gate                        sdlclkp_2  0.302/0.308     slew 0.173/0.185  load   2.9/  3.0     wire   0.6/  0.8
      trim_0                      clkbuf_2   0.176/0.178     slew 0.064/0.065  load   4.6/  4.7     wire   0.4/  0.6
      clkbuf_0__00009_            clkbuf_8   0.292/0.293     slew 0.060/0.061  load  50.6/ 50.9     wire  26.9/ 27.3
      clkbuf_leaf_0__00009_       clkbuf_16  0.332/0.338     slew 0.155/0.156  load  79.4/ 85.3     wire  34.8/ 40.7
      register arrival 2.576/2.630 ns

The cause is the estimate's wire capacitance: the platform's layer values,
fitted to other sky130 blocks, give this lane's clock wires about a fifth
less than the kit's extraction. The fix is an estimate that foretells the
extraction where the tree is balanced.

The repair trial's spread
-------------------------

Release 1.6's trial repaired setup to 0.2 ns at the clock and global route
stages (and the ECO's floor to 0.2 ns here, which the trial's record does
not state; 31,312 cells and 0.239 ns of spread in the leaf table, against
the trial's 30,937 and 0.282 ns). Against the signed-off layout:

- Before the ECO its routed tree is release 1.6's within -0.032 to +0.057
  ns by branch (standard deviation 0.011 ns): data repair with every clock
  cell fixed barely moved the clock.
- After the ECO, -0.044 to +0.122 ns (standard deviation 0.024 ns). The
  trial's ECO grew 19 leaf buffers over the slew limit and legalized 6 of
  them where no site was free beside them, up to 113 um away
  (``clkbuf_leaf_2__00055_``), resized 207 cells against 102 and routed
  543 nets again against 197. The rerouted subtrees moved their branches
  after the balance had been set on the wires before.

So the trial's spread came from the ECO's moves on a routed tree that sat
0.13 ns after its aim and needed large corrections, not from the repair
itself.

The fix
-------

Commit 643a581, with the hook in commit b03555d (tools) and
the tables in commit e9ac600:

- The tree is balanced on estimates that foretell the extraction at ss
  (the kit's ``rules.openrcx.sky130A.max.calibre``); it is still sized on
  the platform's values, where its slew targets were set and where the
  routed lane met sign-off's 150 ps clock slew limit at 140 ps. Sized on
  the rules, the same tree took 178 ``clkbuf_16`` against 130 (trial t02:
  tree 3.886 mW). Data paths are repaired on the platform's values as
  before: on the rules the clock stage's repair resized 10,690 cells
  against 6,442 and left 32,523 cells (trial t1) for setup of +0.358 ns at
  the route stage against a margin of 0.2.
- Trim room from the measured error. On the new estimate each branch lands
  -0.032 to +0.103 ns from its clock-stage figure on the routed lane
  (release 1.7's layout, mean +0.010, standard deviation 0.026 ns; trials
  t3m and t8 gave -0.03 to +0.08 ns). The fastest trim ahead of a subtree
  root takes 0.13 to 0.18 ns, so a branch 0.08 ns late comes back by its
  trim's master alone only from about 0.2 ns of trim, and the room stays
  0.2 ns; the ECO drops a trim where that is nearer (its changes were
  -0.160 to +0.064 ns by branch on release 1.7's lane). Rooms of 0.1, 0.13 and 0.15 ns (trials t2,
  t013, t015, on the tree sized on the rules) left branches with no trim or
  only the fastest, and 0.249 to 0.274 ns of spread.
- Points carry no trims: their balancing delay runs below the gates at
  each gate's duty (release 1.6's five point trims took 0.035 mW at the
  full rate).
- R32: copies of the gate that holds the aim are weighed by the top's
  balancing delay that an earlier lane saves, 211 uW a ns a lane. Column
  0's gate led the next branch by 0.130 ns (worth 27.5 uW a lane against
  8.3 uW a copy), and with it split the measurement gate led by 0.067 ns
  (14 uW); both keep their register groups apart (one copy and two), and
  the clock stage now stops where a copy may pay and is not listed. Column
  1's gate then leads by 0.036 ns (7.7 uW, kept whole). The aim came from
  2.733 to 2.562 ns at the clock stage.
- R31: setup is repaired to 0.15 ns at the clock and global route
  stages, the floor that flat timing needs (0.10 ns and up to 0.04 ns
  below the lane alone), and to 0.2 ns in the ECO (commit 209c2a6): with
  0.15 ns there too, the first record of this layout (t12) read +0.186 ns
  in the flow and +0.236 ns at sign-off, on ``res_ready`` into the result
  skid, since sign-off reads the lane's input paths only 0.05 ns better
  than the flow, against 0.08 to 0.17 ns on its register paths.
- The free registers' groups of fewer than 24 join the nearest group
  within 400 um (commit fe82be1): two registers 88 um from a group of 80,
  and sixteen 236 um from another, had full-rate branches of their own.

Trials
------

Leaf table spread at ss, nominal, on the routed lane, the routed mean that
the ECO aims at, the lane's cells, and sign-off's figures from ``--only
power,clocks`` (mW, mW, ns):

===== ============================================== ====== ====== ====== ========================
trial change (from release 1.6, or from the trial    spread mean   cells  sign-off: lane, tree,
      named)                                         ns     ns            own skew
===== ============================================== ====== ====== ====== ========================
1.6   release 1.6                                    0.213  2.712  32,166 15.071, 3.784, 0.188
t0    setup repair 0.2 ns (the trial reproduced)     0.239  2.718  31,312 -
t1    whole clock stage on the rules, room 0.1,      0.201  2.565  32,523 -
      repair 0.2
t2    tree built, sized and balanced on the rules,   0.249  2.567  31,137 -
      room 0.1, repair 0.2
t02   t2 with room 0.2                               0.182  2.661  31,338 15.013, 3.886, 0.181
t3    sized on the platform's values, balanced on    0.137  2.738  31,303 -
      the rules, room 0.2, repair 0.2
t3m   t3 with repair 0.15                            0.144  2.736  30,437 14.906, 3.794, 0.163
t4    t3m with power recovery at global route        0.242  2.747  30,436 14.863, 3.790, 0.261
t5    t3m with no point trims                        0.187  2.743  31,587 -
t7    t5 with the global route stage on the rules    0.237  2.741  31,421 -
t8    t5 with the two gates split (R32)              0.177  2.572  31,175 14.884, 3.777, 0.190
t9    t8 with the global route stage on the rules    0.222  2.566  30,552 14.842, 3.768, 0.220
t12   t8 with the free groups joined              0.153  2.545  30,600 14.825, 3.752, 0.158;
                                                                          setup +0.236 ns, fails
t14   t12 with small free groups unbuffered          0.163  2.545  30,913 14.806, 3.733, 0.145;
                                                                          clock slew 159 ps, fails
t15   t8 with only the two free registers joined     0.203  2.572  30,983 14.837, 3.777, 0.217
t16   t12 with the ECO's setup floor at 0.2 ns       0.169  2.545  30,600 14.834, 3.755, 0.171;
      (release 1.7)                                                       setup +0.328 ns
===== ============================================== ====== ====== ====== ========================

The cell count moves by up to 1,100 between trials that change only the
clock tree, through the global route stage's repair of what it reads as
skew; sign-off's power followed it by at most 0.05 mW. Trials t4, t9 and
t15 broke the lane's own skew target, t14 the clock slew limit and t12
(signed off with ``--record``) the lane's setup target, and were left.

Each lever's figure
-------------------

Sign-off's instance power at tt on the workload, release 1.6 against
release 1.7, each lane and the top (``scripts/power_breakdown.py``):

- Trims: 0.161 mW in 92 cells to 0.121 mW in 111 (-0.040 mW a lane,
  against a ceiling of 0.069): the points' trims went below the gates and
  the free registers have four branches, not six; the room stays.
- Leaf drivers: 0.089 to 0.051 mW (-0.038, ceiling 0.043), four of them.
- Repair cells: the lane outside its tree 11.287 to 11.079 mW (-0.208,
  ceiling 0.173), 30,600 cells against 32,166.
- The top's balancing delay: 0.991 to 1.010 mW. The lane's mean arrival
  at sign-off came 0.17 ns earlier at ss (2.70 to 2.53 ns), but the top's
  balancing delay did not follow it as release 1.6's 0.27 mW for 0.32 ns
  had foretold; the top's own cells came to 17.86 mW from 18.01 mW, of
  which 0.12 mW is its clock tree.
- Layers: no change (R30), so no capacitance to count; the lane's clock
  wire by layer is as before (table below).
- Copies (R32): three copies of two gates, the gates' part 0.292 to 0.302
  mW; points, gates and subtrees together 2.581 to 2.576 mW (R33).
- Free registers' leaves: 0.770 to 0.816 mW, the group of 96 taking a
  third level from the tree builder.

The guards: the lane at 14.834 mW is within its 14.85 mW, the block at
127.20 mW is 0.10 mW over its 127.1 mW, and the lane's tree at 3.755 mW is
0.035 mW over its 3.72 mW. The top's own power moved by 0.14 mW between
this layout and trial t12's, whose lanes differ only in the ECO's data
repair, more than the block's miss; no trial was made to chase it.

Before and after
----------------

=================================== ========================== ==========================
Figure                              Release 1.6                Release 1.7 layouts
=================================== ========================== ==========================
lane's clock tree, breakdown        3.784 mW, 539 cells        3.755 mW, 559 cells
tree: trunk (roots at the pin)      0.182 mW, 2                0.191 mW, 2
tree: distribution (points)         0.505 mW, 11               0.526 mW, 11
tree: balancing delay (trims)       0.161 mW, 92               0.121 mW, 111
tree: gates                         0.292 mW, 75               0.302 mW, 78
tree: leaf drivers                  0.089 mW, 6                0.051 mW, 4
tree: subtrees below the gates      1.784 mW, 329              1.748 mW, 329
tree: free registers' leaves        0.770 mW, 24               0.816 mW, 24
points, gates and subtrees (R33)    2.581 mW                   2.576 mW
lane power, workload                15.071 mW                  14.834 mW
lane outside its tree               11.287 mW                  11.079 mW
top's own cells, power              18.01 mW                   17.86 mW
top's clock tree, breakdown         7.643 mW                   7.519 mW
top's balancing delay               0.991 mW, 133              1.010 mW, 142
block power, workload (estimate)    128.30 mW                  127.20 mW
lane placed cells, cell area        32,166, 291,064 um2        30,600, 287,677 um2
clock wire, lane and top            90,481 and 88,070 um       89,778 and 86,160 um
lane clock wire, met1 to met4       22,069 / 32,662 / 23,728 / 22,281 / 31,808 / 23,098 /
                                    11,457 um                  12,069 um
top clock wire, met1 to met5        26,153 / 28,020 / 19,520 / 25,186 / 27,121 / 19,138 /
                                    11,305 / 2,703 um          11,600 / 2,710 um
lane insertion, routed, ss derated  2.504 to 2.991 ns          2.335 to 2.759 ns
lane insertion, routed, ss nominal  2.635 to 2.849 ns          2.458 to 2.628 ns
lane insertion, routed, ff derated  0.898 to 1.064 ns          0.834 to 0.990 ns
lane clock arrival, sign-off        2.70, 1.48, 0.98 ns        2.53, 1.39, 0.92 ns
lane's own skew, sign-off           0.188 ns                   0.171 ns
lane clock slew, sign-off           140.5 ps                   139.9 ps
block insertion, all sinks, ss      5.59 / 5.74 / 6.06 ns      5.38 / 5.52 / 5.95 ns
block insertion, tt, all sinks      3.07 / 3.17 / 3.40 ns      2.96 / 3.04 / 3.33 ns
block insertion, ff, all sinks      2.04 / 2.11 / 2.26 ns      1.96 / 2.03 / 2.21 ns
block clock arrival, sign-off       5.89, 3.31, 2.21 ns        5.71, 3.19, 2.12 ns
insertion at the latest sink        6.359 ns                   6.249 ns
tap spread                          96 ps                      37 ps
skew over both levels, nominal      0.471 ns                   0.573 ns
skew, derates, no shared credit     1.053 ns                   1.140 ns
skew, derates, shared credit        0.857 ns                   0.943 ns
hold cells, lane, top, block        0.31%, 0.87%, 0.38%        0.16%, 0.64%, 0.23%
lane setup and hold, sign-off       +0.520, +0.085 ns          +0.328, +0.095 ns
top setup and hold, sign-off        +0.317, +0.040 ns          +0.748, +0.074 ns
flat setup and hold                 +0.348, +0.053 ns          +0.214, +0.051 ns
SRAM hold at ff, adjusted           +0.073 ns                  +0.064 ns
lane drop                           0.019%                     0.019%
top drop, worst rail                0.21%                      0.21%
views against the top, 24 groups    within 4.5 ps              within 4.9 ps
=================================== ========================== ==========================

The tree's figures are ``scripts/power_breakdown.py`` on each sign-off's
instance power; its parts sum to sign-off's ``clock_power_mw``. The
nominal insertion is ``make build/trf_lane/reports/clock_leaves.tsv``, the
block's ``make clock-insertion``, skew over both levels ``make
check-clock-top`` in the definition of the plan's Clocking section, clock
wire ``make clock-wire`` (by layer from the final DEF), and the stage
tables ``make clock-stages``. The map of the lane's tree, drawn from its
routed database by ``make clock-map``, is ``lane-clock-lateness.svg``
beside this record. The flow's final lane setup is +0.214 ns and flat
timing's +0.214 ns, as R31 expects, and sign-off's +0.328 ns on
``res_ready`` into the result skid.

The skew over both levels rose by 0.10 ns: its ends are now a lane's
lock-up latch and a top capture register, both top sinks, and the top's
tree re-balanced to the earlier lane with 37 ps between its taps.

What failed or went unchecked
-----------------------------

- The lane's tree at 3.755 mW misses its guard of 3.72 mW, after the third
  attempt; it stays in ``tb/pending`` as a narrowed row with this figure
  and its cause, the 0.2 ns of trim room (0.121 mW) and the free
  registers' full-rate leaves (0.816 mW). The lane's guard of 14.85 mW is
  met (14.834 mW) and its row is gone.
- The block at 127.20 mW misses its guard of 127.1 mW, after the third
  attempt, and stays in ``tb/pending``: the top's balancing delay did not
  fall with the earlier lane (R32's arithmetic did not hold), and the
  top's own power moves by more than the miss between layouts.
- Neither level is signed off: the lane is OPEN on its tree's guard, the
  top on the block's guard and on its level check, which reads the lane's
  open run. ``signoff run --release`` fails on both.
- Two earlier ``--record`` runs of the lane, on trials t8's and t12's
  layouts, were superseded; t12's failed on its setup target, +0.236 ns
  against 0.25 ns, with the ECO's floor at 0.15 ns, so the floor was
  raised and the lane signed off again. Their rows in ``runs/signoff.csv``
  were not kept.
- Release 1.5's 3.0, 14.0 and 124.0 mW targets stay missed (R24) in
  ``tb/pending``.
- The lane's own skew holds 29 ps below its target; one change to the
  flow has moved it by up to 0.09 ns in the trials.
- The top's own power is not stable to 0.1 mW across lanes that differ in
  data repair alone, and the R32 weighing rests on release 1.6's figure of
  0.84 mW a ns for the top, which this layout did not bear out.
- One run at another thread count: the lane rebuilt from commit f9ea928
  in a clean clone with the router on 8 threads (``make gds-lane
  PNR_THREADS=8``, synthesis on its 4) gave a final DEF with the md5 sum of
  the 4-thread build, f327c38f904758228f07ab76f238687c. The top was not
  rebuilt at another thread count, and density was not checked.
