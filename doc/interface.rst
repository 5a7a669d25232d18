Midnightblue-TRF interface
==========================

The refitter takes track candidates and configuration packets on a 64-bit
valid/ready stream on the west edge and returns one 128-bit word for each
packet, in packet order, on the east edge. Everything below is seen at the
ports of ``trf_top`` or at the ports of ``trf_lane``, and is what the
testbench checks. The arithmetic of the fit is given in the plan, in the
section "Fixed-point fit", and the reference model in ``model/`` follows it
bit for bit.

All ports are synchronous to the rising edge of ``clk``. A transfer takes
place in a cycle where both valid and ready are 1. Valid never waits for
ready, and once valid is 1 the word is held unchanged until it is taken.
Ready may fall at any time, with or without valid.

Top-level ports
---------------

============== ===== ====== =====================================================
Port           Dir   Width  Meaning
============== ===== ====== =====================================================
``clk``        in    1      clock, 120.24 MHz in ``func``, 25 MHz in ``shift``
``rst_n``      in    1      reset, active low, asynchronous assertion
``cand_valid`` in    1      input word valid
``cand_ready`` out   1      input word accepted when 1 with ``cand_valid``
``cand_data``  in    64     input word
``cand_last``  in    1      last word of a packet
``fit_valid``  out   1      output word valid
``fit_ready``  in    1      output word taken when 1 with ``fit_valid``
``fit_data``   out   128    result or configuration echo
``scan_en``    in    1      scan shift enable, 0 in functional operation
``test_mode``  in    1      reset bypass for test, 0 in functional operation
``scan_in``    in    8      scan chain inputs
``scan_out``   out   8      scan chain outputs
============== ===== ====== =====================================================

``scan_en`` and ``test_mode`` must be 0 in functional operation. With
``test_mode`` at 1 the internal resets follow ``rst_n`` directly.

Packets
-------

A packet is a sequence of 64-bit words ended by a word with ``cand_last``
at 1. Bit 63 of the first word gives its type: 0 for a candidate, 1 for a
configuration packet. Bits not listed are ignored.

Candidate header, word 0:

========= ======================================================
Bits      Field
========= ======================================================
63        type, 0
55:52     hit count N, 0 to 15 (0 to 8 are valid)
51:48     header flags, returned unchanged in the result
15:0      candidate ID
========= ======================================================

Candidate header, word 1, the first-fit parameters as signed 16-bit
numbers: ``p0`` in 15:0 (phi0), ``p1`` in 31:16 (curvature), ``p2`` in
47:32 (z0) and ``p3`` in 63:48 (tan lambda).

Hit word, one for each hit after the header:

========= ======================================================
Bits      Field
========= ======================================================
8:0       module number, 0 to 511
31:16     r-phi measurement ``m_phi``, signed
47:32     z measurement ``m_z``, signed
========= ======================================================

Configuration header, word 0:

========= ======================================================
Bits      Field
========= ======================================================
63        type, 1
56        target: 0 geometry table, 1 weight table
24:16     start address (the weight table uses 23:16)
15:0      packet ID, returned in the echo
========= ======================================================

Each further word of a configuration packet is one data word, written at
the start address plus its index. Geometry addresses wrap at 512 and
weight addresses at 256. For the geometry table, bits 31:0 of the data word
go to geometry bank 0 and bits 63:32 to geometry bank 1, both at the same
address. For the weight table, bits 31:0 go to all four weight banks, and
bits 63:32 are ignored.

Hit counts and framing
----------------------

The parser stores at most eight hits and at most N hits, and drops every
further word of the packet up to ``cand_last``. The number of hits stored,
``min(N, 8, hit words received)``, is the number of hits fitted. Two flags
report a header that disagrees with the packet:

- framing: the number of hit words received differs from N (``cand_last``
  came early, or hit words came after the N-th);
- count above eight: N is 9 to 15.

A candidate packet whose ``cand_last`` is on word 0 is taken as a
candidate with parameters 0 and no hits, and has the framing flag set
unless N is 0.

Results
-------

Each packet gives exactly one word on ``fit_data``, in the order in which
the packets arrived.

Candidate result:

========== ========================================================
Bits       Field
========== ========================================================
15:0       ``p0`` after four passes, signed, format of the header
31:16      ``p1``
47:32      ``p2``
63:48      ``p3``
79:64      candidate ID
103:80     chi-square of the fourth pass, unsigned, 4 fractional bits
119:104    weight sum of the fourth pass, unsigned, 10 fractional bits
123:120    header flags
124        framing
125        count above eight
126        singular: a pivot fell below 256 in some pass (64 in
           release 1.0)
127        0 (result)
========== ========================================================

Configuration echo:

========== ========================================================
Bits       Field
========== ========================================================
8:0        start address as used, bit 8 is 0 for the weight table
16         target
41:32      number of data words written, saturating at 1023
79:64      packet ID
127        1 (echo)
========== ========================================================

All other echo bits are 0.

Banks
-----

