First synthesis
===============

Both levels compiled and synthesized on the first try, at the slow corner
(``sky130_fd_sc_hd__ss_100C_1v60``) with the SRAMs' typical views, from the
``func`` constraints of each level. The lane was built alone at its default
``COLUMNS`` of 5, and the top with the lane as a black box. The RTL was that
of commit 927c07f with the lane's units not yet committed; the content
stamps of the inputs were ``1d1b3eab...-16`` (lane) and ``90cbc2d6...-26``
(top).

::

  make synth-lane synth-top      # 4 threads each, 6 s and 1 s of CPU

Results
-------

======== ======== =========== =================== ================= ================= ============
Level    Cells    Registers   Area (um2)          Slack, estimate   Worst, ideal      TNS, ideal
======== ======== =========== =================== ================= ================= ============
lane     31,324   4,481       267,799             +0.06 ns          -1.048 ns         -403.4 ns
top      7,116    3,132       2,562,797           +0.13 ns          -0.474 ns         -5.43 ns
======== ======== =========== =================== ================= ================= ============

The top's count holds its 10 SRAMs and the 4 lane instances, and its area
holds the SRAMs' 2,469,920 um2, so its own logic is 7,102 cells and about
92,900 um2. With four lanes the design is 4 x 31,324 + 7,102 = 132,398
cells, against about 96,000 planned: a lane is 1.65 times its planned
19,000 cells, and the top is a third of its planned 20,000. Both are under
the locked planned sizes (38,000 for a lane and 40,000 for the top). At 60%
utilization a lane needs about 0.45 mm2 before scan, against 0.41 mm2
planned with scan, so the lane's outline will grow.

Two slacks are given. The estimate is the synthesis tool's own, with its
model of wires, buffers at the ports and the clock tree. The ideal one is
its report under ideal clocks and wires by fan-out, before any repair or
buffering, from ``synth.paths.rpt``.

Worst paths
-----------

The lane's 20 worst paths under ideal wires all end in multiplier products:
8 at ``u_solver.scaled_product``, 7 at the two products of
``u_residual.u_predict``, 3 at ``u_residual.u_normalize`` and 2 in the
solver's multiplier and reciprocal. The worst:

::

  Endpoint u_residual.u_predict.low_product[17]$_DFF_P_/D, slack -1.0484
  Startpoint u_residual.predict_b[3]$_DFFE_PP_/CLK, rising edge of clk

At the top the worst ends at the collector's head register, then at the
input parser's event word:

::

  Endpoint u_collector.head_lane_q[1]$_DFF_P_/D, slack -0.4738
  Startpoint u_collector.full_q[1]$_DFF_PP0_/CLK, rising edge of clk

Checks on these netlists
------------------------

- Equivalence of each netlist against its RTL: proved at both levels, the
  top with ``test_mode`` held at 0 (see the tools' notes). An earlier top
  netlist, built before the collector's RTL changed, was found different at
  ``u_geo_bank0.u_macro.addr0[8]``, which showed the check failing on a
  netlist that does not match.
- Early sign-off on each netlist: lock, sdc, constrained and exceptions
  pass in both modes at both levels. The top had no lane Liberty yet.
- Not run: layout, and so all slack with real wires and clock trees.
