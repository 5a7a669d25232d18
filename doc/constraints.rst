Constraints
===========

Both levels are timed on one clock, ``clk``, in two modes. ``func`` runs it
at 8.316 ns and ``shift`` at 40 ns. There is no generated or virtual clock
in either mode. Each level has one SDC file for each mode in
``constraints/``, and each file is arranged by clock, variation, mode,
boundary and exceptions.

=============== ========= ========== ============================================
Level           Mode      Period     File
=============== ========= ========== ============================================
``trf_top``     func      8.316 ns   ``constraints/trf_top.func.sdc``
``trf_top``     shift     40 ns      ``constraints/trf_top.shift.sdc``
``trf_lane``    func      8.316 ns   ``constraints/trf_lane.func.sdc``
``trf_lane``    shift     40 ns      ``constraints/trf_lane.shift.sdc``
=============== ========= ========== ============================================

Synthesis reads the ``func`` file of its level. Sign-off reads both modes at
every corner.

Clock and variation
-------------------

Every file sets an uncertainty of 0.25 ns for setup and 0.05 ns for hold,
and derates of 5% early and late on cell and net delays. The lane's views,
which the flow writes for each corner, take the 5% of the top.

Duty cycle. The specification lets the high time of ``clk`` lie anywhere
from 45% to 55% of the period, so the falling edge may move by 5% of the
period either way, 0.416 ns in ``func`` and 2.0 ns in ``shift``. The top's
files add that to the uncertainty of every path from one edge to the other,
by ``set_clock_uncertainty`` between the rising and falling edges of
``clk``. Such paths exist only at the top: SRAM read data, which leaves the
macro after the falling edge, and the lock-up latches after each lane's
scan output. The lane has none, so its files carry no such term.

SRAM corners. The SRAMs have a typical Liberty view only. Their delay arcs
and timing checks are scaled at every corner by factors that we state for
them: 2.2 for the slow corner and 0.6 for the fast one, each with the 10%
that sign-off asks of a single view, so 2.42 late and 0.54 early. The
factors come from the kit's own cells. At the middle of their tables, the
slow corner's delay over the typical one is 1.95 (``clkbuf_4``, fall) to
2.20 (``mux2_1``, rise) for ``inv_1``, ``buf_2``, ``nand2_1``, ``mux2_1``,
``xor2_1``, ``clkbuf_4``, ``dfxtp_1``, ``dfrtp_1`` and ``dlxtn_1``, and
the fast corner's is 0.61 to 0.88. The same factors apply at the typical
corner, which is therefore timed as if it were the slow one on these arcs.
The SRAMs' setup checks take the slow factor. Their hold checks stay as
the view gives them (-0.056 ns): an early factor below one on a check is a
relief in sign-off's reading, though it brings this negative value toward
zero.

SRAM hold. A negative hold check is a credit that a typical view cannot
vouch for at the fast corner, so we require every SRAM input to hold at ff
with its check taken as at least 0 ns, which costs each pin 0.056 ns. We
keep the view's value in the constraints and prove the rule with ``make
check-sram-hold`` instead. It times the routed top with its fast extraction,
the lanes by their fast view and each mode's file, and writes one row for
each SRAM and pin group to ``build/sram-hold/MODE.tsv``: the library check,
the slack and the slack with the check at 0. It fails on a negative
adjusted slack, a pin timed on one edge or none, a driver without extracted
parasitics and a missing SRAM or pin group. The RW port of every bank only
writes, so its ``web0`` and ``wmask0`` are tied off in the RTL. They pass
only when a tie cell drives every bit. ``make check-sram-hold-bad`` must see
it fail on three bad inputs: 1.0 ns of hold uncertainty on one SRAM's clock
pins, hold cut from one address group, and a missing extraction.