Every bank is a 1RW+1R SRAM at the top level. SRAM contents are not reset
and keep their values through a reset.

================ ================== ====================================
Bank             Words              Written by / read by
================ ================== ====================================
hit bank L       512 x 32, one/lane dispatcher (RW port) / lane L (R port)
weight bank L    256 x 32, one/lane configuration (RW) / lane L (R)
geometry bank 0  512 x 32           configuration (RW) / dispatcher (R)
geometry bank 1  512 x 32           configuration (RW) / dispatcher (R)
================ ================== ====================================

Geometry: word m of bank 0 holds the module's radius terms, ``r`` in 15:0
(unsigned) and ``q`` in 31:16 (signed). Word m of bank 1 holds its inverse
resolutions, ``s_phi`` in 15:0 and ``s_z`` in 31:16 (both unsigned).

Weight: word ``{pass, k}`` (pass in 7:6, k in 5:0) holds the weight used in
that pass for a normalized residual of magnitude step k, as an unsigned
number in 15:0 with 15 fractional bits. Bits 31:16 are not used. The steps
are 1/8 sigma wide below 2 sigma, 1/4 below 4, 1/2 below 8, and four to an
octave from 8 to 2048 sigma, where the normalized residual saturates
("Fixed-point fit", section Residual). Tukey, Huber and the tuning
constant of each pass are chosen by the contents.

Hit bank: a lane's bank holds 16 slots of 32 words. Slot s starts at word
32 s. Words 0 to 2 of a slot are the candidate's context, words 3 to 7 are
not written, and hit j (0 to 7) takes words 8 + 3j to 10 + 3j:

=========== ===================================================
Word        Contents
=========== ===================================================
0           15:0 ID, 19:16 header flags, 23:20 hits stored,
            24 framing, 25 count above eight
1           15:0 ``p0``, 31:16 ``p1``
2           15:0 ``p2``, 31:16 ``p3``
8 + 3j      15:0 ``m_phi``, 31:16 ``m_z``
9 + 3j      15:0 ``r``, 31:16 ``q`` of the hit's module
10 + 3j     15:0 ``s_phi``, 31:16 ``s_z`` of the hit's module
=========== ===================================================

Only the words of the hits stored are written. The lane reads nothing
else of a slot (bits 31:26 of word 0, words 3 to 7, the words of hits not
stored).

Where requests meet
-------------------

Lane choice. The dispatcher gives each candidate to the lane with the
fewest occupied slots, and to the lowest lane number on a tie. The
occupied slots are counted when the dispatcher takes the header from the
input buffer, which can be tens of cycles after the header's transfer on
``cand_*``, while the hits ahead of it are written. A lane's slots are used
as a ring in order.

Slot ownership. A slot belongs to the dispatcher from the candidate's
header until its job is taken by the lane, and then to the lane until its
result leaves the head of the order queue. The dispatcher and the lane
therefore never use one address of a hit bank in the same cycle, and the
dispatcher never writes outside the slot's 32 words.

Occupancy. A slot is counted as occupied from the candidate's header until
its result is taken on ``fit_*``, not when the lane finishes. In the cycle
in which its result is taken a slot still counts as occupied. The order
queue has 64 entries and never holds more, and with ``fit_ready`` held at 0
exactly 64 candidate headers are taken.

Order queue. Results leave in packet order. A lane that finishes early
keeps its result until every earlier packet has left.

Configuration barrier. A configuration packet waits until every earlier
candidate's result has been taken on ``fit_*``. It then writes its data
words, and its echo is the next word on ``fit_data``. Words behind it wait
with ``cand_ready`` at 0. No fit therefore ever reads a table while it is
being written, and a weight bank is written only while every lane is idle.

Geometry bank ports. The configuration writes a geometry bank only behind
the barrier, so the dispatcher's reads never meet a write.

Input flow control. Words enter a four-word input buffer, and
``cand_ready`` is 0 while that buffer is full. A hit takes three write
cycles, so the buffer fills while hits arrive back to back, and none is
lost with ``cand_valid`` held at 1. Between packets the rule is stricter:
after the last word of a packet, no further word is taken while 64
candidates occupy slots, or while a configuration packet has been taken and
its echo has not yet been presented on ``fit_data``. Words are taken again
from the cycle in which the echo is first valid on ``fit_data``.
``cand_ready`` is also 0 while ``rst_n`` is 0, in the cycle in which it
rises and for at least three full cycles after it.

Banks never configured. Parameters, chi-square, weight sum and the
singular flag of a candidate are unspecified where its fit read a geometry
or weight word that no configuration packet wrote. Its ID, header flags,
framing flags, count and order are as for any other candidate, and the
stream never stalls because of it.

Latency
-------

A candidate's latency is the number of cycles from the cycle in which its
header word is taken on ``cand_*`` to the cycle in which its result is
taken on ``fit_*``. The figures below are measured, not required, and
``fit_ready`` was 1 throughout.

