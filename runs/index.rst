Runs
====

One row for each level of each run that decided something. Slacks are
setup at the slow corner in ns; a dash marks a figure that the run does not
give. Synthesis slacks are under ideal clocks and wires by fan-out.

============= ====== ========== ======== ========== ======== ========= ====== ======== ===== ========== ========
Run           Level  Date       Commit   Stage      WNS      TNS       Hold   Overflow DRC   Area um2   Cells
============= ====== ========== ======== ========== ======== ========= ====== ======== ===== ========== ========
synth-first   lane   2026-12-22 927c07f  synthesis  -1.048   -403.4    -      -        -     267,799    31,324
synth-first   top    2026-12-22 927c07f  synthesis  -0.474   -5.43     -      -        -     2,562,797  7,116
lane-sizing   lane   2026-12-22 082b91a  synthesis  -        -         -      -        -     256,142    30,157
place-first   lane   2026-12-22 10cf8bf  placement  +0.445   0         -      -        -     -          30,514
place-first   top    2026-12-22 10cf8bf  placement  +0.763   0         -      -        -     -          11,807
lane-route    lane   2026-12-22 b8237a6  routed     +0.227   0         +0.100 0        0     298,674    32,335
top-clock     top    2026-12-22 eb936cd  clock      -0.044   -0.04     -      -        -     176,020    14,670
top-route     top    2026-12-22 eb936cd  groute     -0.682   -1.09     +0.126 900      -     185,362    16,107
flat-timing   flat   2026-12-22 eb936cd  groute     -0.260   -0.26     +0.005 -        -     -          -
lane-signoff  lane   2026-12-22 eb936cd  sign-off   +0.227   0         +0.100 0        0     298,694    32,335
top-gap60     top    2026-12-22 48fb395  routed     +0.182   0         +0.119 0        0     185,254    16,265
flat-routed   flat   2026-12-22 48fb395  routed     +0.060   0         +0.119 -        -     -          -
lane-rebuild  lane   2026-12-22 e25fecc  sign-off   +0.049   0         +0.119 0        0     301,020    31,711
top-rebuild   top    2026-12-22 456a48a  routed     -0.062   -0.29     +0.101 0        0     187,432    -
top-close-1   top    2026-12-23 f3ee38c  routed     +0.439   0         +0.039 0        0     179,203    15,462
top-close-2   top    2026-12-23 f3ee38c  routed     +0.460   0         +0.006 0        0     176,653    15,234
top-close-3   top    2026-12-23 f3ee38c  routed     +0.654   0         +0.052 0        0     176,661    15,236
top-close-4   top    2026-12-23 cf7e6f2  routed     +0.614   0         +0.039 0        0     180,483    15,410
flat-close    flat   2026-12-23 c40ab01  routed     +0.049   0         +0.039 -        -     -          -
lane-signoff2 lane   2026-12-23 c40ab01  sign-off   +0.296   0         +0.115 0        0     301,022    31,711
top-signoff   top    2026-12-23 c40ab01  sign-off   +0.595   0         +0.043 0        0     180,673    15,410
top-close-5   top    2026-12-23 d6ca01c  routed     +0.680   0         +0.047 0        0     180,379    15,393
top-close-6   top    2026-12-23 d6ca01c  routed     +0.627   0         +0.038 0        0     182,828    15,708
top-signoff2  top    2026-12-23 d6ca01c  sign-off   +0.615   0         +0.040 0        0     183,046    15,708
lane-signoff3 lane   2026-12-23 1895351  sign-off   +0.315   0         +0.108 0        0     301,490    31,578
top-close-7   top    2026-12-23 1895351  routed     +0.612   0         +0.102 0        0     186,817    16,130
flat-close2   flat   2026-12-23 1895351  routed     +0.091   0         +0.010 -        -     -          -
top-signoff3  top    2026-12-23 1895351  sign-off   +0.554   0         +0.099 0        0     187,000    16,130
lane-eco1     lane   2026-12-23 1cc68c4  sign-off   +0.315   0         +0.108 0        0     301,490    31,578
flat-eco1     flat   2026-12-23 1cc68c4  routed     +0.091   0         +0.010 -        -     -          -
top-eco1      top    2026-12-23 1cc68c4  sign-off   +0.554   0         +0.099 0        0     187,000    16,130
lane-1.2      lane   2026-12-23 0e57a89  sign-off   +0.237   0         +0.089 0        0     278,792    29,159
flat-1.2      flat   2026-12-23 0e57a89  routed     +0.054   0         +0.082 -        -     -          -
top-1.2       top    2026-12-23 0e57a89  sign-off   +0.107   0         +0.085 0        0     189,681    16,115
lane-1.3      lane   2026-12-23 cd1afa7  sign-off   +0.354   0         +0.104 0        0     283,577    30,252
flat-1.3      flat   2026-12-23 cd1afa7  routed     +0.140   0         +0.040 -        -     -          -
top-1.3       top    2026-12-23 cd1afa7  sign-off   +0.253   0         +0.022 0        0     185,854    15,007
top-tree-slew top    2026-12-24 b9d99f9  sign-off   +0.455   0         +0.070 0        0     169,470    -
lane-1.4      lane   2026-12-24 52539c3  sign-off   +0.354   0         +0.104 0        0     283,577    30,252
flat-1.4      flat   2026-12-24 94747ef  routed     +0.140   0         +0.074 -        -     -          -
top-1.4       top    2026-12-24 05ed9b3  sign-off   +0.516   0         +0.043 0        0     170,030    14,501
lane-1.5-clk  lane   2026-12-24 c291fdd  sign-off   +0.307   0         +0.097 0        0     284,600    -
lane-1.5      lane   2026-12-24 88078d1  sign-off   +0.160   0         +0.091 0        0     286,109    30,834
flat-1.5      flat   2026-12-24 4ecf469  routed     +0.052   0         +0.075 -        -     -          -
top-1.5       top    2026-12-24 88078d1  sign-off   +0.066   0         +0.059 0        0     169,699    14,506
lane-1.6      lane   2026-12-24 0c21eee  sign-off   +0.520   0         +0.085 0        0     291,070    32,166
flat-1.6      flat   2026-12-24 0c21eee  routed     +0.348   0         +0.053 -        -     -          -
top-1.6       top    2026-12-24 0c21eee  sign-off   +0.317   0         +0.040 0        0     170,250    14,587
lane-1.7      lane   2026-12-25 209c2a6  sign-off   +0.328   0         +0.095 0        0     287,680    30,600
flat-1.7      flat   2026-12-25 209c2a6  routed     +0.214   0         +0.051 -        -     -          -
top-1.7       top    2026-12-25 209c2a6  sign-off   +0.748   0         +0.074 0        0     170,039    14,605
lane-1.8      lane   2026-12-25 aa10edb  sign-off   +0.374   0         +0.080 0        0     284,903    30,625
flat-1.8      flat   2026-12-25 aa10edb  routed     +0.167   0         +0.074 -        -     -          -
top-1.8       top    2026-12-25 aa10edb  sign-off   +0.722   0         +0.070 0        0     172,357    14,838
============= ====== ========== ======== ========== ======== ========= ====== ======== ===== ========== ========

