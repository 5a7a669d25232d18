Release 1.0
===========

Release 1.0 is commit 3f94b1d. Its layouts are those of the flow at commit
1895351, whose figures the README and the run record "Closure at the frozen
outline" give. On that commit, in a clean clone with an empty ``HOME`` and
on 4 threads, we ran::

  bash .ci/run          # make tools-check, then make ci
  make signoff
  signoff run signoff/trf_lane.toml --release
  signoff run signoff/trf_top.toml --release

All four passed. CI took 16.5 minutes, ``make signoff`` 23, and the
release runs 7 minutes for the lane and 8.5 for the top.

CI
--

CI passed every target, equivalence of both routed netlists with the RTL
included. The clone rebuilt both levels from synthesis to GDS and views with the
same figures as the build they were signed off on::

  final: ss_100C_1v60 setup worst slack 0.157 ns, tns 0.000 ns, hold worst slack 0.473 ns   (lane)
  final: ss_100C_1v60 setup worst slack 0.612 ns, tns 0.000 ns, hold worst slack 0.305 ns   (top)
  final: ff_n40C_1v95 setup worst slack 1.783 ns, tns 0.000 ns, hold worst slack 0.102 ns   (top)
  sram-hold-func: PASS sram hold func ff_n40C_1v95: 70 pin groups, worst adjusted slack 0.046 ns
  PASS: 24 port groups over 2 corners agree within 10 ps or 2%
  0 of 3 spoiled views not caught
  clock gate check fails on a gate whose test enable is held at 1
  ci exit 0

Sign-off
--------

``make signoff`` ran the clock and flat timing checks and the whole
sign-off of both levels, each compared with ``runs/signoff.csv``::

  PASS skew: 0.629 ns ... (limit 0.8)
  flat-func-ss_100C_1v60-setup 0.091 ns
  flat-func-ff_n40C_1v95-hold 0.010 ns
  SIGNOFF PASS trf_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS trf_top: 31 passed; not applicable: frozen, rebuilt, faults

The release runs hold the release bars, under which nothing may be open
and the mutant bars bind on the design's own bench alone. The top keeps
four survivors there (0, 3 and 20 of the 30, 110 of the 20 in control),
the clock gate's test enable among them, since the second bench that
catches it does not count at a release::

  note: all: 96.7% by the design's own bench alone, which is what binds at a release   (lane)
  note: control: 85.0% by the design's own bench alone, which is what binds at a release   (lane)
  note: survivor 20 (all): rtl/trf_clock_gate.sv:9: u_lane0.u_mac_array.u_accumulate_gate.test_enable inverted ...   (top)
  note: survivor 110 (control): rtl/trf_lane_fetch.sv:81: u_lane1.u_fetch.hits_remaining[3] stuck at 0 ...   (top)
  PASS  record       22 of 22 items passed
  SIGNOFF PASS trf_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS trf_top: 31 passed; not applicable: frozen, rebuilt, faults

Notes
-----

- ``make signoff`` after ``make ci`` in the same clone rebuilt each
  level's layout once more from its floorplan, with identical results: the
  floorplan stamps cover the synthesized netlists, which the first make
  had not yet written when it read its stamps.
- The scan shift check (``make scan``) in CI flushed all 8 chains of the
  top (20,505 registers, longest 2,564) and both of the lane with no wrong
  bit.
