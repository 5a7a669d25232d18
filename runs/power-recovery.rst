Power recovery
==============

Release 1.2 lowers the block's power at the sustained workload and keeps
release 1.1's function, clock, modes, ports, memories, partitions and
outline. The targets are at most 24.3 mW a lane (85% of 28.62 mW) and at
most 196.5 mW for the block (75% of 262.0 mW), as sign-off's ``power_mw``
on bench run ``test=workload`` in ``func`` at tt_025C_1v80. Sign-off gives
14.68 mW a lane and 136.98 mW for the block. Every figure that rests on the
SRAMs' typical-only Liberty, their power and the block's total included,
is an estimate.

All runs were made on 4 threads. The figures come from the layouts that
the flow of commit b3bb044 builds, signed off at commit 0e57a89::

  make synth gds-lane views-lane gds-top check-floorplan check-clock-top
  make check-flow scan xcheck-gates check-scan-inputs check-sram-hold views check-views flat-timing feed-check equiv picture
  signoff run signoff/trf_lane.toml --record
  signoff run signoff/trf_lane.toml -D feed=mirrored --only power,ir --out build/signoff-full/trf_lane-mirrored
  signoff run signoff/trf_top.toml --record

Where the power went
--------------------

``scripts/power_breakdown.py`` sums sign-off's ``power/instances.tsv`` by
unit and kind and by clock net, tracing each register back through clock
buffers to its gate or to the free clock. On release 1.1 (runs lane-eco1
and top-eco1):

============================== ========== ==========================================
Lane, release 1.1              mW         Note
============================== ========== ==========================================
clock buffers and gates        7.75       3.83 of them on the free clock
registers                      15.33      mac array 6.20, residual 4.59, solver 2.63,
                                          control 0.82, fetch 0.70, skids 0.39
logic                          5.54
total                          28.62
============================== ========== ==========================================

================================ ========== ========= ========================
Lane clock net, release 1.1      Registers  mW        Clock cells, mW
================================ ========== ========= ========================
free clock                       1,319      6.76      3.83
column gate                      944        3.94      1.45
solver gate                      1,436      2.53      1.29
accumulate gate                  640        2.10      1.19
================================ ========== ========= ========================

At the top, the instances came to 97.5 mW: the SRAMs' 58.5 mW, the same
energy on every edge of a port clock whether the port is selected or not;
21.4 mW of clock cells; 15.6 mW of registers (3,149, none gated: collector
4.50, parser 2.69, dispatcher 2.12, each bank interface 1.26, configuration
1.24); and 2.1 mW of logic. The four lanes' 114.5 mW and the 50 mW that the
specification assumes for the SRAMs make up the rest of 262.0 mW.

Gates added
-----------

Every gate is ``trf_clock_gate`` with its test enable on ``scan_en``, and
each enable is its registers' load condition, taken from registers with a
reset, so the enable muxes of those registers go. ``make enable-duty``
gives each gate's duty on the workload run (21,309 cycles).

======================================= ======= ============ =====================================
Group                                   Gates   Duty         Enabled by
======================================= ======= ============ =====================================
lane: residual pipeline                 19      0.006-0.144  its step window
lane: measurement and weighted terms    6       0.096-0.102  measurement load, term capture
lane: column pipelines                  4       0.512        operand or product in flight
lane: accumulators                      16      0.102        each sum's own phase
lane: solver stages                     27      0.006-0.338  work, factor, parameter, load, done,
                                                             reciprocal start
lane: control context, result, skid     3       0.002-0.006  context word, final result, beat in
top: SRAM hit bank ports (RW, R)        8       0.041, 0.149 the registered select of ``csb``
top: SRAM weight bank ports (RW, R)     8       0.012, 0.096 the registered select of ``csb``
top: SRAM geometry bank ports (RW, R)   4       0.006, 0.048 the registered select of ``csb``
top: collector result buffers, queue    5       0.006-0.016  beat taken, event start
top: parser word and event buffers      2       0.078-0.194  push, pending event
top: dispatcher registers               5       0.048-0.180  event, write, geometry data
top: configuration registers            2       0.018-0.036  data word, table write
top: bank interface registers           20      0.010-0.149  write, result beat, read one cycle on
======================================= ======= ============ =====================================

