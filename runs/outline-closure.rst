Closure at the frozen outline
=============================

Both levels were rebuilt at the outline fixed at RTL freeze, now a goal of
the locked limits at each level, with three changes to the lane's flow and
the faults that the rebuild brought out at the top. The RTL is unchanged
since commit c40ab01. Every layout run was made on 4 threads with::

  make gds-lane views-lane gds-top views check-clock-top
  make flat-timing check-flow check-views check-views-bad check-sram-hold check-sram-hold-bad
  signoff run signoff/trf_lane.toml --record
  signoff run signoff/trf_top.toml --record

The final layouts are those of the flow at commit 1895351 (run top-close-7
for the top's own figures, lane-signoff3 and top-signoff3 for sign-off).
The lane's whole sign-off run took 6 minutes and the top's 10.

Lane
----

- ECO stage. ``flow/trf_lane/eco.tcl`` runs between route and final on the
  route stage's extraction, with every standing cell locked. On the rebuilt
  lane it logs ``eco: nothing to repair, no cell or net changed``. On a
  copy damaged on purpose (six gates on the worst paths cut to drive 1, two
  delay cells on ``rst_n`` swapped for buffers, one buffer cut from 12 to
  1) it went from -1.781 ns of setup, 87 ends short, 4 hold misses and 55
  pins over slew to +0.014 ns and none, with 31 cells added, 57 nets routed
  again and 0 router violations. The flow check fails on a lane ECO log
  without its summary line, with router violations or with antenna nets.
- Supply pins. The lane's pins are the 550 pieces of its met4 straps under
  the top's met5 straps, both placements' sets, derived in the floorplan
  notes. The top's power stage found all 1,100 crossings over the four
  lanes on a piece; with the mirrored set moved 2 um it stopped with 528
  misses, and with only the upright set the grid itself failed (PDN-0233).
- The lane was rebuilt because its route stage now extracts. Its final
  stage reads +0.157 ns of setup at ss; sign-off reads +0.315 ns.

Top
---

Each cause was found in the run named, and its fix went into the next:

1. The signed-off top of run top-close-6 had no wire on met5: the route
   stage's blockages stood 0.8 um from the trunk, inside the spacing of its
   non-default rule, and the second detailed route moved the trunk to met1
   (about 700 um on each of three nets). The band is now twice met5's
   spacing, and the route and ECO stages fail if the trunk loses its met5.
   Sign-off now reads 2,696 um of met5.
2. With the trunk on met5, a first trial left ff hold at -0.042 ns on three
   scan hops at the final stage, so the ECO stage repairs setup and hold as
   well as slew and load.
3. The rebuilt top stopped before detailed routing at -0.403 ns: the
   control reset, which reaches every top register, went through a ladder
   of 63 buffers that timing-driven placement had built, 8.2 ns at
   placement. The place stage takes them out and repair buffers the net
   again: 5.9 ns, +2.38 ns of recovery slack at placement.
4. Two inputs of ``u_hit_bank3`` (``din0[16]``, ``din0[4]``) stayed over
   OpenROAD's met4 side-area ratio (841 against 400) after three rounds of
   diodes, which that check did not count at those pins; each now gets a
   buffer beside it.
5. ``make check-views`` failed on the first views: the setup of
   ``fit_ready`` in the Liberty was 60 ps off the top's own, because the
   driver of ``fit_valid`` also fed the handshake gate. Every output that
   also feeds logic inside now has a buffer of its own (seven outputs).
6. ECO repair of two slow nets in the 60 um channel between the south hit
   banks and the geometry banks put buffers there whose nets detoured to
   1.1 to 1.25 ns of slew, and four rounds did not converge. The ECO now
   swaps the driver of a slow net for the strongest of its kind first, and
   runs in rounds until one repairs nothing.
7. With the arms on met5, ``clk_tap3`` saw 0.51 ns of slew at its input
   from a branch buffer that drove both 700 um legs. Each leg has its own
   branch buffer now.
8. Flat timing found ``rst_n`` into the reset synchronizer 0.043 ns short
   of removal in shift mode, where the top's own timing read +0.241 ns: the
   register at the mean clock arrival, from which port budgets count, comes
   0.28 ns earlier with the lanes' registers in view. The ECO stage now
   checks shift mode as well, and holds reset pins reached from an input
   port to 0.3 ns of removal slack, with a delay cell ahead of them (two
   cells in all).
9. The route stage now starts at up to 5% of the period short on global
   route estimates, not 3%: in run top-close-6 the estimate read +0.265 ns
   against +0.627 ns extracted, and in run top-close-7 -0.412 ns against
   +0.612 ns.

::

  eco: round 0 func repaired
  eco: 7 reset pins from input ports under 0.3 ns of removal slack
  eco: input_hold_0_016285 ahead of 7 ends on net11108
  eco: round 2 shift clean
  final: ss_100C_1v60 setup worst slack 0.612 ns, tns 0.000 ns, hold worst slack 0.305 ns
  final: ff_n40C_1v95 setup worst slack 1.783 ns, tns 0.000 ns, hold worst slack 0.102 ns
  final: slew 0 pins over, capacitance 0 pins over
  PASS skew: 0.629 ns ... (limit 0.8)
  PASS: 24 port groups over 2 corners agree within 10 ps or 2%
  SIGNOFF PASS trf_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS trf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Before and after
----------------

================================== ============== ============== ==========
Figure                             Before         After          Limit
================================== ============== ============== ==========
lane setup, sign-off (ns)          +0.296         +0.315         0
lane hold, sign-off (ns)           +0.115         +0.108         0
lane static drop                   0.016%, whole  0.017%, pieces 1%
                                   straps
top setup, sign-off (ns)           +0.615         +0.554         0
top hold, sign-off (ns)            +0.040         +0.099         0
top static drop                    0.52%          0.51%          2%
flat setup, worst (ns)             +0.049         +0.091         0
flat hold, worst (ns)              +0.038         +0.010         0
tap spread (ps)                    2              89             150
latest sink (ns)                   6.556          6.008          7.5
skew across the hierarchy (ns)     0.655          0.629          0.8
sign-off clock skew (ns)           0.797          0.629          -
hold cells, share of cell area     0.92%          1.20%          2%
met5 wire, sign-off (um)           0              2,696          -
SRAM hold, check taken at 0 (ns)   +0.012         +0.046         0
Liberty view against own timing    not checked    within 4.6 ps  10 ps or
                                                                 2%
top cells, final stage             15,708         16,130         -
power at the workload (mW)         262.0          262.0          -
================================== ============== ============== ==========

Before is runs top-close-6, lane-signoff2 and top-signoff2; after is runs
top-close-7, lane-signoff3 and top-signoff3. The outline goals pass at both
levels: 489,244 um2 for the lane and 5,776,150 um2 for the top.

SRAM hold at ff
---------------

``make check-sram-hold`` tables every SRAM input group of the routed top at
ff in ``func`` and ``shift`` (``build/sram-hold/MODE.tsv``). All 50 timed
groups hold with the check taken at 0 ns, and the 20 tied groups (``web0``
and ``wmask0`` of every bank) are driven by tie cells. Both modes give the
same figures. The closest groups, check -0.056 ns each:

=============== ========= ========= ==========
SRAM            Pins      Slack     Check at 0
=============== ========= ========= ==========
``u_wgt_bank2`` ``din0``  +0.102 ns +0.046 ns
``u_wgt_bank1`` ``din0``  +0.128 ns +0.072 ns
``u_geo_bank1`` ``addr0`` +0.136 ns +0.080 ns
``u_hit_bank1`` ``din0``  +0.138 ns +0.082 ns
=============== ========= ========= ==========

On the layout of run top-close-6 the closest was ``u_hit_bank3``
``din0`` at +0.012 ns. ``make check-sram-hold-bad`` saw the check fail on
1.0 ns of hold uncertainty on one SRAM's clock pins, on hold cut from one
address group and on a missing extraction. No margin went into the
constraints.

Left open or unchecked
----------------------

- Flat hold at ff is +0.010 ns, on ``cand_data[20]`` into its input
  register, thin for the same reason as item 8 above: data ends were left
  out of the rule because flat timing met them.
- The lane's drop is fed at both placements' pieces, twice as many as any
  one placed lane sees. No run fed it at one placement's set alone.
- The tap spread grew from 2 to 89 ps once the arms kept their met5 and the
  legs got their own branch buffers; it is within its 150 ps.
- The ECO's rounds and its driver swap ran on this layout alone; the
  repair of slow nets by buffering in the channels between SRAM rows was
  seen to diverge once and was not traced further.
- No run was made at another thread count.
