Release 1.4
===========

Release 1.4 is commit 05ed9b3: release 1.3's design with the top's clock
tree of the run record "Top clock tree". On that commit, in two clean
clones with an empty ``HOME`` each, the locked limits beside them and 4
threads, we ran::

  bash .ci/run          # make tools-check, then make ci (first clone)
  make signoff          # every level from its own build (second clone)
  signoff run signoff/trf_lane.toml --release --out build/signoff-release/trf_lane    # second clone
  signoff run signoff/trf_top.toml --release --out build/signoff-release/trf_top

CI passed in 33 minutes (2,002 s) and ``make signoff`` in 56 (3,376 s),
side by side with each other. Both release runs passed. Both clones'
final DEFs of both levels have the md5 sums of the build that was signed
off with ``--record``: da36c4a8775b0f98d105f38e69d78f4b for the lane,
release 1.3's, and f227c014781f94392516cc82de1a6524 for the top.

CI
--

Lines from ``make ci``::

  0 of 12 runs failed outside tb/pending
  0 of 12 runs failed the capture check
  capture check: 123889 reads checked at 10 capture registers
  DUTY CHECK 354 clock gates, 354 ceilings from tests/power/duty_limits.tsv
  10 resets, control outputs checked 66 times in reset, 60 results checked (45 after the last reset), 35 jobs dropped by resets
  survivor tests fail on every mutated copy and on a wrong expected result
  final: ss_100C_1v60 setup worst slack 0.140 ns, tns 0.000 ns, hold worst slack 0.513 ns   (lane)
  final: ss_100C_1v60 setup worst slack 0.458 ns, tns 0.000 ns, hold worst slack 0.376 ns   (top)
  FLOORPLAN CHECK trf_lane PASSED                                                           (floorplan stage and placed)
  FLOORPLAN CHECK trf_top PASSED
  FAIL outline: 1223.60 x 375.36 um (1223.60 x 372.64)                                      (check-floorplan-bad, as expected)
  PASS the tree stops on groups fed from the far tap                                        (check-clock-far-tap)
  Verdict: EQUIVALENT (exit 0): ... mode replace ...                                        (lane)
  Verdict: EQUIVALENT (exit 0): ... mode reset ...                                          (top, from the reset)
  the feed points of both placements equal the routed layouts'

Sign-off
--------

``make signoff``::

  SIGNOFF PASS trf_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS trf_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS tap_spread: 0.031 ns between the taps' mean arrivals (limit 0.150)
  PASS insertion: latest 6.013 ns at u_config.write_data_q[48]/CLK (limit 7.5)
  PASS skew: 0.648 ns (limit 0.8); with the SDC's derates and no shared-path credit 1.188 ns
  PASS hold_area_lane: 79 hold cells, 312 um2, 0.11% of 283572 um2 of the lane's cells (limit 2.0%)
  PASS hold_area: 165 hold cells, 1190 um2, 0.70% of 169758 um2 of the top's cells (limit 2.0%)
  PASS hold_area_block: 481 hold cells, 2436 um2, 0.19% of 1304046 um2 of the block's cells (limit 2.0%)
  flat-func-ss_100C_1v60-setup 0.140 ns
  flat-func-ff_n40C_1v95-hold 0.074 ns
  clock insertion: ss_100C_1v60 20542 sinks, earliest 5.076 ns, mean 5.249 ns, latest 5.726 ns
  clock insertion: tt_025C_1v80 20542 sinks, earliest 2.800 ns, mean 2.901 ns, latest 3.194 ns
  clock insertion: ff_n40C_1v95 20542 sinks, earliest 1.860 ns, mean 1.936 ns, latest 2.111 ns
  sram-hold-func: PASS sram hold func ff_n40C_1v95: 70 pin groups, worst adjusted slack 0.065 ns
  PASS: 24 port groups over 2 corners agree within 10 ps or 2%

Release runs::

  SIGNOFF PASS trf_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS trf_top: 31 passed; not applicable: frozen, rebuilt, faults

At the release bars the mutants bind on the design's own bench alone. The
lane keeps four control survivors (100, 104, 106, 107) and the top three
(0, 2 and 108); both pass their bars. Lane 100 and 106 and top 0 fail the
project's own survivor tests, which sign-off's draw does not run.

Notes
-----

- In this ``make signoff`` the lane's equivalence passed with the note that
  471 of 13,161 compare points rest on 20,000 random cycles rather than a
  proof, as in release 1.3's; the run recorded in runs/signoff.csv gave no
  such note.
- The tool row of release 1.1 (``trf_top_eco1:frozen``) was tried again
  under signoff 1.6d, on the clean clone of commit b8ad33c built in
  release 1.3's checks (``signoff run signoff/trf_top_eco1.toml --only
  frozen``): it still stops with 'frozen.start is the final layout
  itself'. That configuration is not on main.
- CI took 33 minutes against the aim of 30, run side by side with ``make
  signoff``; it now also runs the survivor tests and the tree's late-branch
  case.
- The records and documents after commit 05ed9b3 change no source,
  script or configuration.
- The power figures rest on the SRAMs' typical-only Liberty and on a
  zero-delay simulation, so they are estimates.
