Release 1.7
===========

Release 1.7 is commit 7944d8b: release 1.6's design with the lane's clock
tree balanced on estimates that foretell its extraction, its points free
of trims, two gates keeping their register groups apart, its free
registers in four groups and its setup repaired to the floors that flat
timing and sign-off need (run record "Lane clock lateness"). On that
commit, in two clean clones with an empty ``HOME`` each, the locked limits
beside them and 4 threads, we ran::

  bash .ci/run          # make tools-check, then make ci (first clone)
  make signoff          # every level from its own build (second clone)
  signoff run signoff/trf_lane.toml --release --out build/signoff-release/trf_lane    # second clone
  signoff run signoff/trf_top.toml --release --out build/signoff-release/trf_top

CI passed in 20 minutes (1,178 s) and ``make signoff`` in 26 (1,575 s),
side by side with each other. ``make signoff`` exits 0 with the lane open
on its tree's power guard and the top on the block's power guard, both
listed in ``tb/pending`` after the third attempt, and on its level check,
which reads the lane's open run, so the release is not signed off. Both release runs fail on those guards alone
(the top also on its level check, which reads the lane's run), as a
release run takes no pending list. Both clones' final DEFs of both levels have the md5
sums of the build that was signed off with ``--record`` at commit
209c2a6: f327c38f904758228f07ab76f238687c for the lane and
0625ed088c57378cb852f47866f34b71 for the top.

Commits after 209c2a6 up to the release changed no stage's result: the
tools notes, the fold check's comment, and the records, pending list and
README.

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
  final: ss_100C_1v60 setup worst slack 0.214 ns, tns 0.000 ns, hold worst slack 0.517 ns   (lane)
  final: ff_n40C_1v95 setup worst slack 2.208 ns, tns 0.000 ns, hold worst slack 0.084 ns   (lane)
  final: ss_100C_1v60 setup worst slack 0.757 ns, tns 0.000 ns, hold worst slack 0.333 ns   (top)
  final: ff_n40C_1v95 setup worst slack 1.859 ns, tns 0.000 ns, hold worst slack 0.051 ns   (top)
  clock power: tree 560 3.774                                                               (lane clock stage, estimate)
  clock power estimate stops on a gate without a duty                                       (clock-power-lane-bad)
  FLOORPLAN CHECK trf_lane PASSED                                                           (floorplan stage and placed)
  FLOORPLAN CHECK trf_top PASSED
  FAIL outline: 1223.60 x 375.36 um (1223.60 x 372.64)                                      (check-floorplan-bad, as expected)
  PASS the tree stops on groups fed from the far tap                                        (check-clock-far-tap)
  PASS the lane's tree stops on branches later than its target                              (check-clock-lane-late)
  clock leaves: 4339 register clock pins on 267 leaves, arrival 2.458 to 2.628 ns (spread 0.169), ...
  FAIL shared_path: no common clock cell between u_reset_sync.drive_q\[0\]$_DFF_PN0_/CLK and u_dispatch.geo1_capture_q\[29\]$_DFF_P_/CLK   (check-clock-shared-bad, as expected)
  sram-hold-func: PASS sram hold func ff_n40C_1v95: 70 pin groups, worst adjusted slack 0.064 ns
  PASS: 24 port groups over 2 corners agree within 10 ps or 2%                              (check-views)
  fold: 3 gate copies folded into 2 gates                                                   (lane)
  Verdict: EQUIVALENT (exit 0): ... mode replace ...                                        (lane)
  fold: u_dispatch.u_event_gate.u_cell_clone1 takes GATE from _00990_, its gate u_dispatch.u_event_gate.u_cell from net12772   (top: no fold)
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
  PASS sinks: 20542 sinks of 20542 registers, latches and SRAM clock pins of both levels: ... lane insertion 2.335 to 2.759 ns from its final stage report
  PASS tap_spread: 0.037 ns between the taps' mean arrivals (limit 0.150)
  PASS insertion: latest 6.249 ns at u_dispatch.geo1_capture_q\[29\]$_DFF_P_/CLK (limit 7.5)
  PASS skew: 0.573 ns nominal at ss from scan_lockup_lane1_1/GATE_N (5.378) to u_dispatch.geo1_capture_q\[29\]$_DFF_P_/CLK (5.952) (limit 0.8), ...
  PASS hold_area_lane: 111 hold cells, 474 um2, 0.16% of 287677 um2 of the lane's cells (limit 2.0%)
  PASS hold_area: 147 hold cells, 1094 um2, 0.64% of 169802 um2 of the top's cells (limit 2.0%)
  PASS hold_area_block: 591 hold cells, 2990 um2, 0.23% of 1320510 um2 of the block's cells, the top and four lanes (limit 2.0%)
  flat-func-ss_100C_1v60-setup 0.214 ns
  flat-func-ff_n40C_1v95-hold 0.051 ns
  flat-shift-ff_n40C_1v95-hold 0.051 ns
  clock insertion: ss_100C_1v60 20542 sinks, earliest 5.378 ns, mean 5.517 ns, latest 5.952 ns
  clock insertion: tt_025C_1v80 20542 sinks, earliest 2.955 ns, mean 3.043 ns, latest 3.327 ns
  clock insertion: ff_n40C_1v95 20542 sinks, earliest 1.958 ns, mean 2.025 ns, latest 2.211 ns
  MISS lane-tree-power: clock_power_mw 3.755 against at most 3.0, listed in tb/pending
  MISS lane-power: power_mw 14.834 against at most 14.0, listed in tb/pending
  MISS block-power: power_mw 127.197 against at most 124.0, listed in tb/pending
  PASS flat-setup-margin: flat: func ss_100C_1v60 setup worst slack 0.214 against at least 0.1
  targets: 0 failed of 4

Sign-off's figures in that run: the lane's own clock skew 0.171 ns,
setup +0.328 ns and hold +0.095 ns; the top's setup +0.748 ns and hold
+0.074 ns; the lane 14.834 mW with 3.755 mW in its tree, the block
127.20 mW; drop 0.019% in the upright lanes, 0.017% in the mirrored ones
and 0.21% at the top. The open items are the goals of
``tb/pending``: ``trf_lane:goals:clock_power_mw`` and
``trf_top:goals:power_mw``, and the top's level check, which reads the
lane's open run.

Release runs::

  SIGNOFF FAIL trf_lane (not signed off): 28 passed; failed: goals; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF FAIL trf_top (not signed off): 29 passed; failed: levels, goals; not applicable: frozen, rebuilt, faults

At the release bars the mutants bind on the design's own bench alone. The
lane keeps four control survivors (100, 104, 106, 107) and the top three
(0 and 2 of all, 108 of control), the same as release 1.6's; both pass
their bars. Lane 100 and 106 and top 0 fail the project's own survivor
tests, which sign-off's draw does not run.

Notes
-----

- CI took 20 minutes, within the aim of 30, run side by side with ``make
  signoff``.
- Release 1.6's guards on the lane's tree (3.72 mW) and on the block
  (127.1 mW) are missed after the third attempt, at 3.755 and 127.20 mW;
  the lane's guard of 14.85 mW is met at 14.834 mW. The run record "Lane
  clock lateness" gives the causes, each lever's figure and the trials.
  Release 1.5's power targets are not met either.
- The tool row of release 1.1 (``trf_top_eco1:frozen``) was tried again
  in form: a configuration whose frozen start is the top's final DEF
  itself still stops sign-off 1.6d's frozen check with "frozen.start is
  the final layout itself". That release's configuration is not on main,
  so its row stays as it was.
- The power figures rest on the SRAMs' typical-only Liberty and on a
  zero-delay simulation, so they are estimates.