Records: synth-first (first synthesis of both levels, with the lane's units
not yet committed at 927c07f), lane-sizing (the lane at every ``COLUMNS``;
the row is ``COLUMNS`` = 4), place-first (both levels through placement),
lane-route (the lane routed, filled and streamed, with sign-off's slacks and
its drc count, on uncommitted flow scripts over b8237a6), top-clock (the
top's scripted clock tree; hold is repaired in later stages), top-route (the
top through hold repair and global routing, which keeps an overflow, so it
is not detail routed; hold at the fast corner), flat-timing (both levels as
gates, the top on global-route estimates and the lanes extracted; hold is
the worst of both corners). The top's areas are its cells without the
macros. These three ran on uncommitted flow scripts over eb936cd.

The rows top-gap60 (the top with 60 um SRAM gaps by the geometry banks, detail
routed, filled and extracted; slacks from the final stage's extraction,
hold at the fast corner; overflow at the route stage) and flat-routed
(both levels routed and extracted; hold is the worst of both corners) come
from the record top-route and ran on uncommitted flow scripts over 48fb395.

Rows lane-rebuild and top-rebuild follow the lane's RTL fix of commit
e25fecc: the lane was rebuilt and signed off again (SIGNOFF PASS, record
written), and the top was rebuilt on it with the ``func`` exception on
``scan_in`` of commit 456a48a; the top's figures are its own final stage's,
through the lane's view. They have no record of their own.

