Release 1.2
===========

Release 1.2 is commit 0e57a89: release 1.1's function with the clock gates
of the run record "Power recovery". On that commit, in two clean clones
with an empty ``HOME`` each, the locked limits beside them and 4 threads,
we ran::

  bash .ci/run          # make tools-check, then make ci (first clone)
  make signoff          # every level from its own build (second clone)
  signoff run signoff/trf_lane.toml --release    # first clone, after CI
  signoff run signoff/trf_top.toml --release

CI passed in 18 minutes and ``make signoff`` in 25, side by side. Both
release runs passed. Both clones' final DEFs of both levels have the md5
sums of the build that was signed off with ``--record``
(973bcb3dcfe425efe24262f00b539835 for the lane,
14779da69136e52fb4400d655fb5a687 for the top).

CI
--

Lines from ``make ci``::

  0 of 12 runs failed outside tb/pending
  0 of 12 runs failed the capture check
  capture check: 123889 reads checked at 10 capture registers
  DUTY CHECK 354 clock gates, 354 ceilings from tests/power/duty_limits.tsv
  final: ss_100C_1v60 setup worst slack 0.054 ns, tns 0.000 ns, hold worst slack 0.415 ns   (lane)
  final: ss_100C_1v60 setup worst slack 0.093 ns, tns 0.000 ns, hold worst slack 0.302 ns   (top)
  FLOORPLAN CHECK trf_lane PASSED
  FLOORPLAN CHECK trf_top PASSED
  Verdict: EQUIVALENT (exit 0)                                                               (each level)
  the feed points of both placements equal the routed layouts'
  EXIT 0

Sign-off
--------

``make signoff``::

  SIGNOFF PASS trf_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS trf_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS sinks: 20542 sinks of 20542 registers, latches and SRAM clock pins of both levels
  PASS tap_spread: 0.058 ns between the taps' mean arrivals (limit 0.150)
  PASS insertion: latest 6.238 ns at u_dispatch.geo1_capture_q[19]/CLK (limit 7.5)
  PASS skew: 0.643 ns (limit 0.8)
  PASS hold_area: 423 hold cells, 2340 um2, 1.23% of 189500 um2 of cells (limit 2.0%)
  flat-func-ss_100C_1v60-setup 0.054 ns
  flat-func-ff_n40C_1v95-hold 0.082 ns
  sram-hold-func: PASS sram hold func ff_n40C_1v95: 70 pin groups, worst adjusted slack 0.048 ns
  PASS: 24 port groups over 2 corners agree within 10 ps or 2%

Release runs::

  SIGNOFF PASS trf_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS trf_top: 31 passed; not applicable: frozen, rebuilt, faults

At the release bars the mutants bind on the design's own bench alone. The
lane keeps four control survivors (100, 104, 106, 107) and the top three
(0, 2 and 108 in control); both pass their bars.

Notes
-----

- The records and documents after commit 0e57a89 change no source,
  script or configuration.
- The power figures rest on the SRAMs' typical-only Liberty and on a
  zero-delay simulation, so they are estimates.