On the routed top of run top-close-7 (run record "Closure at the frozen
outline") all 50 timed pin groups hold, and every bit of the 20 tied groups
is driven by a tie cell. ``func`` and ``shift`` give the same figures,
because each of these paths runs from a register to the SRAM on the rising
edge, which neither the period nor the case settings change. The closest
groups:

=============== ========= ========= ========= ========== ==============
SRAM            Pins      Check     Slack     Check at 0 From
=============== ========= ========= ========= ========== ==============
``u_wgt_bank2`` ``din0``  -0.056 ns +0.102 ns +0.046 ns  ``u_bank_if2``
``u_wgt_bank1`` ``din0``  -0.056 ns +0.128 ns +0.072 ns  ``u_bank_if1``
``u_geo_bank1`` ``addr0`` -0.056 ns +0.136 ns +0.080 ns  ``u_config``
``u_hit_bank1`` ``din0``  -0.056 ns +0.138 ns +0.082 ns  ``u_bank_if1``
=============== ========= ========= ========= ========== ==============

The layout signed off before it (run 6 of the run record "Top closure")
held too, with +0.012 ns at ``u_hit_bank3`` ``din0`` as its closest group.

These figures rest on the typical view and are estimates. No margin is
added to the constraints. The flow's hold repair pads every end that has
less than 0.1 ns of hold slack against the view's check, at both corners
and on its own wire estimates, and 0.1 ns is more than the 0.056 ns. After
extraction the worst pin is left with 0.046 ns.

Should a later layout miss, the margin goes into both top-level files as
``set_clock_uncertainty -hold`` on the SRAMs' ``clk0`` and ``clk1`` pins,
which the hold and global route stages read with the rest of each file
before they repair hold. On run 6, 1.0 ns on the
clock pins of ``u_hit_bank2`` moved the hold slack of its 52 timed inputs
and of no other endpoint, setup included, at ff in ``func``. Their required
time rose by 0.95 ns, because a value on a pin replaces the clock's 0.05 ns,
so it must be 0.05 ns plus the margin.

Half-period budget. An SRAM read is launched at the falling edge and taken
at the next rising edge by the data register beside the macro. In ``func``
that leaves 4.158 - 0.416 - 0.25 = 3.492 ns for the macro's clock-to-output,
the wire and the register's setup. The Liberty gives 0.383 to 0.529 ns of
clock-to-output, 1.28 ns at the most after the slow factor. On the routed
top of run top-close-7 the worst such path, from ``u_geo_bank1`` into the
dispatcher's capture register, meets with +0.651 ns at ss: 0.991 ns of
clock-to-output after the factor and 0.666 ns of uncertainty, read with the
routed top's extraction and the ``func`` constraints (+0.648 ns on run 6
of the run record "Top closure").

Modes
-----

``func`` holds ``scan_en`` and ``test_mode`` at 0 by case analysis, and
``shift`` holds both at 1. In ``shift`` the scan enable also opens every
clock gate through its test enable, and the reset bypass takes ``rst_n``
straight to every reset pin. The lane has no ``test_mode`` port, since the
bypass sits in the top, and only its ``scan_en`` is held.

Top-level port budgets
----------------------

The budgets are the specification's and stand in the locked limits. They
count from the mean clock arrival at the registers, through sign-off's
``at_mean_arrival``. Every input is driven by ``sky130_fd_sc_hd__buf_4``,
and every output carries 10 fF, or 20 fF on the east edge.

================================== ======= ============ ============ ========
Ports                              Edge    func, max    shift, max   min
================================== ======= ============ ============ ========
``cand_valid cand_data cand_last``  west    3.3 ns in    10 ns in     0 ns
``cand_ready``                      west    3.3 ns out   10 ns out    0 ns
``fit_ready``                       east    4.2 ns in    10 ns in     0 ns
``fit_valid fit_data``              east    4.2 ns out   10 ns out    0 ns
``scan_in``                         south   4.2 ns in    10 ns in     0 ns
``scan_out``                        south   4.2 ns out   10 ns out    0 ns
``rst_n``                           south   see below    10 ns in     0 ns
``scan_en test_mode``               south   held         held
================================== ======= ============ ============ ========

Scan inputs in ``func``
-----------------------

``func`` cuts setup from every ``scan_in`` port, because with ``scan_en``
at 0 a scan flop's next state ignores its scan data pin. ``make
check-scan-inputs`` proves on the routed netlists of both levels that
nothing else is reached. It follows each ``scan_in`` bit through buffers,
inverters, latches from D to Q and the lanes' ``scan_in`` ports, and fails
on any load but a scan data pin, a ``scan_out`` port or an antenna diode,
and on any flop reached whose scan enable does not come from ``scan_en``
through buffers without inversion. The cell classes come from the kit's
Liberty, by pin direction and function. An unknown cell, an unparsed line or
a missing file fails. ``make check-scan-inputs-bad`` runs it on seven edited
netlists, each of which must fail with its expected message, and on one
harmless edit, which must pass. On the routed top the eight ports reach
eight scan data pins, the head of one lane chain each, and the eight scan
enables trace back to ``scan_en``.

