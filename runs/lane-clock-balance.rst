Lane clock balance
==================

Release 1.6 keeps release 1.5's scripted lane tree (two roots beside the
pin, points at the centres of their groups, every gate beside its
registers, trims below the gates) and balances it again, since release 1.5
had given away the lane's clock balance and timing margin for its power.
The RTL (release 1.2's, commit 0e57a89), bench, model, cases, die, both
floorplans, pins, power grids, the lane's placement and the top's trunk,
arms, branches and taps are release 1.5's. All runs were made on 4
threads. The figures of record come from the layouts that the flow of
commit 0c21eee builds (its comment and map commit after it changed no
stage's result), signed off with ``--record`` (runs lane-1.6 and
top-1.6)::

  make build/trf_top/final.gds check-clock-top flat-timing clock-insertion check-sram-hold check-views picture clock-map clock-wire
  signoff run signoff/trf_lane.toml --record
  signoff run signoff/trf_top.toml --record

The before figures are release 1.5's sign-off records and its layouts as
built on this machine (final DEFs with the md5 sums of the release
record), with the clock check rerun in its new definition.

Before
------

Release 1.5's lane had 0.374 ns of own clock skew at sign-off. Its
registers' nominal arrivals at ss, read by ``flow/clock_leaves.tcl`` from
the routed and extracted lane, show where it came from::

  clock leaves: 4339 register clock pins on 282 leaves, arrival 2.172 to 2.584 ns (spread 0.412),
                leaf spread median 0.002, worst 0.012 ns

- A leaf's registers land within 12 ps of each other and a branch's
  within 67 ps, so the spread was between branches, not inside leaves.
- At the clock stage the fine balance left the branches -0.156 to +0.147
  ns from their target, since a trim is one stage of 0.13 ns or more.
- Routing then moved each branch 0.05 to 0.22 ns later than the placement
  estimate had put it (mean 0.12, standard deviation 0.047 ns), more where
  its subtree's wire was longer.

The top's +0.066 ns of setup was ``rst_n``'s functional bound of 4.0 ns to
the reset bypass multiplexer, through two hold cells (``hold_0``,
``hold_1``) that the shift-mode hold stage had put on the stem before
global routing gave it its repeaters. The clock check with the new
definition gives 0.618 ns of skew over both levels on release 1.5's
layouts (1.162 ns derated, 0.965 ns with the shared path's credit).

What the trials showed
----------------------

Each trial was judged on the routed lane by the same leaf table and, for
the last ones, by sign-off's timing alone (``--only timing``).

- Leaves of at most 30 registers within 200 um gave the gates' subtrees a
  second level: a branch's registers then spread by up to 0.19 ns at the
  clock stage (0.05 ns before), and routing moved branches further apart
  (standard deviation 0.058 ns). The leaves stay at 40 registers within
  400 um. For the free registers, which run at the full rate, the clock
  power estimate put their leaves at 0.850 mW within 400 um and 0.864 mW
  within 200 um, so they stay at 400 um too.
- With the copy rule of R27 no group of any gate gains (the best, a
  quarter of the solver's 304 registers 136 um away at duty 0.343, loses
  5.1 uW), so none of the 75 gates is copied. The unsplit gates'
  subtrees take one more level, and the lane's latest branch with no
  balancing delay lands at 2.383 ns, after the top's reach of 2.25 ns.
- A finer fine balance at the clock stage (trims in the library's clock
  buffers and delay cells, a cell more or less, subtree root and gate
  sizes) brought the branches to -0.080 to +0.051 ns. Branches with no
  trim of their own could not be brought later by less than a whole stage,
  so every branch now keeps 0.2 ns of trim, taken from the points and
  heads above it, and the lane is aimed 0.2 ns after its latest branch
  (2.583 ns at the clock stage).
- The branches are balanced again in the lane's ECO on the extracted
  routes. Building trims there (a balance stage of its own ahead of the
  ECO) put new cells on estimated wires and did not converge, and grown
  cells moved by legalization landed branches up to 0.35 ns off. The ECO
  therefore changes only trims' and gates' masters, or drops a trim, and
  grows a cell only where free sites lie within 10 um in its row or the
  next; subtree roots keep their size, since their rerouted nets moved
  branches by up to 0.08 ns. On this layout the ECO aims at -0.078 to
  +0.060 ns of the routed mean, and sign-off's timing gives 0.188 ns of
  own skew.
- Setup was repaired to 0.35 ns at the clock and global route stages and
  wherever the ECO reads less than 0.3 ns.
- Two trials for the lane's power, each one change from the signed-off
  flow, broke the balance: setup repaired to 0.2 ns (30,937 cells against
  32,166) gave 0.282 ns of spread in the leaf table against 0.213 ns, and
  leaf drivers of the free registers held to their size gave 0.287 ns.
  Neither was signed off.

Sign-off's worst paths::

  lane setup  +0.520 ns   hold +0.085 ns (ff)
  top  setup  +0.317 ns   u_reset_sync.drive_q[4] to a bank interface's reset pin (recovery)
  top  hold   +0.040 ns (ff)
  rst_n       no hold cell on its stem; its functional bound of 4.0 ns no longer the worst path

Before and after
----------------

=================================== ========================== ==========================
Figure                              Release 1.5                Release 1.6 layouts
=================================== ========================== ==========================
lane's clock tree, breakdown        3.671 mW, 530 cells        3.784 mW, 539 cells
tree: trunk (roots at the pin)      0.182 mW, 2                0.182 mW, 2
tree: distribution (points)         0.608 mW, 12               0.505 mW, 11
tree: balancing delay (trims)       0.092 mW, 57               0.161 mW, 92
tree: gates                         0.343 mW, 87               0.292 mW, 75
tree: leaf drivers                  0.046 mW, 6                0.089 mW, 6
tree: subtrees below the gates      1.626 mW, 342              1.784 mW, 329
tree: free registers' leaves        0.774 mW, 24               0.770 mW, 24
lane power, workload                14.785 mW                  15.071 mW
top's own cells, power              17.74 mW                   18.01 mW
top's clock tree, breakdown         7.406 mW                   7.643 mW
block power, workload (estimate)    126.88 mW                  128.30 mW
lane placed cells, cell area        30,834, 286,109 um2        32,166, 291,064 um2
clock wire, lane and top            89,395 and 87,146 um       90,481 and 88,070 um
lane insertion, routed, ss derated  2.063 to 2.713 ns          2.504 to 2.991 ns
lane insertion, routed, ss nominal  2.172 to 2.584 ns          2.635 to 2.849 ns
lane insertion, routed, ff derated  0.747 to 0.969 ns          0.898 to 1.064 ns
lane clock arrival, sign-off        2.38, 1.31, 0.87 ns        2.70, 1.48, 0.98 ns
lane's own skew, sign-off           0.374 ns                   0.188 ns
lane clock slew, sign-off           139.2 ps                   140.5 ps
block insertion, all sinks, ss      5.13 / 5.42 / 5.75 ns      5.59 / 5.74 / 6.06 ns
block insertion, tt, all sinks      2.82 / 2.99 / 3.23 ns      3.07 / 3.17 / 3.40 ns
block insertion, ff, all sinks      1.87 / 1.99 / 2.15 ns      2.04 / 2.11 / 2.26 ns
insertion at the latest sink        6.036 ns                   6.359 ns
tap spread                          22 ps                      96 ps
skew over both levels, nominal      0.618 ns                   0.471 ns
skew, derates, no shared credit     1.162 ns                   1.053 ns
skew, derates, shared credit        0.965 ns                   0.857 ns
hold cells, lane, top, block        0.14%, 0.67%, 0.20%        0.31%, 0.87%, 0.38%
lane setup and hold, sign-off       +0.160, +0.091 ns          +0.520, +0.085 ns
top setup and hold, sign-off        +0.066, +0.059 ns          +0.317, +0.040 ns
flat setup and hold                 +0.052, +0.075 ns          +0.348, +0.053 ns
SRAM hold at ff, adjusted           +0.065 ns                  +0.073 ns
lane drop                           0.019%                     0.019%
top drop, worst rail                0.21%                      0.21%
views against the top, 24 groups    within 4.9 ps              within 4.5 ps
=================================== ========================== ==========================

The tree's figures are ``scripts/power_breakdown.py`` on each sign-off's
instance power, with the free registers' leaves apart from the subtrees
below the gates (R24). The clock power estimate (``make clock-power-lane``
on each routed lane, tt, placement wires) gives 3.719 mW for release 1.5
and 3.805 mW for release 1.6; its table by branch is the run's
``build/trf_lane/reports/clock_power.final.rpt``. The nominal insertion is
``make build/trf_lane/reports/clock_leaves.tsv``; skew over both levels is
``make check-clock-top`` in the definition of the plan's Clocking section,
rerun on release 1.5's layouts for the before figure. Clock wire is ``make
clock-wire``. The map of the lane's tree, drawn from its routed database by
``make clock-map``, is ``lane-clock-balance.svg`` beside this record.

The lane is 0.32 ns later at ss than in release 1.5, by the trims' room
and the uncopied gates' deeper subtrees, and the top balances to it: the
top's balancing delay rises by 0.24 mW, the tap spread by 74 ps, and
the hold cells by 143 in the lane and 92 at the top, all within their
limits.

What failed or went unchecked
-----------------------------

- The power guards set before the first layout are missed: the lane's
  tree 3.784 mW against 3.72 mW, the lane 15.071 mW against 14.85 mW, and
  the block 128.30 mW against 127.1 mW (estimate). The balance's trims and leaf
  drivers cost 0.11 mW a lane against a budget of 0.05 mW, setup repair
  to 0.35 ns added about 1,300 cells, and the later lane costs the top
  0.24 mW of balancing delay. The two power trials above broke the
  lane's own skew target, so the misses stand in ``tb/pending`` as rows
  narrowed from its ``*`` row, and the goals stay as set.
- Release 1.5's targets of 3.0, 14.0 and 124.0 mW stay missed (R24),
  listed in ``tb/pending`` under keys without a colon. ``make
  check-targets`` holds them and the flat setup target (0.10 ns); with no
  pending list it failed all four on release 1.5's figures.
- The lane's first sign-off of these layouts ran on a GDS streamed from an
  earlier DEF (``make build/trf_top/final.def`` does not stream the lane)
  and failed LVS; it was stopped, both GDS files were streamed again and
  the lane signed off anew.
- The lane's own skew of 0.188 ns holds only 12 ps below its target, and
  the trials show that one change to the flow can move it by 0.09 ns.
- The issue asked for the project's own misses in ``signoff/pending``;
  sign-off refuses that list beside ``tb/pending`` ("keep one"), so both
  kinds stand in ``tb/pending``.
- No run at another thread count, and density was not checked.
