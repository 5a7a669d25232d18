Release 1.3
===========

Release 1.3 is commit cd1afa7: release 1.2's RTL in the outline of the run
record "Outline at 60%". On that commit, in two clean clones with an empty
``HOME`` each, the locked limits beside them and 4 threads, we ran::

  bash .ci/run          # make tools-check, then make ci (first clone)
  make signoff          # every level from its own build (second clone)
  signoff run signoff/trf_lane.toml --release --out build/signoff-release/trf_lane    # second clone
  signoff run signoff/trf_top.toml --release --out build/signoff-release/trf_top

CI passed in 33 minutes and ``make signoff`` in 54, side by side with each
other and with other runs on the machine. Both release runs passed. Both clones' final
DEFs of both levels have the md5 sums of the build that was signed off with
``--record`` (da36c4a8775b0f98d105f38e69d78f4b for the lane,
3a6cdf82f8d137e745e68b566afddbcc for the top).

CI
--

Lines from ``make ci``::

  0 of 12 runs failed outside tb/pending
  0 of 12 runs failed the capture check
  capture check: 123889 reads checked at 10 capture registers
  DUTY CHECK 354 clock gates, 354 ceilings from tests/power/duty_limits.tsv
  final: ss_100C_1v60 setup worst slack 0.140 ns, tns 0.000 ns, hold worst slack 0.513 ns   (lane)
  final: ss_100C_1v60 setup worst slack 0.264 ns, tns 0.000 ns, hold worst slack 0.262 ns   (top)
  FLOORPLAN CHECK trf_lane PASSED                                                           (floorplan stage and placed)
  FLOORPLAN CHECK trf_top PASSED
  FAIL outline: 1223.60 x 375.36 um (1223.60 x 372.64)                                      (check-floorplan-bad, as expected)
  Verdict: EQUIVALENT (exit 0)                                                               (each level)
  the feed points of both placements equal the routed layouts'

Sign-off
--------

``make signoff``::

  SIGNOFF PASS trf_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS trf_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS tap_spread: 0.061 ns between the taps' mean arrivals (limit 0.150)
  PASS insertion: latest 5.998 ns at u_dispatch.geo_address_q[3]/CLK (limit 7.5)
  PASS skew: 0.623 ns (limit 0.8)
  PASS hold_area_lane: 79 hold cells, 312 um2, 0.11% of 283572 um2 of the lane's cells (limit 2.0%)
  PASS hold_area: 244 hold cells, 1400 um2, 0.75% of 185572 um2 of the top's cells (limit 2.0%)
  PASS hold_area_block: 560 hold cells, 2646 um2, 0.20% of 1319860 um2 of the block's cells (limit 2.0%)
  flat-func-ss_100C_1v60-setup 0.140 ns
  flat-func-ff_n40C_1v95-hold 0.040 ns
  clock insertion: ss_100C_1v60 20542 sinks, earliest 5.077 ns, mean 5.215 ns, latest 5.713 ns
  clock insertion: tt_025C_1v80 20542 sinks, earliest 2.792 ns, mean 2.882 ns, latest 3.118 ns
  clock insertion: ff_n40C_1v95 20542 sinks, earliest 1.857 ns, mean 1.928 ns, latest 2.091 ns
  sram-hold-func: PASS sram hold func ff_n40C_1v95: 70 pin groups, worst adjusted slack 0.057 ns
  PASS: 24 port groups over 2 corners agree within 10 ps or 2%

Release runs::

  SIGNOFF PASS trf_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS trf_top: 31 passed; not applicable: frozen, rebuilt, faults

At the release bars the mutants bind on the design's own bench alone. The
lane keeps four control survivors (100, 104, 106, 107) and the top three
(0, 2 and 108 in control); both pass their bars.

Notes
-----

- In this ``make signoff`` the lane's equivalence passed with the note that
  471 of 13,161 compare points rest on 20,000 random cycles rather than a
  proof; the run recorded in runs/signoff.csv gave no such note.
- The retried tool row of release 1.1 (``trf_top_eco1:frozen``) still stops
  with 'frozen.start is the final layout itself' under signoff 1.6d, on
  release 1.1 rebuilt from commit b8ad33c in a clean clone (``make
  eco1-top``, then ``signoff run signoff/trf_top_eco1.toml --only
  frozen``); that configuration is not on main.
- The records and documents after commit cd1afa7 change no source,
  script or configuration.
- The power figures rest on the SRAMs' typical-only Liberty and on a
  zero-delay simulation, so they are estimates.
