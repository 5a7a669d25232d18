Top clock tree
==============

The top's clock tree is built by script in the clock stage, as section
"Clocking" of "Midnightblue-TRF plan" lays it out, and balanced to the
lanes' registers as fault R3 of "Design review" asks. The runs below were
made on 4 threads with the flow scripts not yet committed (working tree on
eb936cd), from the top's synthesized netlist, the committed constraints
and the routed lane's views.

::

  make clock-top hold-top groute-top     # floorplan to global route, about 50 s
  make check-clock-top                   # the global-routed stage, its slow-corner estimates

Structure
---------

``flow/trf_top/htree.tcl`` finds the clock port, the four lanes, the ten
SRAMs and the registers by query and hierarchy name, places every trunk
cell on a free site by script and fixes it there, and hands only the leaf
nets to the tree builder (``clock_tree_synthesis -clk_nets``).

=============== ================================================================
Part            Cells and place
=============== ================================================================
trunk           ``clkbuf_16`` at the pin, three up the west channel (x 27 um), one at the west tile gap on the spine, the root between the geometry banks (1294.9, 1111.1)
arms            one ``clkbuf_16`` each side of the root, 734 um of spine to each tile gap
branches        one ``clkbuf_16`` at each tile gap (x 561.4 and 2028.4) driving the taps above and below
taps            one ``clkbuf_16`` in the channel under each lane's clock pin
tile            from each tap: the lane's pin, a leaf for the tile's registers, and one spreading buffer for the rest
leaves          38: registers of each tile, groups of a tile's registers placed elsewhere, each SRAM clock pin alone, the spine's registers
delay chains    ``clkbuf_4`` ahead of each leaf, 0 to 12 cells, sized by measurement
=============== ================================================================

Every leaf is aimed at the mean tap arrival plus the lane's own insertion,
which the script reads from the lane's clock stage report (2.186 to 2.460
ns at the slow corner, mean 2.323 ns). The chains are lengthened or
shortened until a length repeats, and keep the one that came closest. The
clock stage sets them on wires estimated from the placement, and the
global-route stage sets them again on the routes' estimates, where the
leaves came out 0.2 to 0.5 ns later; the spine's register leaf stays 0.31
ns over its aim with no chain at all. The lock-up latches of the scan
chains hang on their lane's tile leaf.

Results
-------

From ``build/trf_top/reports/check_clock.rpt`` (slow corner, global-route
stage and its estimated parasitics):

::

  u_lane0  driven by clk_tap0   early 3.588 ns  late 3.966 ns  mean 3.777 ns
  u_lane1  driven by clk_tap1   early 3.585 ns  late 3.962 ns  mean 3.773 ns
  u_lane2  driven by clk_tap2   early 3.588 ns  late 3.965 ns  mean 3.776 ns
  u_lane3  driven by clk_tap3   early 3.599 ns  late 3.978 ns  mean 3.789 ns
  PASS tap_spread: 0.015 ns between the taps' mean arrivals (limit 0.150)
  PASS insertion: latest 6.952 ns at u_config.geo1_data_q\[31\]$_DFF_P_/CLK (limit 7.5)
  PASS skew: 0.662 ns from u_lane1 registers (5.959) to u_config.geo1_data_q\[31\]$_DFF_P_/CLK (6.621) (limit 0.8); with the SDC's derates and no shared-path credit 1.281 ns ...
  FAIL hold_area: 761 hold cells, 4342 um2, 2.34% of 185362 um2 of cells (limit 2.0%)

=============================== =========== =====================================
Figure                          Limit       Result
=============================== =========== =====================================
tap spread                      0.150 ns    0.015 ns
insertion, latest late arrival  7.5 ns      6.952 ns
skew over both levels           0.8 ns      0.662 ns (1.281 ns with derates)
hold cell area                  2%          2.34%, a listed miss
=============================== =========== =====================================

On wires estimated from the placement, before the global route, the same
check gave a tap spread of 0.006 ns, 6.216 ns of insertion and 0.281 ns of
skew; the spine's register leaf, which spans the whole centre band, is what
the routes slowed most.

Skew is the spread of the tree's own arrivals with the top's 5% derates
taken off, because on-chip variation is judged by the paths' setup and
hold, which credit the shared clock path. The lane's registers are taken
as their pin's arrival plus the lane's reported range, which keeps the
lane's derates and so is wider than its tree. With the derates left on and
no credit for the shared path the same spread is 0.856 ns.

The check (``flow/trf_top/check_clock.tcl``) was seen to fail on three bad
copies of the clock database, made outside the repository: two extra
buffers after tap 0 (tap spread 0.699 ns, skew 0.979 ns, and tap 0 no
longer driving its lane), eight extra buffers at the clock pin (insertion
7.881 ns), and 700 delay cells named as hold cells (3.83%). Each exited
with 1.

Cause and fix
-------------

The first tree gave each tap one subtree for all its tile's sinks. The
result buffers of each ``trf_bank_if`` lie beside the collector, up to
1,500 um from their tap, and the tree builder made subtrees of 1.0 to 3.0
ns against the lanes' 2.3 ns, with up to 823 ps of spread where it put the
SRAM pins on one branch with registers. Cutting each subtree into leaves,
with registers outside the tile fed from the tap along the lane's channel
and every SRAM pin on a leaf of its own, brought every leaf within about
0.2 ns of the aim.

Timing repair then undid the balance: it moves registers along late paths,
and the spine leaf's spread grew from 0.08 to 1.07 ns. The tree's cells and
nets are now kept from repair, and every cell on a clock net is locked in
place while repair runs, which kept the spread at 0.11 ns.

Taps that drove every feed directly carried unequal loads and arrived
within 129 ps of each other; with one spreading buffer at each tap the
spread is 6 ps.

=================================== ============ ============ =============
Step                                Tap spread   Insertion    Skew
=================================== ============ ============ =============
one subtree a tap                   0.015 ns     7.55 ns      2.70 ns
leaves, feeds from the tap          0.129 ns     8.18 ns      1.96 ns
spreading buffers, locked repair    0.006 ns     6.22 ns      0.28 ns
the same on global-route wires      0.015 ns     6.95 ns      0.66 ns
=================================== ============ ============ =============

The skew of the first two rows is with the derates on. The first three rows
are on wires estimated from the placement, the last on the global routes'
estimates after the chains were set again on them.

Not checked
-----------

- The tree is balanced and checked at the slow corner only; flat timing
  sees the fast corner through its paths (see "Flat timing").
- Wires are estimated, not extracted: the top is not yet detail routed
  (see "Top to GDS"). The trunk's met4 and met5 guides were written and
  merged on a trial global route, but no detailed route has used them.
- Hold repair leaves 761 cells, over the 2% budget.
