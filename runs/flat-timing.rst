Flat timing
===========

Flat timing reads both levels as gates: the top's netlist with the routed
lane's netlist under each of its four instances, the lane's extracted
parasitics on each instance (``read_spef -path u_laneN``) and the top's
own. Each mode and corner is timed in a session of its own, with the
committed constraints of the mode, clocks propagated and the SRAMs by their
typical view. Hold between the levels is judged here, because the top's
stages see the lane only through its timing view.

::

  make flat-timing        # four sessions, 16 s on 4 threads

This record has two runs. The first, on commit eb936cd, read the top at
its global-route stage (``groute.v`` and the routes' estimates), since the
top did not yet route. The second, on commit ddbfa54, reads the routed and
extracted top (``final.v``, ``final.CORNER.spef``). The lanes are from
their extraction (``build/trf_lane/final.v``, ``final.CORNER.spef``) in
both.

Routed top
----------

======= =============== ============ ============
Mode    Corner          Setup (ns)   Hold (ns)
======= =============== ============ ============
func    ss_100C_1v60    +0.060       +0.389
func    ff_n40C_1v95    +2.629       +0.119
shift   ss_100C_1v60    +16.401      +0.389
shift   ff_n40C_1v95    +18.550      +0.131
======= =============== ============ ============

Every slack is positive. The worst setup path of the clock's own group lies
inside a lane (a column multiplier's high partial product into its product
register, +0.060 ns in each of the four lanes). The scan input path that
missed before now meets:

::

  Startpoint: scan_in[2] (input port clocked by clk)
  Endpoint: u_lane1/u_mac_array.weighted_new[1][2]$_DFFE_PP_
  Path Group: clk
                                0.398   slack (MET)

Global-route top
----------------

======= =============== ============ ============ ==========================================
Mode    Corner          Setup (ns)   Hold (ns)    Listed miss
======= =============== ============ ============ ==========================================
func    ss_100C_1v60    -0.260       +0.348       ``flat-func-ss_100C_1v60-setup``
func    ff_n40C_1v95    +2.262       +0.005
shift   ss_100C_1v60    +16.692      +0.289
shift   ff_n40C_1v95    +18.512      +0.005
======= =============== ============ ============ ==========================================

The worst paths that cross between the levels, in the clock's own group:

================================================================ ======= ============== ===========
Path                                                             Mode    Corner         Slack (ns)
================================================================ ======= ============== ===========
``scan_in[2]`` to ``u_lane1``'s first scan flop (setup)          func    ss_100C_1v60   -0.260
``scan_in[3]`` to ``u_lane1``'s other chain (setup)              func    ss_100C_1v60   +0.259
``u_lane1`` scan output to its lock-up latch (hold)              func    ff_n40C_1v95   +0.291
``u_lane2`` hit read address to ``u_bank_if2`` (hold)            func    ff_n40C_1v95   +0.297
``u_lane0`` result valid to ``u_bank_if0`` (hold)                func    ff_n40C_1v95   +0.299
``u_lane1`` weight read address to ``u_bank_if1`` (hold)         func    ss_100C_1v60   +1.170
================================================================ ======= ============== ===========

Every hold path between a lane and the top meets at both corners with
about 0.3 ns to spare. The worst hold of all, +0.005 ns at the fast corner,
is the west input ``cand_valid`` into its first register.

The one miss is a port path: the scan input at the die's south-west corner
runs about 3 mm to the first scan flop of ``u_lane1`` at the north-east, and
the func mode times it against the 4.2 ns port budget:

::

  Startpoint: scan_in[2] (input port clocked by clk)
  Endpoint: u_lane1/u_mac_array.weighted_new[1][2]$_DFFE_PP_
   ...
     0.470   13.162 ^ u_lane1/scan_in_0__buffer/X (sky130_fd_sc_hd__buf_2)
     0.252   13.414 ^ u_lane1/hold5272/X (sky130_fd_sc_hd__clkbuf_1)
  ...
                             -0.260   slack (VIOLATED)

The top's own stages time this path up to the lane's pin, against the
lane's view, and miss it there too (-0.682 ns after repair on the global
routes): repair did not buffer the 3 mm of wire to the lane. Flat, the
lane's port buffer and the hold buffer behind it add 0.72 ns.

Cause and fix
-------------

The first flat run, on a tree balanced on wires estimated from placement,
missed hold at the fast corner by 0.088 ns at the input ``fit_ready``: on
the global routes the top's leaves came out 0.2 to 0.5 ns later than the
lanes' registers, and the input budgets count from the mean arrival, which
the lanes' 17,356 registers dominate. The global-route stage now sets the
delay chains again on the routes' estimates, and the same path meets; the
chains' new lengths cost the scan input path above 0.29 ns of setup
(+0.030 before). A shift-mode removal miss of 0.708 ns at ``rst_n`` into
the reset synchronizer was cured by the shift-mode hold repair stage.

Not checked
-----------

- The top's parasitics are estimates from global routes, not extraction.
- Skew and insertion are checked at the slow corner only; the fast corner
  is seen only through these paths.
