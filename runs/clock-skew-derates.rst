Clock skew with derates
=======================

Release 1.8 carries the mended weight steps (design review R34, commit
6f7d202) into a new layout of both levels, and judges the skew over both
levels and the tap spread with the 5% derates that the requirements name
(R35). It keeps release 1.7's bench, die, floorplans, pins, power grids,
the top's trunk, arms and branches, and the lane's roots, points, gates
beside their registers and leaves. All runs were made on 4 threads. The
figures of record come from the layouts that the flow of commit aa10edb
builds (lane final DEF md5 15d75a9da57cd41a2cad0ec701787235, top
af220994e705e16f0d9c543cc92587c9), signed off with ``--record`` (runs
lane-1.8 and top-1.8)::

  make build/trf_top/final.def gds-lane gds-top scan xcheck-gates views check-views check-clock-top flat-timing clock-insertion check-sram-hold picture
  signoff run signoff/trf_lane.toml --record
  signoff run signoff/trf_top.toml --record
  signoff run signoff/trf_lane.toml -D feed=mirrored --only power,ir --out build/signoff-full/trf_lane-mirrored

The before figures are release 1.7's layouts as rebuilt on this machine
(final DEFs with the md5 sums of its release record) and the first layout
of the mended RTL with release 1.7's flow.

What the check judged
---------------------

The top's clock check judged the skew on nominal arrivals at ss, the top's
with its derates taken off, and printed the derated figure beside it. The
tap spread was the spread of the taps' mean arrivals, the mean of each
tap's early and late arrival. Neither carried the 5% OCV. The check now
takes, for every pair of sinks, the latest late arrival at one less the
earliest early arrival at the other less the credit of their last common
cell, and the worst pair over every sink and over the four lane pins. It
walks the tree once, node by node: at each cell's output the worst pair
whose paths part there is the latest late arrival under one of its
children against the earliest early arrival under another. On release
1.7's layout::

  PASS tap_spread: 0.145 ns from u_lane3/clk late to u_lane0/clk early, with 0.197 ns of credit to clk_root (limit 0.150); 0.037 ns between the taps' mean arrivals
  FAIL skew: 0.943 ns with the SDC's derates from u_dispatch.geo1_capture_q\[29\]$_DFF_P_/CLK late to scan_lockup_lane1_1/GATE_N early, with 0.197 ns of credit to clk_root (limit 0.8), ...; nominal 0.573 ns ...

The worst pair is the pair that the old check named. The four taps and
most pairs of sinks part at the root, 1.97 ns after the port, so the
credit is 0.197 ns and the derates add about 0.1 ns for each ns of tree
below the root: 0.11 ns for the taps and 0.37 ns for the sinks, each
5.4 to 6.0 ns from the port. The skew limit then leaves about 0.43 ns of
nominal spread and the tap limit about 0.04 ns.

Where the spread came from
--------------------------

On the first layout of the mended RTL the check gave 0.941 ns of skew and
0.187 ns of tap spread. Read branch by branch on the routed and extracted
top at ss without derates, the top's branch means ran from 5.62 to 6.12
ns (release 1.7: 5.42 to 5.95) and the taps 3.138 to 3.210 ns, while the
lanes' registers lay 2.58 to 2.83 ns behind their pins. The top's tree
was last balanced at its global route stage, on the routes' estimates:
it aimed every branch at 6.294 ns there, from a mean tap of 3.58 ns that
came out at 3.17 ns once routed and extracted. On release 1.7's layout
the clock stage's placement estimate had put the taps 0.32 to 0.36 ns
and the branches 0.18 ns (standard deviation 0.13 ns) later than the
extraction, while the arrivals within a branch lay within 0.01 to 0.09
ns. The spread was therefore in where whole branches and taps landed,
which only the routed tree shows.

Fix
---

- The top's ECO now balances the extracted tree in its first step (flow
  commit d8463bd): each tap and the branch buffer ahead of it take
  ``clkbuf_16`` or ``clkbuf_8``, whichever brings the tap nearest the
  latest, then every branch's trims, gate or leaf driver are set by the
  lane's fine balance, moved to ``flow/lib/fine_balance.tcl`` (commit
  954dd61), with trims added or taken away, toward the mean tap plus the
  routed lane's mean insertion. The ECO legalizes and routes again every
  changed cell and every net whose pins changed.
- Reset pins short of removal slack take a ``clkdlybuf4s50_2`` instead of a
  ``dlygate4sd1_1``: with the weak gate, the far reset synchronizer
  registers went from 0.18 to 0.27 ns short after one cell, and the ECO
  stopped still repairing after four rounds. It is clean in its third round
  now.
