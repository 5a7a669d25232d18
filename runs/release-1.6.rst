Release 1.6
===========

Release 1.6 is commit 2c4e5d3: release 1.5's design with the lane's clock
tree balanced again (run record "Lane clock balance"), the top's tree
balanced to the routed lane and the top's hold repair kept off ``rst_n``'s
stem. On that commit, in two clean clones with an empty ``HOME`` each, the
locked limits beside them and 4 threads, we ran::

  bash .ci/run          # make tools-check, then make ci (first clone)
  make signoff          # every level from its own build (second clone)
  signoff run signoff/trf_lane.toml --release --out build/signoff-release/trf_lane    # second clone
  signoff run signoff/trf_top.toml --release --out build/signoff-release/trf_top

CI passed in 23 minutes (1,362 s) and ``make signoff`` in 30 (1,827 s),
side by side with each other. ``make signoff`` exits 0 with both levels
open on their power goals, which ``tb/pending`` lists, so the release is
not signed off. Both release runs fail on those goals alone, as a release
run takes no pending list. Both clones' final DEFs of both levels have
the md5 sums of the build that was signed off with ``--record`` at commit
0c21eee: 89a996e563ed9e3e977a4f509930c850 for the lane and
86830d32d6b59ceeac1853629e10f770 for the top.

Commits after 0c21eee up to the release changed no stage's result: a
comment in the lane's ECO stage, the clock map's file name, the records,
the pending list and the fold check's bad case, which needed a copy of its
own once the lane had none.

CI
--

Lines from ``make ci``::

  0 of 12 runs failed outside tb/pending
  0 of 12 runs failed the window check
  0 of 12 runs failed the capture check
  capture check: 123889 reads checked at 10 capture registers
  DUTY CHECK 354 clock gates, 354 ceilings from tests/power/duty_limits.tsv
  10 resets, control outputs checked 66 times in reset, 60 results checked (45 after the last reset), 35 jobs dropped by resets
  survivor tests fail on every mutated copy and on a wrong expected result
  final: ss_100C_1v60 setup worst slack 0.348 ns, tns 0.000 ns, hold worst slack 0.495 ns   (lane)
  final: ff_n40C_1v95 setup worst slack 2.224 ns, tns 0.000 ns, hold worst slack 0.086 ns   (lane)
  final: ss_100C_1v60 setup worst slack 0.399 ns, tns 0.000 ns, hold worst slack 0.390 ns   (top)
  final: ff_n40C_1v95 setup worst slack 1.971 ns, tns 0.000 ns, hold worst slack 0.052 ns   (top)
  clock power: tree 544 3.773                                                               (lane clock stage, estimate)
  clock power estimate stops on a gate without a duty                                       (clock-power-lane-bad)
  FLOORPLAN CHECK trf_lane PASSED                                                           (floorplan stage and placed)
  FLOORPLAN CHECK trf_top PASSED
  FAIL outline: 1223.60 x 375.36 um (1223.60 x 372.64)                                      (check-floorplan-bad, as expected)
  PASS the tree stops on groups fed from the far tap                                        (check-clock-far-tap)
  PASS the lane's tree stops on branches later than its target                              (check-clock-lane-late)
  clock leaves: 4339 register clock pins on 269 leaves, arrival 2.635 to 2.849 ns (spread 0.213), ...
  FAIL shared_path: no common clock cell between u_reset_sync.drive_q\[0\]$_DFF_PN0_/CLK and u_bank_if0.weight_read_data_q\[15\]$_DFF_P_/CLK   (check-clock-shared-bad, as expected)
  sram-hold-func: PASS sram hold func ff_n40C_1v95: 70 pin groups, worst adjusted slack 0.073 ns
  PASS: 24 port groups over 2 corners agree within 10 ps or 2%                              (check-views)
  Verdict: EQUIVALENT (exit 0): ... mode replace ...                                        (lane, no copies)
  fold: u_dispatch.u_event_gate.u_cell_clone1 takes GATE from net11464, its gate u_dispatch.u_event_gate.u_cell from net11462   (top: no fold)
  Verdict: EQUIVALENT (exit 0): ... mode reset ...                                          (top, from the reset)
  fold: u_ctrl.u_context_gate.u_cell_clone1 takes GATE from scan_en, its gate u_ctrl.u_context_gate.u_cell from _01029_   (fold-bad, as expected)
  the feed points of both placements equal the routed layouts'