The check is structural and says nothing of timing. These paths are timed
in ``shift``, and hold from ``scan_in`` is still timed in ``func``. It reads
the router's netlist, not the GDS, and trusts the cells' Liberty functions.

Reset
-----

``rst_n`` asserts asynchronously. In ``func`` it reaches only the clear
pins of the reset synchronizer and its driving registers, because the
bypass is held off. It has no input delay there, and a
``set_max_delay -ignore_clock_latency`` of 4.0 ns from the pin keeps its
path bounded to within half a period, with hold cut by
``set_false_path -hold``. Sign-off's crossing check takes it as a reset
crossing into the synchronizer.

In ``shift`` the bypass drives every reset pin straight from ``rst_n``, and
the tester changes it on the clock. It is then an ordinary input with the
10 ns budget of every port, and recovery and removal are timed at every
reset pin.

Lane port budgets
-----------------

Every lane port but ``clk``, ``rst_n`` and ``scan_en`` is driven by a
register on one side of the boundary and taken into a register on the
other. The period is therefore split between the two levels, and the lane
is closed alone against its share.

The lane's side of each crossing is short. Its boundary registers sit in
skid buffers at its pins, so a lane input is a wire and perhaps a buffer to
one register, and a lane output is a register's clock-to-output and a wire.
The top's side is long. The job and result wires run from the dispatcher
and collector near the die centre to the lane's bank-facing edge, about
1 mm, and the read data comes from the register beside each SRAM. We give
the top 60% of the period and the lane 40%:

- input delay, max: 0.6 x 8.316 = 4.990 ns, so the lane has
  8.316 - 4.990 - 0.25 = 3.076 ns, less setup, from its pin to its register;
- output delay, max: 4.990 ns, so the lane's register must reach its pin
  within the same 3.076 ns;
- min: 0 ns on both, so each level keeps its own hold and takes no credit
  from the other side's delay.

``rst_n`` comes from the top's driving register for that lane, through the
bypass multiplexer, which is a short path, and fans out inside the lane to
every control register. We turn the share around for it: 40% outside
(3.326 ns) and 60% for the lane's reset tree, timed as recovery and
removal. In ``shift`` the same shares apply to the 40 ns period: 24 ns
outside for every data port and 16 ns for ``rst_n``, whose outside part
holds the top's 10 ns pin budget and the bypass.

================================== ====== ================ ================ ========
Lane ports                         Dir    func, max        shift, max       min
================================== ====== ================ ================ ========
``job_valid job_slot``             in     4.990 ns (60%)   24.0 ns (60%)    0 ns
``hit_rd_data wgt_rd_data``        in     4.990 ns (60%)   24.0 ns (60%)    0 ns
``res_ready scan_in``              in     4.990 ns (60%)   24.0 ns (60%)    0 ns
``job_ready res_valid res_data``   out    4.990 ns (60%)   24.0 ns (60%)    0 ns
``res_last scan_out``              out    4.990 ns (60%)   24.0 ns (60%)    0 ns
``hit_rd_en hit_rd_addr``          out    4.990 ns (60%)   24.0 ns (60%)    0 ns
``wgt_rd_en wgt_rd_addr``          out    4.990 ns (60%)   24.0 ns (60%)    0 ns
``rst_n``                          in     3.326 ns (40%)   16.0 ns (40%)    0 ns
``scan_en``                        in     held             held
================================== ====== ================ ================ ========

Lane inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs carry
10 fF. The budgets stand as shares of the period in the lane's sign-off
configuration, whose locked limits have none.

SRAM slew
---------

The SRAMs' Liberty limits the transition on their address and mask pins
to 0.04 ns, the end of their tables, which no cell meets at any corner.
Both top-level files set ``set_max_transition 0.5`` on the design, the
limit that the same Liberty gives the SRAMs' other inputs, and the
configuration lists the address and mask pins as macro pins held to it.
Timing at these pins rests on extrapolated typical tables and is an
estimate.

What was checked
----------------

The early sign-off run on each level's synthesized netlist (run
synth-first) passes the checks sdc, constrained and exceptions in both
modes at every corner: 20 sdc items at each level, 19 constrained items at
the lane and 12 at the top. The top's run had no lane Liberty yet, so
paths into and out of the lanes were not judged there. Slack, clock
arrivals and the budgets against the mean clock arrival are judged only in
a whole run after layout: both levels pass them in runs lane-signoff3 and
top-signoff3.