The registers beside the SRAM read ports (the bank interfaces' read data
and the dispatcher's geometry capture) take the select delayed one cycle
from a reset register (R11). ``make capture-check`` asserts beside every
bench run that each of the ten loads in the cycle after its SRAM's clock
edge: 123,889 reads, and it fails on a copy whose hit capture gate opens
on the undelayed select.

Left ungated, because they save little or must not move:

- the lanes' port registers (hit word, weight, read addresses and enables,
  result output, job skid), so the lane's port timing stays as it was;
- the solver's stage operands, stage 2 with its multiplier, stage 3, pivot
  and scale, and the reciprocal's remainder and digits (about 300
  registers, each group estimated under 0.1 mW), which stay on the
  solver's own gate;
- the residual step counters and the control registers with resets, which
  change in every cycle of a pass and drive the new enables;
- the top's edge pin registers and output buffer, the bank interfaces'
  read address registers (0.33 mW in all, their enable would cross the
  lane boundary), selects, counters, slot pointers and the reset
  synchronizer (about 3.9 mW of registers in all).

Gating the output buffer's spare word was tried and taken out: it changed
``fit_data`` while ``fit_valid`` was low after a reset.

Layout
------

The lane keeps release 1.0's 143 rows (R14). Synthesis gives 27,460 cells
against 29,425, so it starts at 55.8% of the core at the floorplan (57.0%
once placed) against the 60% at which the outline was sized. The floorplan
check now holds the outline itself and utilization to at most 63%.

These faults of the first layouts were fixed in the flow:

- Sign-off's RTL check stopped on ``$mem_v2``: arrays written on several
  gated clocks read as memories. Each such register moved into its own
  generate block (commit a173d10).
- The top's tree: one tree below a gate whose registers lie far apart (the
  placer spreads write registers between the dispatcher and a bank)
  spanned 1.5 mm and came up to 2 ns late, and the clock check failed at
  1.845 ns of skew. Such a gate now stands beside the root and drives a
  leaf with its own balancing chain for each group of its registers; a
  gate beside its registers or SRAM pin keeps the chain ahead of it.
- Hold cells reached 2.00% of the top's cell area, 364 of them on scan
  hops between subtrees. The top's chains now take the registers behind
  one gate in a row, and the hold cells fell to 1.13% (1.23% on the final
  layout).

- The pin placer moved 203 of the top's 434 pin shapes and 48 of the
  lane's for the gated netlist. Both floorplans now place every signal pin
  from a table of release 1.0's positions (``flow/trf_top/pins.tsv``,
  ``flow/trf_lane/pins.tsv``, written by ``scripts/pin_table.py`` from the
  routed DEFs of release 1.0, which release 1.1 kept), so the pins are
  the released ones.
- With the pins back, twelve spine groups on one spreading buffer left
  0.58 ns of slew; four now hang on each.
- Sign-off found one lane net 2% over its antenna ratio, which the
  router's check had passed. The lane's route stage now runs OpenROAD's
  check with the platform's LEFs, as sign-off does, and puts a diode beside
  each pin that it names (one).

The ECO stage now repairs slew against 0.47 ns and puts a delay cell ahead
of register pins within 0.02 ns of hold, because sign-off's own extraction
read 0.512 ns of slew on a gate's test enable and -0.009 ns of hold where
the stage read under 0.5 ns and +0.001 ns. Both then passed.

Sign-off lines::

  SIGNOFF PASS trf_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS trf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS sinks: 20542 sinks of 20542 registers, latches and SRAM clock pins of both levels: top 3186 through 54 gates, 4 lanes of 4339 through 75 gates
  PASS skew: 0.643 ns from u_bank_if3.hit_output_valid_q/CLK (5.298) to u_dispatch.geo1_capture_q[19]/CLK (5.941) (limit 0.8)
  PASS hold_area: 423 hold cells, 2340 um2, 1.23% of 189500 um2 of cells (limit 2.0%)

Before and after
----------------