- In the lane, the new residual stage moved the placement, and review
  R32's rule stopped the clock stage twice: column 1's gate now keeps its
  two groups apart (25.2 uW of the top's balancing delay a lane against
  8.3 uW), and the solver's gate, four groups for 9.8 uW, stays whole
  (``lane_joined_gates``). A late branch may take a shorter trim and a
  small buffer in place of its last trim, which took the clock stage from
  -0.046..+0.138 to -0.046..+0.063 ns of its aim. In the routed ECO, a
  branch still more than 0.05 ns off after two passes may grow without
  room and be legalized (commit 119fc26): ``u_mac_array.g_sum[2]`` had been
  left 0.141 ns early on one ``clkbuf_1``.

Lines from the final layouts::

  htree: tap 0 sky130_fd_sc_hd__clkbuf_16/sky130_fd_sc_hd__clkbuf_8, 0.012 ns from the latest tap
  htree: tap 1 sky130_fd_sc_hd__clkbuf_16/sky130_fd_sc_hd__clkbuf_8, 0.028 ns from the latest tap
  htree: tap 2 sky130_fd_sc_hd__clkbuf_16/sky130_fd_sc_hd__clkbuf_16, 0.000 ns from the latest tap
  htree: tap 3 sky130_fd_sc_hd__clkbuf_16/sky130_fd_sc_hd__clkbuf_8, 0.014 ns from the latest tap
  tree: fine balance changed 74 branches, now -0.055 to +0.245 ns from the target 5.812
  PASS tap_spread: 0.143 ns from u_lane2/clk late to u_lane1/clk early, with 0.200 ns of credit to clk_root (limit 0.150); 0.031 ns between the taps' mean arrivals
  PASS skew: 0.760 ns with the SDC's derates from u_wgt_bank1.u_macro/clk0 late to u_lane1 registers early, with 0.200 ns of credit to clk_root (limit 0.8), ...; nominal 0.371 ns ...
  clock leaves: 4339 register clock pins on 273 leaves, arrival 2.583 to 2.754 ns (spread 0.171), ...

The branches left late (up to +0.25 ns) hang from the centre band's
distribution with no trim to take away; they set the skew's late end.

Before and after
----------------

================================= ============ ============ ============
Figure                            release 1.7  mended RTL,  release 1.8
                                               1.7's flow
================================= ============ ============ ============
skew, derates and credit, ns      0.943        0.941        0.760
skew, nominal, ns                 0.573        0.555        0.371
tap spread, derates, ns           0.145        0.187        0.143
taps' mean arrivals, spread, ns   0.037        0.072        0.031
lane register arrivals, spread    0.169        0.251        0.171
lane own skew, sign-off, ns       0.171        -            0.182
lane tree power, mW               3.755        -            3.840
lane power, mW                    14.834       -            14.810
top's tree power, mW              7.519        -            7.669
top's balancing delay, mW         1.010        -            0.949
top's own cells, mW               17.861       -            18.050
block power, mW                   127.20       -            127.29
setup lane / top / flat, ns       +0.328 /     -            +0.374 /
                                  +0.748 /                  +0.722 /
                                  +0.214                    +0.167
hold lane / top / flat, ns        +0.095 /     -            +0.080 /
                                  +0.074 /                  +0.070 /
                                  +0.051                    +0.074
================================= ============ ============ ============

Sign-off's figures (power, slacks, the lane's own skew) are from runs
lane-1.7, top-1.7, lane-1.8 and top-1.8; the clock figures from ``make
check-clock-top`` and the lane's leaf table. The middle column was not
signed off.

The lane's tree rose by 0.085 mW, 0.102 mW of it in the free registers'
leaves (27 leaf buffers at 0.918 mW against 24 at 0.816), whose groups
follow the new placement, and 0.016 mW in the balancing delay; the lane as
a whole fell by 0.024 mW. The top's own cells rose by 0.19 mW, its tree
by 0.15 mW, against 0.06 mW less balancing delay.

What failed or was not checked
------------------------------

- A layout between the two: the same top ECO balance on a lane whose
  ``g_sum[2]`` branch was 0.141 ns early gave 0.747 ns of skew and 0.120 ns
  of tap spread, and a block power of 127.03 mW, within the 127.1 mW guard;
  sign-off read that lane's own skew at 0.236 ns against 0.20 (not
  recorded as a run). The block's power moved by 0.26 mW between the two
  layouts, whose lanes differ only in the routed ECO's trims.
- Requiring room for a delay master before a late branch in the routed
  lane may drop a trim left that branch 0.093 ns late and the lane's
  register arrivals 0.243 ns apart, with setup at +0.179 ns; it was
  reverted.
- A ``clkbuf_4`` for the branch buffer ahead of a tap gave no tap a nearer
  arrival (the leg's slew limit of 0.5 ns); tap 1 stays 0.028 ns early.
- The tap spread has 7 ps of margin and the skew 40 ps. Both levels
  rebuilt on 8 router threads give the same final DEFs (run record
  "Release 1.8"). The top's tree was not rebuilt with the global route
  stage's balance removed.
- The lane's flow setup is +0.167 ns after its ECO, below the ECO's own
  floor of 0.2 ns, since the ECO's growth step follows its setup repair's
  estimate; sign-off reads the lane at +0.374 ns and flat timing at +0.167
  ns.
