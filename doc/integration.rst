Integration notes
=================

These notes are for the chip team that places ``trf_top`` in the trigger
chip. They say what the block needs from its surroundings and what it hands
over. The port behaviour is in "Midnightblue-TRF interface" and the budgets
in "Constraints".

What the chip provides
----------------------

- ``clk`` at 120.24 MHz from the bunch-clock multiplier, entering at the
  block's south-west corner on met4. The block's own tree starts at that
  pin, so the chip's tree should end there with a plain buffer and count the
  block's insertion (up to 7.5 ns by the specification) as its latency.
- ``rst_n``, active low, asserted asynchronously for at least 3 cycles of a
  running ``clk``. The block releases it internally through a two-register
  synchronizer, so the chip does not need to time its release.
- ``scan_en`` and ``test_mode`` at 0 in functional operation. Both are
  static there and are held by case analysis in the ``func`` constraints.
  In scan shift both are 1 and ``clk`` runs at 25 MHz.
- The track finder's stream on the west edge and the output formatter's
  ready on the east edge, timed against 3.3 ns and 4.2 ns outside the block
  in ``func``, from the mean clock arrival at the block's registers.
- Power on the met5 straps at the west and east edges, which the block's
  grid takes as its feed points. The static drop budget inside the block is
  2% at the top and 1% in each lane, which leaves the chip its own share of
  the 3% limit of the rail.

Configuration
-------------

The SRAMs are not reset and the refitter has no default tables. Before the
first candidate, the chip's controller must send one geometry packet for
every module in use and one weight packet with the 256-entry table. Both
packets ride the candidate stream. The block returns an echo for each, in
order with the results. A candidate that uses a module or weight entry that
was never written gets unspecified parameters, but its ID, flags and place
in the output order are kept. Tables survive a reset.

Throughput and latency
----------------------

The block takes one candidate with eight hits every 156 cycles in steady
state (bench run ``test=workload``). A single candidate's latency from its
first input word to its result is about 730 cycles by the plan's cycle
budget (dispatch, four passes and solves, result beats), which the
trigger's latency budget must hold. It has not been measured at the ports. With ``fit_ready`` held at 0, the block accepts 64
candidates and then holds ``cand_ready`` at 0, so the output formatter may
stall without loss.

Hand-over views
---------------

``make`` builds every view from the checkout. For ``trf_top`` the views
are the synthesized and final netlists, the constraints of both modes in
``constraints/``, and, once the layout is routed, the GDS with the lanes
merged, the abstract and the SPEF at each corner. For ``trf_lane`` the flow
writes the abstract and one Liberty view for each corner
(ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95), each in a session of its own,
into ``build/trf_lane/views/``. Until the layout is routed, these views come
from the placed lane with an ideal clock.

Estimates and open items
------------------------

- The SRAMs have typical Liberty only. Every timing figure through them is an
  estimate with 10% derates on their arcs.
- The block is not signed off. The README lists what is open.
