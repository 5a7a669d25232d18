First placement
===============

Both levels were floorplanned, scan-swapped and placed by ``make
place-lane place-top check-floorplan`` on commit 10cf8bf, at the slow
corner (ss_100C_1v60) with 5% derates on cells and nets, 250 ps setup
uncertainty and the ``func`` constraints, on 4 threads. The top reads the
lanes through the placed lane's timing view with an ideal clock, and the
SRAMs through their typical view, so its slack is an estimate.

==================================== ============ ================
Figure                               Lane         Top
==================================== ============ ================
cells after placement                30,514       11,807
utilization, scan cells counted      60.2%        12.5%
setup WNS                            +0.445 ns    +0.763 ns
setup TNS                            0            0
flops swapped to scan                4,339        3,147
==================================== ============ ================

The lane's outline came out at 1223.60 x 399.84 um, taller than the plan's
336 um, because the lane is 30,157 cells against 19,000 planned. The die
follows at 2549.32 x 2222.24 um (5.67 mm2). Both levels are well inside the
bar of -0.42 ns (5% of the period) at placement, so no RTL change
was needed for timing at this stage.

A trial global route of the placed lane, run by hand and not by make, left
544 tracks over the adjusted capacity on 530 gcell edges, all with free
tracks beyond it, and -0.048 ns of setup slack on its wires.

Not checked here: hold, the shift mode, and any figure after the clock
tree at the top.
