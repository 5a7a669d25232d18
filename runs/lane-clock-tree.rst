Lane clock tree
===============

Release 1.5 rebuilds the lane's clock tree, which was the tree builder's
own, as a scripted tree sized to its load, and balances the top's tree
again to the routed lane. The RTL (release 1.2's, commit 0e57a89), bench,
model, cases, die, the lane's floorplan, pins, power grid and placement
and the top's floorplan are release 1.4's. All runs were made on 4
threads. The figures of record come from the layouts that the flow of
commit 4ecf469 builds, signed off with ``--record`` at commit 88078d1
(runs lane-1.5 and top-1.5)::

  make build/trf_top/final.def check-clock-top flat-timing clock-insertion check-sram-hold equiv picture clock-map clock-wire
  signoff run signoff/trf_lane.toml --record
  signoff run signoff/trf_top.toml --record

Release 1.4's figures are its sign-off records and its layouts rebuilt on
this machine from commit e28ef54, whose final DEFs have the md5 sums of
its release record. Figures marked as estimates come from
``flow/clock_power.tcl`` (tt, wires from the placement unless stated,
each gated clock at its gate's workload duty), which gives 3.967 mW for
release 1.4's lane tree against sign-off's 3.906 mW.

Breakdown before
----------------

``scripts/power_breakdown.py`` now splits the tree builder's buffers ahead
of the gates from its subtrees below them. On release 1.4's lane sign-off
instance power (tt, workload) the tree takes 3.906 mW of 14.860 mW:

=============================================== ======= ========
Part (release 1.4)                              Cells   mW
=============================================== ======= ========
tree builder's buffers ahead of the gates       86      1.878
subtrees below the gates                        298     1.694
gates                                           75      0.334
=============================================== ======= ========

What the trials showed
----------------------

The trials were made at the lane's clock stage on release 1.4's
placement, judged by the stage's arrivals and the estimate, and the best
carried through routing.

- Legs east and west from the middle row with a repeater every 300 um and
  a local buffer at each point put four to six stages above every gate.
  Branches landed 2.3 to 3.1 ns from the pin against 2.06 ns, and the tree
  script stopped on the late branches.
- Points at the centre of groups of up to ten branches, fed straight from
  a root beside the pin, and the gates taking over the tree builder's root
  buffers below them: the gates could not drive their subtrees (slew up to
  0.47 ns), and cloning them to 250 um groups made 145 gates and 4.6 mW
  estimated.
- Without the gates' merge and with the subtrees' sinks in clusters of up
  to 40 registers, gates of 40 registers spread over 400 um got two levels
  instead of three, and the tree came to 3.84 mW estimated. The trims were
  then moved below the gates, ahead of each subtree's root, where they
  pulse only when the gate opens (3.68 mW).
- Structures that did not help: a trunk of three buffers between the root
  and the points (0.16 ns later), subtree cells held to a tighter slew
  (no earlier, 0.55 mW more), tighter clusters for the free registers
  (0.3 mW more), gates at their points rather than beside their registers
  (3.75 mW), a second balance on the lane's global routes and another on
  its extracted wires (no narrower, later).
- The first sign-off of the lane failed clocks: eleven register clock
  pins at 152.81 ps at tt against 150 ps. The widest clusters reached
  0.255 ns at ss on the extracted wires against the 0.21 ns sized on the
  placement's estimate, so the lane's ECO now gives each leaf over
  0.23 ns the next buffer size (19 leaves).
- Flat timing then found a solver multiplier path at -0.004 ns against
  +0.034 ns in the lane alone, so the lane's ECO repairs setup wherever it
  is under 0.05 ns, with standing cells free to be resized (+0.091 ns).
- One root for all twelve points had 0.53 ns of slew at ss. Two roots
  beside the pin, one for each side, and a fine balance that sizes each
  branch's subtree root and last trim with no more drive brought the
  routed lane to 1.895 to 2.436 ns aimed at 2.06 ns. The top's centre band
  then had its event gate 0.126 ns late and its tree stopped, and at 2.16
  ns a tile's result gate came 0.090 ns late once the lane's new views had
  moved the top's placement. The lane is aimed at 2.25 ns.

Sign-off's worst paths::

  lane setup  +0.160 ns   hold +0.091 ns (ff)
  top  setup  +0.066 ns   rst_n to the reset bypass mux (4 ns path delay), through hold_0 and hold_1
  top  hold   +0.059 ns (ff)

Before and after
----------------

=================================== ======================== ==========================
Figure                              Release 1.4              Release 1.5 layouts
=================================== ======================== ==========================
lane's clock tree, breakdown        3.906 mW, 459 cells      3.671 mW, 530 cells
tree: trunk (roots at the pin)      -                        0.182 mW, 2
tree: distribution (points)         -                        0.608 mW, 12
tree: builder's buffers ahead       1.878 mW, 86             -
tree: balancing delay               -                        0.092 mW, 57
tree: gates                         0.334 mW, 75             0.343 mW, 87
tree: leaf drivers                  -                        0.046 mW, 6
tree: subtrees below the gates      1.694 mW, 298            1.626 mW, 342
tree: free registers' leaves        (in the buffers ahead)   0.774 mW, 24
lane power, workload                14.860 mW                14.785 mW
top's own cells, power              17.72 mW                 17.74 mW
top's clock tree, breakdown         7.38 mW                  7.406 mW
block power, workload (estimate)    127.16 mW                126.88 mW
lane placed cells, cell area        30,252, 283,577 um2      30,834, 286,109 um2
clock wire, lane and top            79,164 and 86,067 um     89,395 and 87,146 um
lane insertion, routed, ss derated  2.135 to 2.548 ns        2.063 to 2.713 ns
lane insertion, routed, ff derated  0.752 to 0.920 ns        0.747 to 0.969 ns
lane clock arrival, sign-off        2.32, 1.28, 0.85 ns      2.38, 1.31, 0.87 ns
lane clock skew and slew, sign-off  0.173 ns, 105.0 ps       0.374 ns, 139.2 ps
block insertion, all sinks, ss      5.08 / 5.25 / 5.73 ns    5.13 / 5.42 / 5.75 ns
block insertion, tt and ff, mean    2.90 and 1.94 ns         2.99 and 1.99 ns
insertion at the latest sink        6.013 ns                 6.036 ns
tap spread                          31 ps                    22 ps
skew over both levels               0.648 ns                 0.672 ns
skew, derates, no shared credit     1.188 ns                 1.162 ns
skew, derates, shared credit        0.991 ns                 0.965 ns
hold cells, lane, top, block        0.11%, 0.70%, 0.19%      0.14%, 0.67%, 0.20%
lane setup and hold, sign-off       +0.354, +0.104 ns        +0.160, +0.091 ns
top setup and hold, sign-off        +0.516, +0.043 ns        +0.066, +0.059 ns
flat setup and hold                 +0.140, +0.074 ns        +0.052, +0.075 ns
SRAM hold at ff, adjusted           +0.065 ns                +0.065 ns
lane drop                           0.017%                   0.019%
top drop, worst rail                0.21%                    0.21%
views against the top, 24 groups    within 4.4 ps            within 4.9 ps
=================================== ======================== ==========================

The tree's figures are ``scripts/power_breakdown.py`` on each sign-off's
instance power. The clock check's release 1.4 figures are from the check
rerun on release 1.4's layouts with the lane's final stage report
(skew 0.648 ns as before, its ends both top sinks). Clock wire is ``make
clock-wire``. The map of the lane's tree, drawn from its routed database
by ``make clock-map``, is ``lane-clock-tree.svg`` beside this record.

The top's clock stage left twelve clock nets over the tree's slew targets
at the largest size, as release 1.4's eleven: the four tiles' spreading
buffers (0.23 ns against 0.15 ns), each driving two 360 um legs; two legs
of the centre band that branch at 700 um (0.31 ns); two centre local
buffers with eleven and eight branches (0.21 and 0.25 ns); a stub and a
leaf at their target within 1 ps; a stub of 619 um (0.19 ns); and one gate
copy whose subtree root was legalized 105 um away (0.30 ns). They were not
mended: a repeater on the tiles' legs adds a stage that the tiles' reach
cannot take against the lane's insertion. Sign-off's slew limits pass.

What failed or went unchecked
-----------------------------

- Targets not met: the lane's tree 3.671 mW against 3.0 mW, the lane
  14.785 mW against 14.0 mW, the block 126.88 mW against 124.0 mW, and
  the lane's latest routed insertion 2.713 ns against 2.548 ns. This
  record first set the subtrees' 2.4 mW against release 1.4's 1.694 mW
  and read the difference as the registers' clock pins and leaf wires.
  The rows were unequal: release 1.4's buffers ahead of the gates also
  fed the 273 free registers, and release 1.5's 2.4 mW held their leaves.
  Like for like, the subtrees below the gates fell from 1.694 to 1.626
  mW, and the free registers' leaves take 0.774 mW (corrected in release
  1.6, design review R24; run record "Lane clock balance"). The targets
  of 3.0, 14.0 and 124.0 mW rested on the unequal sum.
- The lane's own arrival spread grew (sign-off's clock skew 0.374 ns
  against 0.173 ns): the trims' steps are 0.17 ns or more at ss, and the
  routed wires spread the branches by another 0.1 ns.
- The top's setup margin fell to +0.066 ns, on the ``rst_n`` path to the
  reset bypass mux, which carries two hold cells.
- The first lane sign-off (clock slew) failed as described above.
- The release runs in clean clones were made after this record, on
  commit 2ac15a0 (run record "Release 1.5"); the project's equivalence was
  run on the new netlists (lane folded, top from reset).
- The shared-path credit of the clock check and the gate copy fold of the
  equivalence are new; the fold was seen to fail on a copy with another
  enable (``make fold-bad``), and the credit on two extremes that share no
  clock cell (``make check-clock-shared-bad``, added at commit 2ac15a0).
- No run at another thread count, and density was not checked.