The flow's own slack lines are its last stage's estimate; sign-off's
figures are below.

Sign-off
--------

``make signoff``::

  SIGNOFF OPEN trf_lane (not signed off): 28 passed; open: goals; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF OPEN trf_top (not signed off): 29 passed; open: levels, goals; not applicable: frozen, rebuilt, faults
  PASS sinks: 20542 sinks of 20542 registers, latches and SRAM clock pins of both levels: ... lane insertion 2.504 to 2.991 ns from its final stage report
  PASS tap_spread: 0.096 ns between the taps' mean arrivals (limit 0.150)
  PASS insertion: latest 6.359 ns at u_bank_if3.hit_write_data_q\[29\]$_DFF_P_/CLK (limit 7.5)
  PASS skew: 0.471 ns nominal at ss from u_bank_if2.hit_read_data_q\[6\]$_DFF_P_/CLK (5.586) to u_bank_if3.hit_write_data_q\[29\]$_DFF_P_/CLK (6.057) (limit 0.8), ...
  PASS hold_area_lane: 233 hold cells, 898 um2, 0.31% of 291064 um2 of the lane's cells (limit 2.0%)
  PASS hold_area: 238 hold cells, 1471 um2, 0.87% of 170038 um2 of the top's cells (limit 2.0%)
  PASS hold_area_block: 1170 hold cells, 5065 um2, 0.38% of 1334295 um2 of the block's cells, the top and four lanes (limit 2.0%)
  flat-func-ss_100C_1v60-setup 0.348 ns
  flat-func-ff_n40C_1v95-hold 0.053 ns
  flat-shift-ff_n40C_1v95-hold 0.053 ns
  clock insertion: ss_100C_1v60 20542 sinks, earliest 5.585 ns, mean 5.738 ns, latest 6.057 ns
  clock insertion: tt_025C_1v80 20542 sinks, earliest 3.068 ns, mean 3.166 ns, latest 3.399 ns
  clock insertion: ff_n40C_1v95 20542 sinks, earliest 2.035 ns, mean 2.109 ns, latest 2.262 ns
  MISS lane-tree-power: clock_power_mw 3.784 against at most 3.0, listed in tb/pending
  MISS lane-power: power_mw 15.071 against at most 14.0, listed in tb/pending
  MISS block-power: power_mw 128.296 against at most 124.0, listed in tb/pending
  PASS flat-setup-margin: flat: func ss_100C_1v60 setup worst slack 0.348 against at least 0.1
  targets: 0 failed of 4

Sign-off's figures in that run: the lane's own clock skew 0.188 ns,
setup +0.520 ns and hold +0.085 ns; the top's setup +0.317 ns and hold
+0.040 ns; the lane 15.071 mW with 3.784 mW in its tree, the block
128.30 mW; drop 0.019% in the upright lanes, 0.017% in the mirrored ones
and 0.21% at the top. The open items are the goals of ``tb/pending``:
``trf_lane:goals:clock_power_mw``, ``trf_lane:goals:power_mw`` and
``trf_top:goals:power_mw``, and the top's level check, which reads the
lane's open run.

Release runs::

  SIGNOFF FAIL trf_lane (not signed off): 28 passed; failed: goals; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF FAIL trf_top (not signed off): 29 passed; failed: levels, goals; not applicable: frozen, rebuilt, faults

At the release bars the mutants bind on the design's own bench alone. The
lane keeps four control survivors (100, 104, 106, 107) and the top three
(0 and 2 of all, 108 of control), the same as release 1.5's; both pass
their bars. Lane 100
and 106 and top 0 fail the project's own survivor tests, which sign-off's
draw does not run.

Notes
-----

- CI took 23 minutes, within the aim of 30, run side by side with ``make
  signoff``; it now also builds the routed lane's clock leaf table, which
  the clock check reads.
- The power guards of release 1.6 and release 1.5's power targets are not
  met; the run record "Lane clock balance" gives the cause and the trials.
- The tool row of release 1.1 (``trf_top_eco1:frozen``) was not tried
  again: sign-off is still version 1.6d, and that configuration is not on
  main.
- The power figures rest on the SRAMs' typical-only Liberty and on a
  zero-delay simulation, so they are estimates.