On an idle block every candidate goes to lane 0, and its latency depends
on its hit count and on where its solves stop. A solve ends at the first
pivot below the threshold, so a candidate with no hits, whose matrix is
zero in every pass, comes out soonest. Under the sustained workload
candidates are taken faster than the lanes fit them until every slot is
occupied, and each later candidate waits behind 63 others.

======================== =============== ===============================
Condition                Cycles          Figure (longest)
======================== =============== ===============================
idle, 0 hits             52              ``latency_cycles_idle_0_hits``
idle, 1 hit              235 to 274      ``latency_cycles_idle_1_hits``
idle, 8 hits             738             ``latency_cycles_idle_8_hits``
sustained, 8 hits        738 to 10138    ``latency_cycles_workload``
======================== =============== ===============================

The idle rows come from bench run ``test=lane_order``, which sends three
candidates of each hit count one at a time, each 16 cycles after the
result ahead of it was taken. Its three 1-hit candidates gave 274, 235 and
235 cycles because their solves stop at different pivots. The sustained
row comes from bench run ``test=workload`` (128 candidates of 8 hits sent
back to back), whose first candidate meets an idle block and whose last
52 candidates take 9874 to 10138 cycles. The first run also prints
``latency_cycles_min`` (52) and the second ``latency_cycles_max`` (10138).

Reset
-----

``rst_n`` at 0 clears every control register of both levels at once.
Datapath registers and the SRAMs are not reset. While ``rst_n`` is 0, in
the cycle in which it rises and for at least three full cycles after it,
``cand_ready`` and ``fit_valid`` are 0.
Every packet in flight, every queued result and every half-received packet
is dropped, and the first word accepted after reset is taken as the first
word of a packet, a header, whatever its bits. The block does not look for
the end of the packet it was receiving.

The track finder therefore abandons its own unfinished packet when
``rst_n`` falls, and starts again with a header once ``cand_ready`` is 1. A
sender that went on with the rest of an abandoned packet would have its
next word taken as a header: a hit word with bit 63 at 1 as a configuration
header, whose data words would overwrite a table.

Tables and reset. A reset leaves the geometry and weight tables as they
were, except while a configuration packet is in progress, from the
acceptance of its header until the third rising edge of ``clk`` after the
edge at which its echo is taken on ``fit_*``. The last table write reaches the macros within that time. A
reset inside that window drops the rest of the packet and may leave the
word being written undefined, since the write select can change inside the
macro's setup window when ``rst_n`` falls just before an edge. The table
that the packet loads is then undefined as a whole, and must be loaded again
by a configuration packet before any candidate that reads it. Outside the
window every table write select is already inactive, and the reset keeps it
so, so no table word changes.

The minimum reset length is 3 cycles of ``clk`` with ``clk`` running. It
covers the two-register synchronizer, the register behind it that drives
every lane's reset, and the one-cycle handshake registers on each side of
the lane boundary.

Lane ports
----------

``trf_lane`` sees its two banks through the top's registers. Every lane
port but ``clk``, ``rst_n`` and ``scan_en`` is driven by a register on one
side of the boundary and taken into a register on the other.

================ ===== ===== =================================================
Port             Dir   Width Meaning
================ ===== ===== =================================================
``clk``          in    1     clock
``rst_n``        in    1     reset, active low
``job_valid``    in    1     a filled slot is ready for the lane
``job_ready``    out   1     the lane takes the job
``job_slot``     in    4     slot number
``hit_rd_en``    out   1     hit bank read enable
``hit_rd_addr``  out   9     hit bank read address
``hit_rd_data``  in    32    hit bank read data
``wgt_rd_en``    out   1     weight bank read enable
``wgt_rd_addr``  out   8     weight bank read address
``wgt_rd_data``  in    32    weight bank read data
``res_valid``    out   1     result beat valid
``res_ready``    in    1     result beat taken
``res_data``     out   32    result beat
``res_last``     out   1     last beat of a result
``scan_en``      in    1     scan shift enable
``scan_in``      in    2     scan chain inputs
``scan_out``     out   2     scan chain outputs, tied to 0 until stitched
================ ===== ===== =================================================

A read takes four cycles from the lane's address register to its input
register. The address and enable leave the lane's register in cycle t, the
top presents the word on ``hit_rd_data`` from its data register in cycle
t + 3, and the lane's input register holds it in cycle t + 4. The limit is
five cycles. The weight bank port behaves the same way. The lane ignores
``hit_rd_data`` and ``wgt_rd_data`` in every cycle but t + 3.

The lane reads a job's slot only from taking the job until the last beat
of its result is taken. A result is four beats of the candidate result word
(Results), bits 31:0 first, with ``res_last`` on the fourth.

Clocks
------

There is one clock, ``clk``, in both modes. No clock is divided or
generated, and every register of both levels is clocked by ``clk``, some
through the lanes' clock gates, whose test enable is ``scan_en``.

The high time of ``clk`` lies between 45% and 55% of its period in both
modes, as a clock multiplier gives it. The SRAMs present read data after
the falling edge and the scan lock-up latches are open while ``clk`` is
low, so these paths get half a period less 5% of a period.