Rows top-close-1 to top-close-4, flat-close, lane-signoff2 and top-signoff
come from the record top-closure. The first three top runs ran on
uncommitted flow changes over f3ee38c, the fourth on the flow of commit
cf7e6f2; their slacks are the final stage's, hold at the fast corner.
lane-signoff2 and top-signoff are the whole sign-off runs of both levels
(SIGNOFF PASS, records written to ``runs/signoff.csv``) on the layouts
built from commit c40ab01; the lane's layout was rebuilt by make with its
flow unchanged, because its bench inputs had changed. top-close-5 and
top-close-6 (supply pins at the strap ends, then slew margin and the ECO
stage) ran on uncommitted flow changes over d6ca01c, committed together
after them as 63d7286, and top-signoff2 is the top's whole run on top-close-6 (SIGNOFF
PASS, record written).

Rows lane-signoff3, top-close-7, flat-close2 and top-signoff3 come from
the record "Closure at the frozen outline": the lane rebuilt with its ECO
stage and its supply pins at the pieces under the top's straps, and the
top rebuilt on it with the fixes that record lists, both signed off again
with ``--record`` on the layouts of the flow at commit 1895351. The top's
cell area in top-signoff3 is sign-off's figure, rounded by it.

The record "Release 1.0" holds the release checks of commit 3f94b1d: CI,
``make signoff`` and ``signoff run --release`` of both levels in a clean
clone, all passing on layouts identical to those of the rows above.

Rows lane-eco1, flat-eco1 and top-eco1 come from the record "ECO 1": the
lane after its metal-only ECO stage, signed off with its drop fed at the
upright lanes' strap pieces (a second run, lane-eco1-mirrored, gave the
drop fed at the mirrored lanes'), flat timing with the ECO'd lanes, and the
released top with the ECO'd lanes' views, whose sign-off leaves its frozen
check and change goals open on the tool rows of ``signoff/pending``.

The record "Release 1.1" holds the release checks of commit b8ad33c: CI,
``make signoff`` (release 1.0 and ECO 1) and ``signoff run --release`` of
all four configurations in a clean clone; the top's ECO configuration fails
there on the tool rows alone.

Rows lane-1.2, flat-1.2 and top-1.2 come from the record "Power recovery":
release 1.2's gated RTL through the whole flow at both levels, signed off
with ``--record``, with flat timing over both levels (hold is the worst of
both corners). The layouts were built by the flow of commit b3bb044;
commit 0e57a89 adds only the sign-off records and the picture.

The record "Release 1.2" holds the release checks of commit 0e57a89: CI,
``make signoff`` and ``signoff run --release`` of both levels in clean
clones, all passing on layouts identical to those of the rows lane-1.2 and
top-1.2.

Rows lane-1.3, flat-1.3 and top-1.3 come from the record "Outline at
60%": release 1.2's RTL in release 1.3's outline, both levels through the
whole flow, signed off with ``--record``, with flat timing over both levels
(hold is the worst of both corners). The layouts were built by the flow of
commit 24cf18b; commit cd1afa7 adds the configurations' goals and feed
points, the sign-off records and the picture. Cells are sign-off's placed
count.

