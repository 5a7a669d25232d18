Design review
=============

The plan was reviewed against the requirements before any RTL was written,
by working concrete cases through it. Each fault found is listed below with
the fix that the plan now carries and the test or run that covers it. A
run that has not yet been made is marked as not run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With all 64 slots full, a short candidate finishing early freed its
       slot, so a 65th candidate entered a 64-deep order queue and results
       left out of order.
     - high
     - A slot is freed, for the lane choice and for ``cand_ready``, only
       when its result is taken on ``fit_*``, after its entry has left the
       head of the order queue.
     - Bench run ``test=backpressure``.
   * - R2
     - The fourth solve of candidate N overlapped N+1's first pass, which
       overwrote N's sums, chi-square and parameters.
     - high
     - The solver takes matrix, right-hand side, chi-square, weight sum,
       flags and parameters together; the residual unit keeps its own
       parameters; the hand-over waits while the solver is busy.
     - Bench run ``test=lane_order`` (8, 0, 1 and 6 hits back to back in
       every lane) and the lane's unit bench.
   * - R3
     - Top sinks were balanced to the taps rather than to the lanes'
       registers, giving 1.2 ns of skew across the hierarchy.
     - high
     - Every top sink is balanced to the lanes' measured insertion.
     - ``make check-clock-top`` and ``make flat-timing`` at ss and ff. On
       run top-close-7 the skew across the hierarchy is 0.629 ns against
       0.8 ns and flat timing meets (setup +0.091 ns, hold +0.010 ns); it
       had missed at 0.965 ns on the rebuild of commit 456a48a.
   * - R4
     - The residual's 9 products per measurement were on no multiplier, so
       a candidate took 662 cycles a lane.
     - medium
     - ``trf_residual`` has three multipliers of its own.
     - Cycle budget in the plan and ``FIGURE cycles_per_candidate`` of
       bench run ``test=workload``.
   * - R5
     - The ``test_mode`` bypass sat before a scan register that drives the
       lanes' reset, so shifting cleared the lanes.
     - high
     - ``test_mode`` selects ``rst_n`` at the last driver of every reset
       net.
     - ``make scan``: every chain of both levels flushed with ``rst_n``
       inactive, patterns of both values; passes.
   * - R6
     - A header count disagreeing with ``cand_last`` overran a slot or
       read an older candidate's hits.
     - high
     - At most eight hits and at most the header's count are stored, the
       rest is dropped, and the mismatch is flagged.
     - Bench run ``test=framing``.
   * - R7
     - The clock trunk's vertical leg on met5 crossed the met5 power
       straps.
     - high
     - A 40 um west channel holds the vertical leg on met4; the
       horizontal trunk uses a met5 track kept free of straps.
     - Floorplan check in CI (keep-out of the west channel); sign-off's
       routing check of the routed top finds no short. The route and ECO
       stages fail if a net other than the trunk uses met5, or if the trunk
       loses its met5 wires: in the layout signed off before run record
       "Closure at the frozen outline" the stray nets' second route had
       moved the trunk to met1, and the route stage now keeps a band of
       twice met5's spacing around it.
   * - R8
     - Chains ended in a lock-up latch, which missed the ``func`` output
       budget on ``scan_out``.
     - medium
     - A register drives every ``scan_out``.
     - ``func`` setup at ss in sign-off's slack check of the top (passes)
       and ``make scan``.
   * - R9
     - 60% utilization on the synthesized netlist became 67% with scan
       cells and 74 to 77% after the tree and repair.
     - medium
     - The lane's 60% is counted with scan cells swapped in.
     - Floorplan check in CI on the placed lane (60.2%); the lane's global
       route has no overflow (run record "Lane to GDS").
   * - R10
     - ``cand_ready`` fell only with every lane full, so hit words arriving
       every cycle overran the skid buffer.
     - low
     - ``cand_ready`` is also low while a hit's writes are pending.
     - Bench run ``test=stream``.
   * - R11
     - Release 1.2's plan enabled the bank interfaces' read data registers
       and the dispatcher's geometry capture by the SRAM select. They take
       the macro output in the cycle after the select, so a hit's three
       reads would load word 1 twice and the geometry capture the previous
       hit's constants.
     - high
     - The capture registers beside the SRAMs stay on the free clock, or
       take the select delayed one cycle from a reset register.
     - Every bench run (results against the model) and the capture check
       beside the bench, which asserts that each capture register loads in
       the cycle after its SRAM's clock edge (run record "Power recovery").
   * - R12
     - The top's tree script took its sinks from the ``clk`` net alone, so
       the SRAM pins and registers behind new gates would arrive a gate
       delay late (about 0.4 ns at ss, skew above 0.8 ns), or the gates'
       own pins would be the earliest sinks; the clock check would not see
       gated sinks at all.
     - medium
     - The tree is built to the sinks behind each gate, the gate beside its
       sinks and the balancing delay ahead of it; the clock check follows
       gate outputs and counts their sinks. Port registers stay ungated.
     - ``make check-clock-top``, whose sink count must equal the registers
       and SRAM clock pins of both levels, and ``make flat-timing`` at ss
       and ff.
   * - R13
     - The lane's power target of 80% rested on about 1,200 gated
       registers; the three gates of release 1.0 hold 944, 640 and 1,436
       (560 of them the solver's work registers), open in almost every
       cycle of a pass, so the groups first planned save about 5 mW, short
       of what 80% needs.
     - high
     - The lane target is 85% of release 1.1 (24.3 mW) with finer gates
       (each accumulator group on its phase, the solver's stages on their
       valids); the block target is 75% (196.5 mW), since the SRAM port
       gates remove most of the SRAMs' typical power.
     - Sign-off's power check with both goals, and the breakdown of its
       per-instance power by unit and clock net before and after
       (``scripts/power_breakdown.py``, run record "Power recovery").
   * - R14
     - The lane's floorplan derived its rows from cell area at 60%, so
       replacing enable muxes by gated clocks would move it from 143 rows
       to about 140 and shift every top position, and a larger netlist
       would give 144 rows, over the area goal.
     - medium
     - Release 1.2 keeps release 1.0's outline (143 rows, the same die and
       pins) and states its start utilization against the 60% at which
       the outline was sized.
     - ``make check-floorplan`` and sign-off's die-area goals.
   * - R15
     - Release 1.3 kept release 1.2's power goals (24.3 mW a lane, 196.5 mW
       for the block) against 14.68 and 136.98 mW measured, so a lane that
       lost a gate or an enable would still pass.
     - medium
     - Goals of at most 15.0 mW a lane and 140 mW for the block.
     - Sign-off's power goals in both configurations and the before-and-after
       table of the run record "Outline at 60%".
   * - R16
     - The outline moved with no freeze stated: the die's north edge, the
       centre band and every ``cand_*`` and ``fit_*`` pin move south, the
       lane's LEF gets shorter, and release 1.2's floorplan check fails.
     - medium
     - Release 1.2's RTL is release 1.3's frozen RTL and the new outline is
       fixed for it; the floorplan check holds the new outline exactly; the
       integration notes give the new sizes and every pin that moved.
     - ``make check-floorplan`` and ``make check-floorplan-bad`` (a lane one
       row taller fails on its outline), and the integration notes.
   * - R17
     - The clock check divided hold cells by the top's cell area alone, while
       the lanes hold 85% of the block's cells and their ECO adds delay cells
       under no limit.
     - medium
     - Hold cells under 2% of cell area in each level and for the block.
     - ``make check-clock-top``, which reports the lane's, the top's and the
       block's shares.
   * - R18
     - The floorplan check held utilization to at most 63%, set when the
       lane started at 55.8%; at 60% start a lane after placement would
       come near that, and the routed lane over it.
     - low
     - Start utilization 59.5% to 60.5% at the floorplan stage and a
       separate ceiling after placement from release 1.3's own figure
       (61.5% placed, ceiling 62.5%).
     - ``make check-floorplan``.
   * - R19
     - The plan said every channel beside a lane stays at most 40 um; the
       west clock channel beside lanes 0 and 2 is 40.48 um.
     - low
     - None to the layout: the bound is on channels between partitions, and
       the clock channel lies between the die's edge and a lane ("Floorplan",
       Top).
     - ``make check-floorplan``, which measures the channels between
       partitions and holds the clock channel at 40.48 um.
   * - R20
     - The release 1.4 plan hung every gate and register group from its
       own unit's tile. Tile 2's result registers lie beside lane 3, about
       1.2 mm along the channel from tap 2, and a head and trims can only
       add delay, so they would land late (0.77 ns in release 1.3's first
       layouts), with 0.95 ns of skew and 0.77 ns less setup on their
       paths.
     - high
     - A group or gate hangs from the distribution of the region in which
       it is placed, whatever its unit, and a group in a lane's channel
       more than 450 um from its tile's tap hangs from the centre band's
       (tile 0's result registers beside lane 1 landed 0.11 ns late from
       tap 1 in the first layouts). A gate whose registers lie apart is
       cloned, one copy beside each group. The tree script stops on a
       branch that lands later than its target with no balancing delay
       ahead of it.
     - ``make check-clock-far-tap`` (in CI), which feeds the north
       channel's groups from tap 0 and sees the tree stop; the clock
       check's skew over 20,542 sinks; setup at ss at the top and flat;
       the project's equivalence and sign-off's on the cloned gates.
   * - R21
     - The release 1.5 plan aimed the lane at 1.8 ns from its pin. The
       top aims its sinks at the mean tap plus the lane's insertion and
       its distributions can only add delay, so a faster lane leaves the
       top's tiles late and stops the top's tree.
     - high
     - The lane is aimed at the later of the top's reach (the latest
       branch of its distributions with no balancing delay, logged by the
       top's tree script) and its own latest branch. At 2.06 ns the top's
       centre band came 0.126 ns late, and at 2.16 ns a tile 0.090 ns late
       once the lane's views moved the top's placement; it is aimed at
       2.25 ns (run record "Lane clock tree").
     - the top's clock and global-route stages ending with no late
       branch; ``make check-clock-top``; ``make check-clock-lane-late``
       (in CI), which aims the lane below its latest branch and sees its
       tree stop.
   * - R22
     - The insertion target was below what the prescribed stages give.
     - medium
     - The 1.8 ns target was withdrawn; the lane's latest routed insertion
       at ss was to stay at most 2.548 ns. It is 2.713 ns on release
       1.5's layouts, a target not met (README, Open).
     - the lane's final stage report and the run record's table.
   * - R23
     - The top's balance and the clock check read the lane's clock-stage
       latency, 0.07 to 0.11 ns earlier than the routed lane's.
     - medium
     - The top's global-route balance and the clock check read the lane's
       final stage report, and the check names it. On release 1.4's
       layouts the check gives the same skew, 0.648 ns, whose ends are
       top sinks.
     - ``make check-clock-top`` on release 1.4's and release 1.5's
       layouts.
   * - R24
     - Release 1.5's table of the lane's tree put the free registers'
       leaves ahead of the gates in release 1.4 and among the subtrees in
       release 1.5, so its subtrees seemed to rise by 0.7 mW and its 3.0 mW
       target rested on an unequal sum.
     - high
     - The power breakdown gives the free registers' leaves as a part of
       their own (release 1.5: 0.774 mW in 24 cells, apart from 1.626 mW in
       342 below the gates). Release 1.6 does not aim at the tree's power,
       and release 1.5's 3.0, 14.0 and 124.0 mW targets stand as listed
       misses (``make check-targets``).
     - ``scripts/power_breakdown.py`` on release 1.5's and release 1.6's
       sign-off instance power (run record "Lane clock balance").
   * - R25
     - A bound of 2.548 ns on the lane's latest routed insertion cannot
       hold while its mean follows the top's tiles (R21).
     - high
     - The latest insertion is reported, not bound. The lane's own skew at
       sign-off, at most 0.20 ns, is the target.
     - Sign-off's ``clock_skew_ns`` for the lane (``--record``) and the
       lane's routed insertion in the run record.
   * - R26
     - The lane's 14.0 mW and the block's 124.0 mW were out of reach even
       at the first draft's sum.
     - medium
     - No power target. The configurations keep guards with a budget of
       0.05 mW a lane for the balance, set before the first layout: the
       lane's tree at most 3.72 mW, the lane at most 14.85 mW, the block
       at most 127.1 mW.
     - Sign-off's ``power_mw`` and ``clock_power_mw`` goals at both levels.
   * - R27
     - Copying gates by span costs more than the leaf wire that it saves.
     - medium
     - A gate is copied only where the clock power estimate shows a gain,
       its workload duty times the gated wire saved against 8.3 uW for the
       copy at the full rate. The clock stage logs each group's gain.
     - The clock stage's log (no group gains, so none of the 75 gates is
       copied) and the clock power estimate by branch before and after
       (run record "Lane clock balance").
   * - R28
     - The clock check's skew over both levels added the lane's derated
       extremes to the top's mean arrivals, mixing two definitions.
     - medium
     - The skew over both levels is the spread of nominal arrivals at ss
       at every sink, the lanes' from the routed lane's leaf table without
       derates. The derated figures without and with shared-path credit
       stand beside it. The plan's Clocking section states this.
     - ``make check-clock-top``, naming the definition and its sources, on
       release 1.5's layouts (0.618 ns) and release 1.6's.
   * - R29
     - The release 1.7 plan's draft named the clock's routing layers as
       the cause of the lane's routed lateness, on no measurement: an
       Elmore sum leaves the slew and cells' delays out, and nothing on
       disk decided it.
     - high
     - The clock stage's estimate and the routed extraction were compared
       stage by stage on release 1.6's lane (``make clock-stages``): the
       branches landed 0.129 ns later on average, 0.126 ns of it in the
       cells' delays under about a fifth more wire capacitance and 3 ps in
       the wires' own delay; the layers did not matter, and the router
       does not price clock wire by ``set_wire_rc -clock``. The tree is now
       balanced on estimates that foretell the kit's extraction.
     - ``make clock-stages`` on release 1.6's and release 1.7's lanes, and
       each branch's routed offset from its clock-stage figure before
       (+0.053 to +0.250 ns) and after (-0.03 to +0.10 ns) in the run
       record "Lane clock lateness".
   * - R30
     - Moving the clock to met3 and met4 would cost 0.05 to 0.10 mW a lane,
       which the plan did not count.
     - high
     - No layer change was made, since the comparison of R29 did not show
       the layers as the cause; each lever's figure is given.
     - ``make clock-wire``, the clock wire by layer before and after, and
       the breakdown by part in the run record "Lane clock lateness".
   * - R31
     - A repair margin set from sign-off's correlation leaves flat timing,
       which follows the flow's own slack, under its 0.10 ns target.
     - high
     - Setup is repaired to 0.15 ns at the clock and global route stages,
       the flat target with the 0.04 ns that flat timing has run below the
       lane alone, and to 0.2 ns in the ECO, since sign-off reads the
       lane's input paths only 0.05 ns better than the flow (+0.236 ns at
       sign-off with a floor of 0.15 ns); the balance is measured on the
       routed lane after the repair.
     - ``make flat-timing``, the leaf table after the repair, and
       sign-off's setup at both levels (run record "Lane clock lateness").
   * - R32
     - The lane's aim is held by one gate's subtree, whose copies the rule
       rejected without counting the top's balancing delay, and the block
       guard binds before the lane's.
     - medium
     - The clock stage weighs copies of the gate that holds the aim by the
       top's balancing delay that an earlier lane saves (211 uW a ns a
       lane) and stops where they may pay and the gate is not listed; two
       gates keep their groups apart, and the aim came from 2.733 to 2.562
       ns at the clock stage. The plan states the binding arithmetic.
     - The clock stage's log (its five latest branches and the weighing),
       the top's breakdown, and sign-off's goals at both levels.
   * - R33
     - The copies' worth was read from a sum that left the points out.
     - medium
     - The run record's breakdown gives every part of the tree, summing to
       sign-off's ``clock_power_mw``, and judges copies on points, gates
       and subtrees together with R32's cross-level term.
     - The breakdown table of the run record "Lane clock lateness", whose
       parts sum to sign-off's figure.
   * - R34
     - The weight step was ``min(|u| >> 3, 63)``, so every residual from
       7.875 sigma up read step 63's weight. No table could hold Huber's
       ``c / |u|`` or Tukey's zero beyond a c over 7.875 sigma, and a gross
       outlier pulled the fit by its size: 20 units on p0 for one hit 105
       sigma off.
     - high
     - The steps cover the whole range of ``|u|`` up to 2048 sigma, where u
       saturates: 1/8 sigma below 2 sigma, 1/4 below 4, 1/2 below 8, then
       four an octave ("Fixed-point fit", section Residual), in the RTL,
       the model, the interface and every case. No pipeline stage was
       added.
     - The model's self-test (160 tracks with an outlier of 50 to 500 sigma
       against a floating-point Huber fit, and every step's bounds) and the
       config case's outlier candidates under the Huber table, both failing
       on the old mapping.
   * - R35
     - Skew over both levels was judged on nominal arrivals and the tap
       spread on the taps' mean arrivals, both without the 5% OCV that the
       requirements name. With the derates and the shared path's credit
       release 1.7 had 0.943 ns of skew against 0.8.
     - high
     - Both are judged with the derates, the latest late arrival against
       the earliest early one less the credit of the tree the pair shares,
       over every pair ("Midnightblue-TRF plan", Clocking). The top's ECO
       balances the taps and every branch on the extracted tree.
     - ``make check-clock-top`` (tap spread and skew as targets, a listed
       miss in ``tb/pending`` allowed) and ``make check-clock-shared-bad``,
       which shows a pair sharing no clock cell taking no credit.

