Top closure
===========

The routed top of the first pass missed its clock checks (skew across the
hierarchy 0.965 ns, hold cells 4.18% of its cell area) and four sign-off
checks (slew, a port without a buffer, the SRAMs' layouts in LVS, and the
record). These runs took it to a layout whose clock checks, flat timing and
sign-off pass. Every run was made with ``make gds-top check-clock-top`` on
4 threads, from the floorplan on (about 2.5 minutes each), with the lane's
layout and views as built. The first three ran on uncommitted changes over
f3ee38c; the last is the flow of commits ea6dc7b to cf7e6f2. The
constraints of commit a9afe39 (duty cycle, SRAM factors) were in place from
the first run.

::

  make gds-top check-clock-top
  make flat-timing
  signoff run signoff/trf_top.toml --only antenna,parasitics,electrical,sdc,power,ir,lvs --out build/signoff-top-check/trf_top
  signoff run signoff/trf_top.toml --record

Runs
----

=================================== ======= ======= ======= ======= ======= ======= ======
Figure                              1       2       3       4       5       6       Limit
=================================== ======= ======= ======= ======= ======= ======= ======
setup WNS ss, final stage (ns)      +0.439  +0.460  +0.654  +0.614  +0.680  +0.627  0
hold WNS ff, final stage (ns)       +0.039  +0.006  +0.052  +0.039  +0.047  +0.038  0
tap spread (ps)                     37      163     16      12      23      2       150
latest top sink (ns)                6.574   5.929   5.803   6.564   6.613   6.556   7.5
skew across the hierarchy (ns)      0.813   0.588   0.441   0.677   0.666   0.655   0.8
hold cells, share of cell area      1.53%   0.82%   0.82%   0.93%   0.93%   0.92%   2%
pins over slew, final stage         -       -       -       -       7       0       0
top cells                           15,462  15,234  15,236  15,410  15,393  15,708  -
=================================== ======= ======= ======= ======= ======= ======= ======

1. Hold repair limited to the endpoints that miss its margin, and a bound of
   0.15 ns on the skew inside each leaf tree, both options of the router's
   own in ``tools/pnr.mk``. Hold cells fell from 1,193 to 405. The clock
   check still failed on skew: the leaf of tile 1's registers ended 0.54 ns
   after the lanes' registers, because one leaf driver at the tap fed
   registers spread along the lane's whole 1.2 mm edge, and no delay chain
   can make a leaf earlier.
2. The registers near each tap and the spine's 2,137 registers cut into
   groups of at most 350 and 500 um, each with its own leaf at its centre,
   fed from the spreading buffer. Every leaf then balanced to within 0.1 ns
   of the target, and skew fell to 0.588 ns, but the taps spread by 163 ps:
   the east arm was routed on met1 to met4 along a detour 200 um north of
   the spine. Its met5 guide lay one routing cell above the free met5
   tracks, and the route stage blocked met5 everywhere but in the guides.
3. Each trunk guide on met5 opened by one routing cell above and below.
   Both arms then lie on met5 (717 and 740 um) and every clock rule passes.
   The whole sign-off run on this layout passed slack, gate simulation,
   LVS (the SRAMs now come from their own layouts, see below) and DRC, and
   failed on six antenna nets, parasitics and power on 18 port buffers
   whose names held brackets, slew on 71 pins (the new feeds and a shared
   tie cell), and an early derate below one on the SRAMs' hold checks.
4. The route stage runs OpenROAD's antenna check on its DEF and puts a
   diode beside each pin that it names (one round, the scan inputs of lanes
   0 and 1); the feeds start with a repeater beside the spreading buffer and
   repeat every 400 um; tie cells are placed at their loads; port buffer
   names carry no brackets; the SRAMs' hold checks keep their own values.
   The sign-off checks that had failed all passed in an ``--only`` run
   (electrical then failed only on its pending row, which was removed), and
   a whole run passed (see Sign-off).
5. The supply fed only at the ends of the met5 straps. The grid had made
   each strap a pin over its whole length, so sign-off's static drop fed
   the supply all along the straps (0.096%); the power stage now keeps only
   the 1.6 um pieces at the west and east edges as pins, 37 a net at each
   edge. Placement moved slightly with the new pins. The whole sign-off
   run on this layout failed only on slew: seven pins at ss, up to 0.98 ns,
   on nets of setup repair's buffers that detailed routing had lengthened.
   The static drop rose to 0.52% with the real feed points.
