Release 1.1
===========

Release 1.1 is commit b8ad33c: release 1.0 with ECO 1 (run record "ECO 1").
On that commit, in a clean clone with an empty ``HOME`` and on 4 threads,
we ran::

  bash .ci/run          # make tools-check, then make ci
  make signoff          # release 1.0's levels, then make eco1-signoff
  signoff run signoff/trf_lane_eco1.toml --release
  signoff run signoff/trf_top_eco1.toml --release
  signoff run signoff/trf_lane.toml --release
  signoff run signoff/trf_top.toml --release

CI passed in 24 minutes and ``make signoff`` in 40. The release runs of
``trf_lane_eco1``, ``trf_lane`` and ``trf_top`` passed; that of
``trf_top_eco1`` failed on the frozen check and its goals alone, the items
of the 'tool:' rows in ``signoff/pending``, since nothing may stay open at a
release. The clone's final DEFs and netlists of both levels and of the ECO'd
lane have the md5 sums of the build that was signed off.

CI
--

CI passed every target of release 1.0 and of ECO 1. The floorplan stamps of
commit 10b9144 held: ``make signoff`` after ``make ci`` ran no layout stage
again. Lines from the ECO's targets::

  PASS +test=pivot_band +cases=build/eco1/src/tests/cases
  the frozen RTL fails the new case: 40 of them output mismatches
  the frozen solver fails the vectors of the new threshold: 184 188 189 193 194 198 199 203 224 237 243
  eco1: 1 pin reconnected, 0 cells added, 0 removed, 0 resized, 2 nets routed again, 0 fill cells added, 0 router violations, 0 antenna nets
  Verdict: EQUIVALENT (exit 0)                                                      (ECO'd lane against the patched RTL)
  ci exit 0

The clone had no locked limits beside it during CI and ``make signoff``, so
sign-off's lock check was not applicable there; it was beside the clone for
the release runs, where lock passed, and CI runs it.

Sign-off
--------

``make signoff``::

  SIGNOFF PASS trf_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS trf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  PASS tap_spread: 0.089 ns between the taps' mean arrivals (limit 0.150)           (ECO'd top)
  flat-func-ss_100C_1v60-setup 0.091 ns                                             (ECO'd lanes)
  flat-func-ff_n40C_1v95-hold 0.010 ns
  PASS: 24 port groups over 2 corners agree within 10 ps or 2%
  SIGNOFF PASS trf_lane_eco1: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
  note: static, with ideal supplies: VGND at the 132 points of power.sources; VPWR at the 132 points of power.sources   (mirrored)
  SIGNOFF OPEN trf_top_eco1 (not signed off): 29 passed; open: frozen, goals; not applicable: lock, rebuilt, faults

Release runs::

  SIGNOFF PASS trf_lane_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults
  ERROR frozen       0 of 1 items passed     error run: frozen.start is the final layout itself [open: tool: ...]
  SIGNOFF FAIL trf_top_eco1 (not signed off): 30 passed; failed: frozen, goals; not applicable: rebuilt, faults
  SIGNOFF PASS trf_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS trf_top: 31 passed; not applicable: frozen, rebuilt, faults

At the release bars the mutants bind on the design's own bench alone. The
ECO'd lane keeps the clock gate's test enable (10) and three control
mutants (98, 103, 107) as survivors, and the ECO'd top four (0, 3, 20 and
110 in control), as in release 1.0; both pass their bars.

Notes
-----

- The top of release 1.1 is not signed off by the command: its release run
  fails on the two checks that ``signoff`` stops on an unchanged database.
  Every other check of the top passes, and ``make eco1-top`` proves its DEF
  byte for byte equal to the released one.
