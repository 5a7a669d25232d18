Release 1.8
===========

Release 1.8 is commit decedef: release 1.7's design with the weight steps
mended to cover the normalized residual up to 2048 sigma (design review
R34), laid out again at both levels, and with the skew over both levels
and the tap spread judged with the 5% derates (R35) and met by the top's
balance of its extracted tree (run record "Clock skew with derates"). On
that commit, in two clean clones with an empty ``HOME`` each, the locked
limits beside them and 4 threads, we ran::

  bash .ci/run          # make tools-check, then make ci (first clone)
  make signoff          # every level from its own build (second clone)
  signoff run signoff/trf_lane.toml --release --out build/signoff-release/trf_lane    # second clone
  signoff run signoff/trf_top.toml --release --out build/signoff-release/trf_top

CI passed in 27 minutes (1,601 s) and ``make signoff`` in 34 (2,069 s),
side by side with each other. ``make signoff`` exits 0 with the lane open
on its tree's power guard and the top on the block's power guard, both
listed in ``tb/pending`` after the third attempt, and on its level check,
which reads the lane's open run, so the release is not signed off. Both
release runs fail on those guards alone (the top also on its level check),
as a release run takes no pending list. Both clones' final DEFs of both
levels have the md5 sums of the build that was signed off with
``--record`` at commit aa10edb: 15d75a9da57cd41a2cad0ec701787235 for the
lane and af220994e705e16f0d9c543cc92587c9 for the top.

Commits after aa10edb up to the release changed no stage's result: the
records, the pending list's figures, the testbench notes and the README.
CI also passed on aa10edb itself (1,567 s).

CI
--

Lines from ``make ci``::

  0 of 12 runs failed outside tb/pending
  0 of 12 runs failed the window check
  0 of 12 runs failed the capture check
  DUTY CHECK 354 clock gates, 354 ceilings from tests/power/duty_limits.tsv
  10 resets, control outputs checked 66 times in reset, 61 results checked (45 after the last reset), 34 jobs dropped by resets
  survivor tests fail on every mutated copy and on a wrong expected result
  PASS  mutants      2 of 2 items passed                                                      (lane, then top)
  final: ss_100C_1v60 setup worst slack 0.167 ns, tns 0.000 ns, hold worst slack 0.495 ns   (lane)
  final: ss_100C_1v60 setup worst slack 0.750 ns, tns 0.000 ns, hold worst slack 0.361 ns   (top)
  final: ff_n40C_1v95 setup worst slack 1.938 ns, tns 0.000 ns, hold worst slack 0.079 ns   (top)
  FAIL outline: 1223.60 x 375.36 um (1223.60 x 372.64)                                      (check-floorplan-bad, as expected)
  clock leaves: 4339 register clock pins on 273 leaves, arrival 2.583 to 2.754 ns (spread 0.171), ...
  FAIL skew: 6.784 ns with the SDC's derates from u_bank_if3.hit_read_data_q\[0\]$_DFF_P_/CLK late to u_reset_sync.drive_q\[0\]$_DFF_PN0_/CLK early, with 0.000 ns of credit to port ...   (check-clock-shared-bad, as expected)
  sram-hold-func: PASS sram hold func ff_n40C_1v95: 70 pin groups, worst adjusted slack 0.070 ns
  PASS: 24 port groups over 2 corners agree within 10 ps or 2%                              (check-views)
  fold: 4 gate copies folded into 3 gates                                                   (lane)
  Verdict: EQUIVALENT (exit 0): ... mode replace ...                                        (lane)
  Verdict: EQUIVALENT (exit 0): ... mode reset ...                                          (top, from the reset)
  the feed points of both placements equal the routed layouts'

Sign-off
--------

``make signoff``::

  SIGNOFF OPEN trf_lane (not signed off): 28 passed; open: goals; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF OPEN trf_top (not signed off): 29 passed; open: levels, goals; not applicable: frozen, rebuilt, faults
  PASS tap_spread: 0.143 ns from u_lane2/clk late to u_lane1/clk early, with 0.200 ns of credit to clk_root (limit 0.150); 0.031 ns between the taps' mean arrivals
  PASS skew: 0.760 ns with the SDC's derates from u_wgt_bank1.u_macro/clk0 late to u_lane1 registers early, with 0.200 ns of credit to clk_root (limit 0.8), ...
  PASS insertion: latest 6.384 ns at u_wgt_bank1.u_macro/clk0 (limit 7.5)
  flat-func-ss_100C_1v60-setup 0.167 ns
  flat-func-ff_n40C_1v95-hold 0.074 ns
  MISS lane-tree-power: clock_power_mw 3.840 against at most 3.0, listed in tb/pending
  MISS block-power: power_mw 127.291 against at most 124.0, listed in tb/pending
  PASS clock-skew: clock clock-skew 0.760 against at most 0.8
  PASS tap-spread: clock tap-spread 0.143 against at most 0.15
  targets: 0 failed of 6

``signoff run --release``::

  SIGNOFF FAIL trf_lane (not signed off): 28 passed; failed: goals; ...
          fail clock_power_mw: 3.8396 (at most 3.72)
  SIGNOFF FAIL trf_top (not signed off): 29 passed; failed: levels, goals; ...
          fail power_mw: 127.29 (at most 127.1)

The tool row of release 1.1 (``trf_top_eco1:frozen``) was tried again in
form, with release 1.1's ``[frozen]`` table (its keep list and layers) on
a configuration that includes ``signoff/trf_top.toml`` and names release
1.8's final top DEF as the start, run with ``--only frozen``: sign-off 1.6d
still stops with ``error run: frozen.start is the final layout itself``.
That release's configuration is not on main, so its row stays as it was.
Both levels were rebuilt from commit 0dc729e (the flow of aa10edb) in a
clean clone with the router on 8 threads (``PNR_THREADS=8``): both final
DEFs have the md5 sums of the 4-thread build.
