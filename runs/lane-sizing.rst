Lane sizing
===========

The lane was synthesized alone at every ``COLUMNS`` from 1 to 6 with ``make
sizing``, on the RTL of commit 082b91a (the lane's RTL is unchanged since),
at ss_100C_1v60 with the lane's ``func`` constraints, 4 threads. The cells
are those of the synthesis report line, registers kept one for one with
the RTL.

======== ======== =========== ============ ===================================
COLUMNS  Cells    Registers   Area (um2)   Latest path in the estimate
======== ======== =========== ============ ===================================
1        26,035   3,949       223,238      residual row product
2        27,011   4,064       233,296      solver multiplier
3        28,570   4,200       245,623      residual prediction product
4        30,157   4,339       256,142      column multiplier, first stage
5        30,533   4,481       264,893      column product into an accumulator
6        32,069   4,626       275,499      column product into an accumulator
======== ======== =========== ============ ===================================

Every value met 8.316 ns by the synthesis tool's own layout estimate, by 8
to 80 ps, because it trades spare slack for area.

Cause and decision
------------------

The plan put a lane at about 19,000 cells. No value of ``COLUMNS`` comes
near it, because the solver alone is about 10,100 cells (its unit
synthesis), which the estimate did not hold. ``COLUMNS`` = 1 is nearest but
stretches a candidate to about 413 cycles across four lanes by the lane's
cycle budget, against the goal of 160.

We set ``COLUMNS`` = 4, the value nearest 19,000 cells that holds the goal
(commit 4e7f4c9). The bench's workload run then measured 156 cycles a
candidate, against 140 that the same run measured at ``COLUMNS`` = 5 before
the change.

Not checked: ``COLUMNS`` other than 4 was not placed.