The record "Release 1.3" holds the release checks of commit cd1afa7: CI,
``make signoff`` and ``signoff run --release`` of both levels in clean
clones, all passing on layouts identical to those of the rows lane-1.3 and
top-1.3.

Rows top-tree-slew, lane-1.4, flat-1.4 and top-1.4 come from the record
"Top clock tree". top-tree-slew is the top's whole sign-off on the first
routed layout of the new tree (flow of commit b9d99f9): SIGNOFF FAIL on
the clocks check alone (clock pin slew at tt up to 162.93 ps against 150
ps); its cell count was not kept. lane-1.4 is the lane signed off again
with ``--record`` on its unchanged layout (flow of commit 52539c3, the
same final DEF as lane-1.3). flat-1.4 and top-1.4 are the layouts of the
flow at commit 94747ef, the top signed off with ``--record``; commit
05ed9b3 adds only the records and the picture.

The record "Release 1.4" holds the release checks of commit 05ed9b3: CI,
``make signoff`` and ``signoff run --release`` of both levels in clean
clones, all passing on layouts identical to those of the rows lane-1.4 and
top-1.4.

Rows lane-1.5-clk, lane-1.5, flat-1.5 and top-1.5 come from the record "Lane
clock tree". lane-1.5-clk is the first sign-off of the scripted lane tree
(failed on clock slew at tt, run without ``--record``); lane-1.5 and top-1.5
are the layouts of the flow of commit 4ecf469 signed off with ``--record``,
and flat-1.5 is flat timing on the same layouts.

The record "Release 1.5" holds the release checks of commit 2ac15a0: CI,
``make signoff`` and ``signoff run --release`` of both levels in clean
clones, on layouts identical to those of the rows lane-1.5 and top-1.5.

Rows lane-1.6, flat-1.6 and top-1.6 come from the record "Lane clock
balance": the layouts of the flow of commit 0c21eee signed off with
``--record``. The lane failed only its power goals and the top its power
goal and its level check, which reads the lane's run; those misses stand in
``tb/pending``.

The record "Release 1.6" holds the release checks of commit 2c4e5d3: CI and
``make signoff`` in clean clones, passing with both levels open on their
power goals, on layouts identical to those of the rows lane-1.6 and
top-1.6, and ``signoff run --release``, which fails on those goals.

Rows lane-1.7, flat-1.7 and top-1.7 come from the record "Lane clock
lateness": the layouts of the flow of commit 209c2a6 signed off with
``--record``. The lane is open only on its tree's power guard and the top
on the block's power guard and its level check, which reads the lane's run;
those misses stand in ``tb/pending`` after the third attempt. The record's
trials (t0 to t16) are not rows: each was judged by the leaf table and, some,
by sign-off's power and clock checks alone.

The record "Release 1.7" holds the release checks of commit 7944d8b: CI and
``make signoff`` in clean clones, passing with both levels open on the two
power guards that ``tb/pending`` lists, on layouts identical to those of
the rows lane-1.7 and top-1.7, and ``signoff run --release``, which fails
on those guards.

Rows lane-1.8, flat-1.8 and top-1.8 come from the record "Clock skew with
derates": the layouts of the flow of commit aa10edb, on the RTL with the
mended weight steps (commit 6f7d202), signed off with ``--record``. The
lane is open only on its tree's power guard and the top on the block's
power guard and its level check, which reads the lane's run; both guards
stand in ``tb/pending`` after the third attempt. The skew over both levels
and the tap spread are judged with the derates from this release on.

The record "Release 1.8" holds the release checks of commit decedef: CI and
``make signoff`` in clean clones, passing with both levels open on the two
power guards that ``tb/pending`` lists, on layouts identical to those of
the rows lane-1.8 and top-1.8, and ``signoff run --release``, which fails
on those guards.
