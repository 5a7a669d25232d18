Lane sign-off
=============

``signoff run signoff/trf_lane.toml -j 4`` on commit eb936cd, the routed
lane of ``make final-lane gds-lane`` (flow of commit 919193d, RTL of
commit b5f37bb), gave the verdict ``SIGNOFF PASS trf_lane``: 28 checks
passed, and frozen, rebuilt, macros, levels, goals and faults had nothing
to judge. The run took about 10 minutes on 4 cores.

The run before it, with ``--record``, wrote ``runs/signoff.csv`` and failed
only because the pending row for the record was still listed.

Excerpt of the report
---------------------

::

  PASS  slack        42 of 42 items passed
  PASS  clocks       10 of 10 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          9 of 9 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          6 of 6 items passed
          note: not a full proof: 462 of 13206 compare points rest on 20000 random cycles
  PASS  record       16 of 16 items passed
  SIGNOFF PASS trf_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

Figures
-------

=================================== ==========================
Figure                              Value
=================================== ==========================
setup slack, worst mode and corner  +0.227 ns
hold slack, worst mode and corner   +0.100 ns
clock latency                       2.37 ns
clock skew                          72 ps
port skew                           32 ps
power on the workload               28.5 mW (7.6 mW clock)
static IR drop                      0.015% (0.27 mV)
utilization                         65.0%
outline                             1223.60 x 399.84 um
lines and branches covered          100% and 100%
mutants caught                      93% of all, 85% in control
=================================== ==========================

Notes the run printed and that stay open: DRC did not check density, the
rtl check rests 462 of 13,206 compare points (low product bits of the column
multipliers) on random cycles rather than a proof, and the IR drop is
static with ideal supplies at the lane's met4 pins. The lane's insertion
here is 2.37 ns, not the plan's 1.5 ns, and the top's tree balances to the
measured figure.
