Release 1.5
===========

Release 1.5 is commit 2ac15a0: release 1.4's design with the lane's clock
tree of the run record "Lane clock tree" and the top's tree balanced
again to the routed lane. On that commit, in two clean clones with an
empty ``HOME`` each, the locked limits beside them and 4 threads, we
ran::

  bash .ci/run          # make tools-check, then make ci (first clone)
  make signoff          # every level from its own build (second clone)
  signoff run signoff/trf_lane.toml --release --out build/signoff-release/trf_lane    # second clone
  signoff run signoff/trf_top.toml --release --out build/signoff-release/trf_top

CI passed in 20 minutes (1,177 s) and ``make signoff`` in 27
(1,641 s), side by side with each other. Both release runs passed. Both
clones' final DEFs of both levels have the md5 sums of the build that was
signed off with ``--record`` at commit 88078d1:
50a6e5341684badd4de6d4720b9d3f39 for the lane and
135863417894413e74d04d1c68005faf for the top.

Commits after 88078d1 up to the release changed no stage's input: the
records, the integration notes, the tools' notes, the lane's late-branch
case (its target, which CI's first clean run showed to lie after every
branch, so that the case passed no bad input) and the clock check's new
case with no shared clock cell.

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
  final: ss_100C_1v60 setup worst slack 0.076 ns, tns 0.000 ns, hold worst slack 0.465 ns   (lane)
  final: ff_n40C_1v95 setup worst slack 2.171 ns, tns 0.000 ns, hold worst slack 0.092 ns   (lane)
  final: ss_100C_1v60 setup worst slack 0.052 ns, tns 0.000 ns, hold worst slack 0.405 ns   (top)
  final: ff_n40C_1v95 setup worst slack 1.901 ns, tns 0.000 ns, hold worst slack 0.074 ns   (top)
  clock power: tree 530 3.702                                                               (lane, estimate)
  clock power estimate stops on a gate without a duty                                       (clock-power-lane-bad)
  FLOORPLAN CHECK trf_lane PASSED                                                           (floorplan stage and placed)
  FLOORPLAN CHECK trf_top PASSED
  FAIL outline: 1223.60 x 375.36 um (1223.60 x 372.64)                                      (check-floorplan-bad, as expected)
  PASS the tree stops on groups fed from the far tap                                        (check-clock-far-tap)
  PASS the lane's tree stops on branches later than its target                              (check-clock-lane-late)
  FAIL shared_path: no common clock cell between u_reset_sync.drive_q\[0\]$_DFF_PN0_/CLK and u_lane0 registers   (check-clock-shared-bad, as expected)
  sram-hold-func: PASS sram hold func ff_n40C_1v95: 70 pin groups, worst adjusted slack 0.065 ns
  PASS: 24 port groups over 2 corners agree within 10 ps or 2%                              (check-views)
  fold: 12 gate copies folded into 9 gates                                                  (lane)
  fold: u_dispatch.u_geo_data_gate.u_cell_clone1 takes GATE from net12770, its gate u_dispatch.u_geo_data_gate.u_cell from net1740   (top: no fold)
  fold: u_ctrl.u_result_gate.u_cell_clone1 takes GATE from scan_en, its gate u_ctrl.u_result_gate.u_cell from _00174_   (fold-bad, as expected)
  Verdict: EQUIVALENT (exit 0): ... mode replace ...                                        (lane, folded)
  Verdict: EQUIVALENT (exit 0): ... mode reset ...                                          (top, from the reset)
  the feed points of both placements equal the routed layouts'

The flow's own slack lines are its last stage's estimate; sign-off's
figures are below.

Sign-off
--------

``make signoff``::

  SIGNOFF PASS trf_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS trf_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS sinks: 20542 sinks of 20542 registers, latches and SRAM clock pins of both levels: ... lane insertion 2.063 to 2.713 ns from its final stage report
  PASS tap_spread: 0.022 ns between the taps' mean arrivals (limit 0.150)
  PASS insertion: latest 6.036 ns at u_config.write_data_q\[46\]$_DFF_P_/CLK (limit 7.5)
  PASS skew: 0.672 ns from u_lane1 registers (5.108) to u_lane0 registers (5.780) (limit 0.8); with the SDC's derates and no shared-path credit 1.162 ns ..., 0.965 ns with the shared path's credit ...
  PASS hold_area_lane: 90 hold cells, 390 um2, 0.14% of 286109 um2 of the lane's cells (limit 2.0%)
  PASS hold_area: 146 hold cells, 1131 um2, 0.67% of 169424 um2 of the top's cells (limit 2.0%)
  PASS hold_area_block: 506 hold cells, 2693 um2, 0.20% of 1313861 um2 of the block's cells, the top and four lanes (limit 2.0%)
  flat-func-ss_100C_1v60-setup 0.052 ns
  flat-func-ff_n40C_1v95-hold 0.075 ns
  flat-shift-ff_n40C_1v95-hold 0.075 ns
  clock insertion: ss_100C_1v60 20542 sinks, earliest 5.131 ns, mean 5.421 ns, latest 5.748 ns
  clock insertion: tt_025C_1v80 20542 sinks, earliest 2.824 ns, mean 2.992 ns, latest 3.227 ns
  clock insertion: ff_n40C_1v95 20542 sinks, earliest 1.872 ns, mean 1.991 ns, latest 2.149 ns
  sram-hold-func: PASS sram hold func ff_n40C_1v95: 70 pin groups, worst adjusted slack 0.065 ns
  PASS: 24 port groups over 2 corners agree within 10 ps or 2%

Release runs::

  SIGNOFF PASS trf_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS trf_top: 31 passed; not applicable: frozen, rebuilt, faults

At the release bars the mutants bind on the design's own bench alone. The
lane keeps four control survivors (100, 104, 106, 107; 46 caught, 2 set
aside) and the top three (0, 2 and 108; 47 caught, 1 equivalent, 3 set
aside), the same as release 1.4's; both pass their bars. Lane 100 and
106 and top 0 fail the project's own survivor tests, which sign-off's
draw does not run.

Notes
-----

- CI took 20 minutes, within the aim of 30, run side by side with ``make
  signoff``; it now also runs the lane's clock power estimate and its bad
  case, the lane's late-branch case, the gate copy fold's bad case and the
  clock check's case with no shared clock cell.
- The tool row of release 1.1 (``trf_top_eco1:frozen``) was not tried
  again: sign-off is still version 1.6d, under which release 1.4's record
  saw it stop as before, and that configuration is not on main.
- The records and documents after commit 2ac15a0 change no source,
  script or configuration.
- The power figures rest on the SRAMs' typical-only Liberty and on a
  zero-delay simulation, so they are estimates.
- The targets of the release that were not met are listed in the README's
  Open section and in the run record "Lane clock tree".