6. Slew repaired at global route with 30% of the limit in hand, a line in
   the final stage counting the pins over slew and load on the extracted
   wires (read by ``make check-flow``), and an ECO stage between route and
   final. The route stage extracts its saved layout; the ECO stage reads
   those parasitics, repairs what is left, legalizes with every standing
   cell locked, routes the nets of new, resized or moved cells again and
   closes them as the route stage does (met5 and both antenna checks). Here
   it found one pin over, changed 4 cells and 6 nets, and left none. A trial
   with half the limit in hand at global route also left none, but for
   5,000 more buffers (20,872 cells), so it was not kept.

Layout faults found
-------------------

- The GDS drew the SRAMs from their LEF pins and obstructions: their LEFs
  name no FOREIGN cell, so the reader did not take their layouts. The
  stream now takes every macro from its layout (``stream: ... 0 empty
  cells``), and LVS's comparison of each macro with its own GDS passes.
- The router's antenna check passes nets that OpenROAD's check, which
  sign-off runs, finds over the ratio. It skips pins with no gate area (64
  of the lane's inputs) and weighs diodes differently. OpenROAD's check now
  runs inside the route stage.
- The SRAMs' LEFs give their inputs no gate area, so no check judged the
  wires into them. Run-time copies give each input 0.06 um2, and sign-off
  reads the same copies.

Flat timing
-----------

``make flat-timing`` on run 6 (both levels routed and extracted, 16 s):

======= ============== ========== ==========
Mode    Corner         Setup (ns) Hold (ns)
======= ============== ========== ==========
func    ss_100C_1v60   +0.049     +0.212
func    ff_n40C_1v95   +1.721     +0.038
shift   ss_100C_1v60   +14.905    +0.212
shift   ff_n40C_1v95   +15.979    +0.038
======= ============== ========== ==========

The worst setup path lies inside a lane's solver multiplier, as in the
lane's own run; the worst hold path is a scan hop at the top::

  Startpoint: u_lane1/u_solver.y_operand[9]$_DFFE_PP_
  Endpoint: u_lane1/u_solver.u_multiplier.product_low[33]$_DFF_P_
                       5.936    5.936   clock network delay (propagated)
                              13.374   data arrival time
                      5.349   13.665   clock network delay (propagated)
                     -0.250   13.415   clock uncertainty
                      0.459   13.874   clock reconvergence pessimism
                     -0.451   13.423   library setup time
                                0.049   slack (MET)

  Startpoint: u_bank_if3.u_result.spare_q[5]$_DFFE_PP_
  Endpoint: u_collector.order_q[6][1]$_DFFE_PP_ (SCD)
                       2.035    2.035   clock network delay (propagated)
                               2.248   data arrival time
                       2.301    2.301   clock network delay (propagated)
                      -0.065    2.210   library hold time
                                0.038   slack (MET)

Sign-off
--------

With the layout of run 4 and the lane rebuilt by make (its flow unchanged;
its inputs to sign-off had changed with the bench), both levels were first
signed off whole, the lane first, each with ``--record``, on commit c40ab01:
SIGNOFF PASS on both (27 and 30 checks). ``make signoff`` was then run as
one command in a clean clone of commit d6ca01c after ``make ci`` there, and
gave SIGNOFF PASS on the lane (28 checks) and the top (31 checks, the
records compared) in 21 minutes.

Runs 5 and 6 (the flow of commit 63d7286) changed the top's layout, so
the top was signed off whole again on run 6, with ``--record``; the lane's run and layout stand:

::

  SIGNOFF PASS trf_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
  SIGNOFF PASS trf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's run took 7.5 minutes. Then ``make ci`` and ``make signoff`` ran
one after the other in a clean clone of commit 25f8bac with an empty
``HOME`` (35 minutes on 4 threads a stage): CI passed, the rebuilt layouts
gave the same figures, and sign-off gave SIGNOFF PASS on the lane (28
checks) and the top (31 checks, the records compared). Excerpts of the
top's run with ``--record``::

  PASS  antenna      1 of 1 items passed, 29 s
  PASS  electrical   19 of 19 items passed, 50 s
  PASS  slack        48 of 48 items passed, 50 s
  PASS  gatesim      24 of 24 items passed, 73 s
  PASS  ir           2 of 2 items passed, 199 s
  PASS  lvs          12 of 12 items passed, 295 s
  PASS  mutants      2 of 2 items passed, 296 s
  PASS  drc          3 of 3 items passed, 441 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: ... setup_slack_ns=0.61533 hold_slack_ns=0.040172 ... power_mw=261.98

Its figures also give a clock latency of 5.92 ns and a clock skew of
0.797 ns by sign-off's own measure, and a static IR drop of 0.52%
(9.29 mV) with the supply fed at the strap ends. The mutant draw left four
survivors at the top (three of 30, one of 20 in control) and four in the
lane (one of 30, three of 20); the mutant of the prediction multiplier that
the tables case now shows is no longer among them.

Not done: a second run at another thread count.