=================================== ==================== ===================
Figure                              Release 1.1          Release 1.2
=================================== ==================== ===================
lane power, workload                28.62 mW             14.68 mW
lane clock cells, registers, logic  7.75, 15.33, 5.54 mW 3.95, 5.75, 4.98 mW
block power, workload (estimate)    262.0 mW             136.98 mW
top's own cells                     39.1 mW              24.2 mW
SRAMs, typical Liberty (estimate)   58.5 mW              4.03 mW
lane cells, synthesis and final     29,425 and 31,578    27,460 and 29,159
top cells, synthesis and final      7,221 and 16,130     6,570 and 16,115
lane cell area                      301,490 um2          278,792 um2
top cell area                       187,000 um2          189,681 um2
lane start utilization              60.0%                55.8%
lane setup and hold, sign-off       +0.315, +0.108 ns    +0.237, +0.089 ns
top setup and hold, sign-off        +0.554, +0.099 ns    +0.107, +0.085 ns
flat setup and hold, both modes     +0.091, +0.010 ns    +0.054, +0.082 ns
insertion, latest sink              6.008 ns             6.238 ns
tap spread                          89 ps                58 ps
skew over both levels               0.629 ns             0.643 ns
hold cells, share of top cell area  1.21%                1.23%
lane drop, worst rail and placement 0.018%               0.021%
top drop, worst rail                0.51%                0.32%
SRAM hold at ff, adjusted           +0.046 ns            +0.048 ns
view check, 24 port groups          within 4.6 ps        within 6.4 ps
=================================== ==================== ===================

After, by clock net: the lane's free clock holds 273 registers (1.54 mW)
and 2.24 mW of clock cells, which now also drive the 75 gates; the 4,066
gated registers take 4.22 mW and their trees 1.70 mW. At the top the free
tree is 17.06 mW of the 17.98 mW of clock cells: the trunk, H-tree, taps,
spreading buffers and balancing chains still switch in every cycle. The
SRAMs take 0.65 mW a hit bank, 0.26 a weight bank and 0.20 a geometry bank
(4.03 mW in all), the top's registers 4.72 mW and its logic 1.55 mW.

Flat hold at ff is now +0.082 ns, from the reset synchronizer's drive
register into a bank interface's read valid register; release 1.1's worst,
+0.010 ns on ``cand_data[20]``, is no longer the worst path. The mean
clock arrival that the port budgets follow is 5.70 ns at ss (sign-off's
clock latency), against 5.42 ns in release 1.1 (run top-signoff3).

Tests
-----

The locked bench passes its twelve runs on the RTL and, in sign-off, on
the synthesized and final netlists (gatesim). Coverage and mutants pass
their bars at both levels. The clock gate checker binds to the cell, so it
covers all 354 gates of the block. The duty check (``make duty-check``, in
CI and as an extra bench of both configurations) holds every gate's
enable to its measured duty times 1.02 plus 0.0005 and fails on a gate
without a ceiling; it fails on a weight bank write gate and on a residual
row product gate held open (``make duty-check-bad``) and catches the
mutants that only widen those enables. Two lane mutants on an enable
survive: ``accumulate_enable`` stuck at 1 in the sum gates' enable
(``trf_mac_array.sv``, sums 0 and 11). The widened enable differs only
outside the PASS state, where no sum loads, so it opens in no extra cycle
of any run and no test at the ports or of activity can tell it apart.
Equivalence proves both final netlists equal to the RTL. The scan shift
check flushes every chain, and the four-state check finds no unknown
control output after reset, on RTL and gates.

Not run or weak
---------------

- Every power figure comes from a zero-delay simulation, so glitch power is
  left out, and the SRAMs' power is their typical Liberty plus the assumed
  5 mW each.
- The top's clock tree above the gates is unchanged and is now most of the
  top's own power (17 of 24 mW); a tree with fewer, gated spreading
  buffers was not tried.
- Gates whose registers lie far apart stand beside the root with their
  balancing chains behind them, not ahead as the plan states; their enable
  then has about 3 ns less of the cycle. Sign-off's setup passes.
- The skew over both levels rose from 0.629 to 0.643 ns of the 0.8 ns
  allowed, and the top's setup margin fell from +0.554 to +0.107 ns.
- The pins' centres and layers are release 1.0's; the met2 pins on the
  south edges are 0.49 um deep where release 1.0's were 0.485 um, because
  the pin command snaps the centre to the 5 nm grid.
- The lane's start utilization is 55.8%, below the 60% at which its
  outline was sized, because the outline is kept.
- The duty ceilings are a regression against this design's own workload
  run: a change of gating or of the workload needs ``make duty-limits``.
- No run at another thread count.