Second review
-------------

A second reading of the plan against the requirements gave three more
cases. Each was run on the design as it then stood; none needed a change to
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - SRAM read data leaves the macro after the falling edge and has half a
       period, timed on a typical-only view and an ideal 50% clock, so a
       slower macro or a skewed clock would pass a clean slow-corner report.
     - medium
     - The specification allows a high time of 45% to 55%, and the top's
       constraints add 5% of the period to every path between the two
       edges. The SRAMs' arcs take stated factors of 2.42 late and 0.54
       early at every corner (Constraints, Clock and variation).
     - Sign-off's slack check and ``make flat-timing`` with these
       constraints, both modes, ss and ff.
   * - S2
     - After a reset in the middle of a packet, a sender that went on with
       the rest would have a hit word taken as a header, and as a
       configuration header if bit 63 is set.
     - medium
     - The specification states that the first word after reset is always
       a header and that the track finder abandons its unfinished packet.
       The design already behaved so.
     - Bench run ``test=reset_points``: a reset after each of the nine
       words of an eight-hit candidate, the sender starting again.
   * - S3
     - A reset falling during a table write can leave that word undefined,
       while the specification said that tables survive a reset.
     - medium
     - Tables survive a reset outside a configuration packet's window, from
       its header to three cycles after its echo is taken; a reset inside
       it leaves that table undefined until it is loaded again. The model
       follows the rule.
     - Bench run ``test=reset_points`` (six resets inside windows, three in
       a table write cycle, each with a reload; two outside with none) and
       ``make window``, which checks every table write against the window
       in every bench run.

