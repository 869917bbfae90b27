.. ---------------------------------------------------------------------------
.. plan.rst  Grignan-PTS specification, floorplan and clocking
.. ---------------------------------------------------------------------------

=============================
Grignan-PTS specification
=============================

------------------------------------------------------------------------------
1 Design
------------------------------------------------------------------------------

Grignan-PTS is the rate-paced transmit scheduler of a long-haul data transfer
card. It paces up to 1,024 connections onto two 400GbE ports. ACK records from
the receive path update a per-connection estimate of round-trip time and
bandwidth, and that estimate sets the connection's pacing gap and congestion
window. Host DMA posts ready bytes. A 1,024-slot calendar releases one
connection per cycle, and every release sends one segment descriptor to the
transmit framer and records the send in the connection's retention ring.

The block is one flat level, ``grignan``, in ASAP7 at 900 MHz. It holds about
50,000 instances and 12 SRAM macros. Its ports, records and registers are
specified in the document Grignan-PTS interface.

1.1 Data flow
=============

Connection ``c`` lives in bank ``c[1:0]`` at word ``c[9:2]``. Consecutive
connection numbers therefore fall in different banks. Each bank has its own
connection-state SRAM and retention-ring SRAM and one bank engine, which is the
only logic that reads or writes them.

An ACK enters on ``s_ack``, is time stamped and queued for its bank. The bank
engine reads both words of the connection, the estimator computes the new state
word, and the bank writes it back and decides whether the connection must be
scheduled. A post enters on ``s_req`` and adds its bytes to the connection's
posted count. A scheduled connection sits in one calendar slot. When its slot is
due the calendar hands it to the release unit, its bank engine reads both words
again, sends one segment and writes the send record, and the descriptor merge
puts the descriptor on ``m_desc``. The connection is then inserted again one
pacing gap later, or unscheduled.

The units are listed in the following table.

==========================  =====================================================
Unit                        Function
==========================  =====================================================
ACK ingress                 skid register on ``s_ack``, arrival tick, dispatch to the bank queues
request ingress             skid register on ``s_req``, dispatch of posts to the bank queues
bank engine (4)             owns one state SRAM and one ring SRAM, orders every operation on
                            its 256 connections, holds their in-calendar flags and outer timer
estimator (``ESTIMATORS``)  RTT and delivery-rate samples, filters, pacing gap and window
calendar                    occupancy vector, one-cycle search, read-ahead, insertion engines,
                            four slot SRAMs, bank-to-calendar crossbar
release unit                takes one connection per cycle from the popped slots and hands it
                            to its bank engine
descriptor merge            collects the banks' descriptors into the ``m_desc`` output FIFO
time base                   cycle counter ``now``, tick, SRAM initialization sweep
AXI4-Lite slave             ``s_axil`` port in the ``lite_clk`` domain
registers                   configuration, gain table and counters in the core domain
memory BIST                 March C- on all 12 SRAMs, one signature register per SRAM
test access port            IEEE 1149.1 controller with the BIST data registers
==========================  =====================================================

1.2 Rated load
==============

Two 400GbE ports at 128-byte segments need 781 million descriptors per second.
One release per cycle at 900 MHz gives 900 million, which leaves 15% margin. With
connections spread over the banks the block sustains one ACK and one release per
cycle. The workload run prints ``FIGURE ack_per_kcycle N`` and
``FIGURE release_per_kcycle N``, and both must be at least 1,000.

------------------------------------------------------------------------------
2 Clocks, resets and modes
------------------------------------------------------------------------------

2.1 Clocks
==========

The block has two functional clocks and no asynchronous clock. The AXI4-Lite
clock is divided from the core clock outside the block and arrives on its own
port, rising with every other rising edge of ``clk``. The two are timed together
as synchronous clocks. JTAG adds no clock, because the test access port samples
``jtag_tck`` through synchronizers in the core domain. The clocks are given in
the following table.

===============  ==========  =====================================================
Clock            Period      Domain
===============  ==========  =====================================================
``clk``          1.111 ns    every unit except the AXI4-Lite slave
``lite_clk``     2.222 ns    AXI4-Lite slave
both in shift    10.0 ns     every scan chain
===============  ==========  =====================================================

The setup uncertainty is 33 ps and the hold uncertainty 8 ps on every clock.

2.2 Resets
==========

Each domain has its own active-low reset. A reset can be asserted at any time
and reaches its domain through a two-flop synchronizer, for both assertion and
release. Every register resets synchronously, because ASAP7 has no scan flop with
an asynchronous reset. In test mode the synchronized resets are replaced by the
reset ports, so that scan capture controls them directly.

The minimum lengths in the following table cover the two synchronizer stages and
give every register of the domain a reset edge. SRAM contents are cleared by the
sweep that follows a core reset, not by the reset itself.

=================  ==================  =================================================
Reset              Minimum length      Clears
=================  ==================  =================================================
``rst_n``          4 ``clk`` cycles    every core register, queue, counter and
                                       configuration register, the TAP and the BIST
                                       controller, and then all 12 SRAMs by the sweep
``lite_rst_n``     4 ``lite_clk``      the AXI4-Lite slave
                   cycles (8.9 ns)
``jtag_trst_n``    4 ``clk`` cycles    the TAP, which goes to Test-Logic-Reset with
                                       IDCODE selected, and any BIST run in progress
=================  ==================  =================================================

After a core reset the time base counts ``now`` from 0 in the first cycle after
the synchronized reset ends. The initialization sweep writes zero to every word
of all 12 SRAMs, one word per cycle, during ``now`` = 0 to 255. The stream
ports accept nothing and no descriptor is produced until ``now`` = 256.

A reset of one domain alone is contained as follows.

* During a core reset and its sweep, the AXI4-Lite slave keeps running but holds
  ``awready``, ``wready`` and ``arready`` low. A read already accepted completes
  with data 0 and an OKAY response. The configuration returns to its reset
  values and the counters to zero.
* During a reset of the AXI4-Lite domain alone, the core keeps running with its
  configuration. A write already carried to the core takes effect whole, and a
  write not yet carried is dropped whole.
* A reset of the TAP alone aborts a BIST run and leaves the core and the
  AXI4-Lite slave running.

The configuration registers live in the core domain and have nonzero reset
values. The estimators therefore always run on valid gains. An AXI4-Lite write reaches
them by a one-cycle transfer. The slave flips a toggle register in ``lite_clk``,
and the core detects its edge in ``clk``.

2.3 Modes
=========

The three timing modes are set by case analysis on two ports, as the following
table shows.

==========  =============  ===========  ==========================================
Mode        ``test_mode``  ``scan_en``  Clocks
==========  =============  ===========  ==========================================
``func``    0              0            ``clk`` 1.111 ns, ``lite_clk`` 2.222 ns
``shift``   1              1            both 10.0 ns
``bist``    1              0            ``clk`` 1.111 ns, ``lite_clk`` 2.222 ns
==========  =============  ===========  ==========================================

------------------------------------------------------------------------------
3 Number formats
------------------------------------------------------------------------------

Times, sequences and rates use the formats in the following table. A sequence
``a`` is before ``b`` when ``(b - a) mod 2^16`` lies in 1 to 32,767.

===================  ============================================================
Quantity             Format
===================  ============================================================
``now``              32-bit free-running count of ``clk`` cycles, zero at the end
                     of core reset, counting through the sweep
tick                 ``now >> tick_shift``, with ``tick_shift`` 0 to 15 (reset 4),
                     kept as ``tick_now[23:0]``
sequence             segment number, 16 bits, wrapping
largest window       2,047 segments, and segments in flight never exceed it
byte counters        24 bits, wrapping, with posted bytes outstanding below 2^23
ready bytes          ``(bytes_posted - bytes_sent) mod 2^24``
rate                 segments per tick ``M * 2^(E - 31)``, 16-bit mantissa ``M``,
                     5-bit exponent ``E``
pacing gap           cycles per segment ``G_m * 2^(G_e - 4)``, 16-bit mantissa,
                     4-bit exponent, stored as ``{G_e, G_m}`` in 20 bits
window               11 bits, in segments, never below 1
record send time     ``tick_now[15:0]``
last send time       ``now[23:0]``
===================  ============================================================

A record stores its send time in 16 bits of ticks. The longest RTT that can be
measured is therefore 65,535 ticks. This is 1.17 ms at the reset value of
``tick_shift``, and ``tick_shift`` must be raised for longer paths. The gap has a
resolution of 1/16 cycle up to 4,096 cycles.

------------------------------------------------------------------------------
4 Memories and word formats
------------------------------------------------------------------------------

4.1 Memories
============

The SRAMs are single-port macros with ``ce``, ``we``, an 8-bit address and no
write mask. Read data is valid in the cycle after the read, 218 ps after the
clock, and the read data of a write cycle has no meaning. Each macro sits behind
a wrapper whose port order of priority is the sweep, then the memory test port,
then the functional port. The following table gives the macros and their area.

================  ======  ================  ===================  ===========
Use               Count   Macro             Size (um)            Area (um2)
================  ======  ================  ===================  ===========
connection state  4       fakeram_256x128   16.72 x 84.00        5,617.9
retention ring    4       fakeram7_256x256  33.25 x 84.00        11,172.0
calendar slots    4       fakeram_256x64    16.72 x 42.00        2,809.0
total             12                                             19,598.9
================  ======  ================  ===================  ===========

Calendar slot ``s`` is word ``s[9:2]`` of calendar SRAM ``s[1:0]``. Memory BIST
numbers the macros 0 to 3 for the state SRAMs of banks 0 to 3, 4 to 7 for the
ring SRAMs and 8 to 11 for the calendar SRAMs.

4.2 State word
==============

The 128-bit state word is written only by ACKs. Its fields are listed in the
following table.

==========  ==================  ==================================================
Bits        Field               Meaning
==========  ==================  ==================================================
[15:0]      ``ack_seq``         acknowledged sequence, the first segment not yet
                                acknowledged
[31:16]     ``min_rtt``         minimum RTT in ticks, 0 when none was taken yet
[39:32]     ``min_rtt_stamp``   ``tick_now[23:16]`` when ``min_rtt`` was taken
[55:40]     ``bw0``             bandwidth sample mantissa of round 0 (mod 3)
[71:56]     ``bw1``             bandwidth sample mantissa of round 1
[87:72]     ``bw2``             bandwidth sample mantissa of round 2
[92:88]     ``bw_exp``          exponent shared by ``bw0`` to ``bw2``
[94:93]     ``round``           round counter, 0 to 2
[114:95]    ``gap``             pacing gap ``{G_e, G_m}``
[125:115]   ``cwnd``            window in segments
[127:126]   ``phase``           gain phase, 0 to 3
==========  ==================  ==================================================

4.3 Ring word
=============

The 256-bit ring word holds a header and four send records. The following table
gives its fields and the operation that owns each.

==========  ==================  ========  ========================================
Bits        Field               Owner     Meaning
==========  ==================  ========  ========================================
[15:0]      ``next_seq``        release   sequence of the next segment to send
[39:16]     ``bytes_sent``      release   bytes sent
[41:40]     ``rec_slot``        release   record slot to be written next
[65:42]     ``last_send``       release   ``now[23:0]`` of the last descriptor
[89:66]     ``bytes_posted``    post      bytes posted
[130:90]    record 0            release
[171:131]   record 1            release
[212:172]   record 2            release
[253:213]   record 3            release
[255:254]   zero
==========  ==================  ========  ========================================

A send record is 41 bits wide, with the fields in the following table.

==========  ==============  ======================================================
Bits        Field           Meaning
==========  ==============  ======================================================
[11:0]      ``seq_lo``      low 12 bits of the segment sequence
[27:12]     ``send_tick``   ``tick_now[15:0]`` at the send
[38:28]     ``inflight``    segments in flight before the send,
                            ``next_seq - ack_seq``
[40:39]     ``round``       the state word's ``round`` at the send
==========  ==============  ======================================================

A record is live when ``(seq_lo - ack_seq[11:0]) mod 2^12`` is less than
``(next_seq - ack_seq) mod 2^12``. Otherwise its slot is free. Because every
word is zero after the sweep, no record is live then, and an ACK never has to
write the ring word to free a record.

4.4 Slot word
=============

A calendar slot word holds up to six connection numbers, as the following table
shows. Its count is valid only while the slot's occupancy bit is set, and a
pop never has to write the word.

==========  ==============  ======================================================
Bits        Field           Meaning
==========  ==============  ======================================================
[9:0]       ``conn0``       first connection inserted
[19:10]     ``conn1``
[29:20]     ``conn2``
[39:30]     ``conn3``
[49:40]     ``conn4``
[59:50]     ``conn5``
[62:60]     ``count``       entries in use, 1 to 6
[63]        zero
==========  ==============  ======================================================

------------------------------------------------------------------------------
5 Bank engine
------------------------------------------------------------------------------

Each of the four bank engines owns its state SRAM, its ring SRAM, the
in-calendar flags of its 256 connections and a 256-entry outer timer. It
performs three operations: ACK, post and release.

5.1 Port schedule
=================

An ACK and a release each need both SRAMs of the bank in their read cycle, so
reads follow a fixed parity. Bank ``b`` has its ACK read cycles when
``now[0] == b[1]`` and its release read cycles on the other parity.

* In an ACK cycle the bank reads both SRAMs for its oldest waiting ACK.
* In a release cycle it reads both SRAMs for the release handed to it in the
  previous cycle.
* A cycle with neither read is free. A post reads in a free cycle, and only when
  both write buffers of the bank are empty. Posts wait in a 4-entry queue.

The bank raises ``release_ready`` when its next cycle is a release read cycle,
no release is pending, and its ring write buffer has room for every ring write
already in flight plus one. At the rated load each bank sees one ACK and one
release every four cycles. The following table gives the accesses per four
cycles that result.

====================  ===========  ============  ===========  ==================
SRAM                  ACK          Release       Post         Total
====================  ===========  ============  ===========  ==================
state                 read, write  read          read         3, plus 1 per post
ring                  read         read, write   read, write  3, plus 2 per post
calendar slot (each)               pop read 1    insertion    3 on average
                                                 read, write
====================  ===========  ============  ===========  ==================

Posts therefore get about a quarter post per cycle across the block while ACKs
and releases run at line rate, and they take whatever is left at lower load.

5.2 Write buffers and field ownership
=====================================

Every write goes into a write buffer of four entries per SRAM. The newest entry
for a word is forwarded to every later read of that word. A buffer drains its
oldest entry in any cycle in which its SRAM is not read. ACK writes arrive at
most once every two cycles and drain in the free cycles. The state write
buffer therefore never overflows. The bank asserts that no write is ever dropped.

Every field has one owning operation type, as given in the word tables of
section 4. A write takes the fields that it does not own from the newest value
of the word. An operation keeps its copy of the word from its read, and every
write to the same word that enters a write buffer after that read updates the
fields of the copy that the operation does not own. Therefore no operation undoes
another.

5.3 ACK
=======

The bank reads the state word S and the ring word W in its ACK cycle R and
passes the connection, the ACK's sequence, its arrival tick, S and W to its
estimator at R+1. The estimator returns the new state word no later than cycle
13 after the ``s_ack`` handshake, and the bank writes it into the state write
buffer in that cycle. The bank then makes the scheduling decision of section 5.6
with the new state word and W.

5.4 Post
========

A post reads both words in a free cycle R and has the data at R+1. At R+2 it
adds its bytes to ``bytes_posted`` modulo 2^24, writes the ring word and makes
the scheduling decision of section 5.6.

5.5 Release
===========

The release unit hands connection ``c`` to its bank in the pop cycle P. The bank
reads at P+1, has the data at P+2 and decides at P+3. The release proceeds in
the following steps.

1. Due test. The due time is ``last_send + gap_cycles`` in 24 bits, where
   ``gap_cycles`` is the gap rounded to the nearest whole cycle, half up, and
   saturated at 2^23 - 1. No fraction is carried from one send to the next. If
   ``(due - now[23:0]) mod 2^24`` lies in 1 to 2^23 - 1, the connection is early.
   It is inserted again at ``due`` with no descriptor and no write. This is how a
   connection released from the outer timer before its time is handled.
2. Eligibility. The connection is eligible when its ready bytes are above zero
   and either nothing is in flight or the segments in flight
   (``next_seq - ack_seq`` modulo 2^16) are fewer than ``cwnd``. A ``cwnd`` of 0
   counts as 1.
3. Send. An eligible connection sends one segment of
   ``len = min(ready, mss)`` bytes. The bank puts the descriptor in the merge
   register at P+4 and writes the ring word with ``next_seq + 1``,
   ``bytes_sent + len`` and ``last_send = now[23:0]``. If the record slot
   ``rec_slot`` is free, the record is written there and ``rec_slot`` advances.
   If that slot is live, no record is written and ``rec_slot`` stays. If the
   connection is still eligible after the send (ready bytes above ``len`` and
   ``inflight + 1 < cwnd``), it is inserted again at ``now + gap_cycles``.
   Otherwise it is unscheduled.
4. A connection that is not eligible is unscheduled.

5.6 In-calendar flag and the unscheduling rule
==============================================

The flag ``sched[w]`` is set while connection ``w`` sits in the calendar, is
parked in the outer timer or has been handed to a release. Only the bank engine
sets and clears it, and at most one insertion of a connection is outstanding.

An operation is contended when another operation on the same connection is in
flight in the bank (queued, reading, in the estimator or waiting to write), or
when a write to the same word has entered a write buffer since its read. The
flag follows these rules.

* An ACK or a post, at its decision, sets ``sched`` and inserts the connection
  when ``sched`` is clear and the connection is eligible or the operation is
  contended. The due time is ``last_send + gap_cycles`` when that lies 1 to
  2^23 - 1 cycles after ``now[23:0]``, and ``now[23:0]`` otherwise.
* A release that would unschedule clears ``sched`` only when it is not
  contended. A contended release inserts the connection again at
  ``now + gap_cycles``, and the release that pops it decides again.

The window is open whenever nothing is in flight and is never below one
segment. Together with the rule above, a connection with ready bytes can never be
left unscheduled with no ACK to come.

5.7 Insertion requests and the outer timer
==========================================

A bank sends insertion requests ``{connection, due[23:0]}`` to the calendar
through a 4-entry queue, and starts an operation only when its insertion can be
queued. The calendar broadcasts ``cal_base_time`` (section 7.1).

When ``due - cal_base_time``, as a signed 24-bit value, exceeds 960 cycles, the
connection is parked instead. Its outer timer entry gets ``parked = 1`` and the
5-bit epoch ``min(due, now + 15 * 512)[13:9]``. A scanner visits one entry per
cycle. A pass takes 256 cycles, which gives two passes per 512-cycle epoch. A parked
entry whose epoch equals ``now[13:9]`` is cleared and inserted with
``due = now``. The scanner holds on such an entry until its insertion is
queued. The pop that follows is early unless the connection is due, and the
release then inserts it again at its exact due time, which lies within the
horizon. A parked connection thus costs about one extra pop per send.

------------------------------------------------------------------------------
6 Estimator
------------------------------------------------------------------------------

6.1 Sharing
===========

``ESTIMATORS`` sets the number of estimators, 2 to 4, and defaults to 4. Bank
``b`` uses estimator ``b mod ESTIMATORS``. Two banks that share an estimator
always have opposite ACK read parities (bank 0 with bank 2, bank 1 with bank 3,
and bank 3 with bank 0 when there are three). An estimator accepts one ACK per
cycle while each bank offers at most one every two cycles. Every value
therefore keeps the ACK bound without an arbiter. Each estimator is worth a quarter ACK per
cycle at the rated load. The value is chosen after the first synthesis to come
nearest 50,000 instances, and every value in range must build.

An estimator is fully pipelined with a fixed latency of at most eight cycles,
from its input at R+1 to the new state word at R+9.

6.2 Configuration
=================

The estimator reads the configuration registers in the following table. Their
addresses are given in the document Grignan-PTS interface, section 5.

=================  ======  ==============  ===========================================
Input              Bits    Reset value     Meaning
=================  ======  ==============  ===========================================
``gain_inv[0:3]``  8 each  51, 85, 64, 64  inverse pacing gain per phase, in 1/64
                                           (1/1.25, 1/0.75, 1, 1)
``cwnd_gain``      8       128             window gain in 1/64 (2.0)
``mrtt_window``    8       16              min-RTT window in units of 2^16 ticks
``init_gap``       20      ``{4, 64}``     gap before any bandwidth sample (64 cycles)
``init_cwnd``      11      10              window before any sample
``tick_shift``     4       4               tick length, 2^tick_shift cycles
``mss``            14      1,024           largest segment in bytes
=================  ======  ==============  ===========================================

.. _estimator-arithmetic:

6.3 Estimator arithmetic
========================

This section is the bit-exact definition that the RTL and the reference model
share. The inputs are the state word S, the ring word W, the ACK's sequence
``ack_in`` and its arrival tick ``t_ack``. The steps are numbered in the order
of their data dependences.

1. **Stale ACK.** If ``ack_in`` is not after ``ack_seq``, the ACK is stale. The
   state word is written back unchanged and no sample is taken. Otherwise
   ``ack_seq`` becomes ``ack_in``.
2. **Record match.** Among the records that are live under the old ``ack_seq``
   and W's ``next_seq``, the candidates are those whose offset
   ``(seq_lo - ack_seq[11:0]) mod 2^12`` is less than
   ``(ack_in - ack_seq) mod 2^12``. The record with the largest offset is
   matched. With no candidate, steps 3 to 6 are skipped and the filters keep
   their values.
3. **Samples.** The RTT is ``(t_ack[15:0] - send_tick) mod 2^16``, at least 1.
   The delivered count is ``d = (ack_in[11:0] - (seq_lo - inflight)) mod 2^12``,
   at least 1.
4. **Min-RTT filter.** If ``min_rtt`` is 0, or ``rtt <= min_rtt``, or
   ``(t_ack[23:16] - min_rtt_stamp) mod 256 >= mrtt_window``, then ``min_rtt``
   becomes ``rtt`` and ``min_rtt_stamp`` becomes ``t_ack[23:16]``.
5. **Round.** If the matched record's ``round`` equals the state's ``round``,
   the round ends. ``round`` advances modulo 3, ``phase`` advances modulo 4, and
   the bandwidth sample of the new round is cleared.
6. **Delivery rate.** Let ``k = msb(rtt)`` (0 to 15) and
   ``n = rtt << (15 - k)``, which has bit 15 set. The reciprocal
   ``R = RECIP[n[14:7]]`` is looked up, where
   ``RECIP[i] = floor((2^31 + (256 + i) * 2^7 - 1) / ((256 + i) * 2^7))``,
   clamped to 65,535. Then ``P = d * R`` (28 bits) and ``q = msb(P)``. The
   mantissa is ``M = P >> (q - 15)`` when ``q >= 15`` and ``P << (15 - q)``
   otherwise, and the exponent is ``E = q - k`` (0 to 27).
   When all three samples are zero, ``bw_exp`` becomes ``E`` with no shift. When
   ``E > bw_exp``, the three samples are shifted right by ``E - bw_exp`` (to zero
   at 16 or more) and ``bw_exp`` becomes ``E``. Otherwise ``M`` is shifted right
   by ``bw_exp - E``. The sample of the round after step 5
   becomes ``max(bw[round], M)``.
7. **Max filter.** ``Mb = max(bw0, bw1, bw2)`` with exponent ``bw_exp``.
8. **Pacing gap.** If ``Mb`` is 0 the gap is ``init_gap``. Otherwise
   ``kb = msb(Mb)``, ``nb = Mb << (15 - kb)``, ``Rb = RECIP[nb[14:7]]`` and
   ``X = Rb * gain_inv[phase]`` (24 bits), with the phase after step 5. The gap
   in cycles is ``v = X * 2^sh`` with ``sh = tick_shift + 9 - kb - bw_exp``,
   which can be negative. ``G_e`` is the smallest value in 0 to 15 for which
   ``floor(v / 2^(G_e - 4))`` is below 2^16, and ``G_m`` is that quotient,
   formed by integer shifts of ``X`` that truncate. If no ``G_e`` fits, the gap
   saturates at ``{15, 65535}``. A gap below one cycle (``G_e`` = 0 and ``G_m``
   below 16) is clamped to ``{0, 16}``.
9. **Window.** ``Y = cwnd_gain * min_rtt`` (24 bits) is formed beside the rate
   multiply. If ``Mb`` or ``min_rtt`` is 0, ``cwnd`` is ``init_cwnd``. Otherwise
   ``cwnd = (Y * Mb) >> (37 - bw_exp)``, clamped to 1 to 2,047.
10. **ACKs of one connection in flight.** Each stage that consumes a state field
    takes it from the youngest older ACK of the same connection in the
    estimator when that ACK has already produced the field, and from the read
    data otherwise. Connections are compared as ``{bank, word}``. The result
    equals processing the ACKs one after another.

The reciprocal table is generated by the reference model's generator and kept
in the RTL together with that generator. The scaling follows from the formats of
section 3. A rate ``Mb * 2^(bw_exp - 31)`` segments per tick gives a gap of
``Rb * 2^(15 - kb - bw_exp)`` ticks, which the inverse gain in 1/64 and the tick
length turn into ``X * 2^sh`` cycles.

------------------------------------------------------------------------------
7 Calendar
------------------------------------------------------------------------------

7.1 Occupancy and search
========================

The calendar keeps ``occ[1023:0]`` in flip-flops, one bit per slot, and the slot
words in the four calendar SRAMs. A slot is one cycle long. ``base_slot``
(10 bits) and ``base_time`` (24 bits) name the last slot closed to insertions,
either handed to read-ahead or skipped as empty. The slot at distance ``d``
after ``base_slot`` is due at ``base_time + d``, and ``base_time`` is broadcast
to the banks as ``cal_base_time``.

The search finds the first occupied slot at distance 1 to ``L`` from
``base_slot`` in one cycle, with ``L = min(now[23:0] - base_time, 1023)``. The
lag is kept in 11 bits and clamped, so that a long stall on ``m_desc`` never
makes overdue slots look like future ones. When a slot is found at distance
``d``, ``base_slot`` and ``base_time`` advance by ``d`` and the slot's read-ahead
is issued. When none is found they advance by ``L``. The search runs only when
the pop buffer has room for one more slot word, counting the read-aheads in
flight. It cannot be pipelined, because each search starts where the last one
ended.

7.2 Read-ahead and pop
======================

A found slot's word is read one or two cycles after the search. When the data
returns, the slot's occupancy bit is cleared and its entries enter the pop
buffer, which holds two slot words. The release unit takes one connection per
cycle from the pop buffer, and that cycle is the slot pop.

7.3 Insertion and deferral
==========================

An insertion request ``{conn, due}`` targets distance ``k = due - base_time``,
taken as signed. A ``k`` of 0 or less becomes 1, and a ``k`` above 960 is
clamped to 960, although the banks park such requests. The target slot is
``base_slot + k``.

Each calendar SRAM has one insertion engine. A 4-by-4 crossbar carries requests
from the banks' queues to the engine chosen by the low two bits of the target
slot, in round-robin order among the banks. The engine reads the slot word in
cycle t and writes it back with the connection appended at t+1, setting the
occupancy bit then. The SRAM port serves the write of an insertion first, then
the read-ahead, then an insertion read.

* A slot is closed to insertions from the cycle in which the search takes it.
  If at t+1 the target is no longer after ``base_slot``, the write is abandoned
  and the insertion is retried at ``base_slot + 1``. An insertion that read a
  slot before the search took it therefore never writes it afterwards.
* A full slot (count 6) defers the insertion to the next slot. At distance 960 a
  full slot defers backward, to distance 959.

Deferrals and retries are counted.

7.4 Horizon and parking
=======================

The horizon is 960 slots from ``base_slot``. It leaves 63 slots of the 1,023
that the search can reach for deferrals and retries. A connection whose due time
lies beyond the horizon is parked in its bank's outer timer (section 5.7) and
inserted once it comes within reach.

------------------------------------------------------------------------------
8 Release unit and descriptor merge
------------------------------------------------------------------------------

The release unit takes a connection from the pop buffer only for a bank that
shows ``release_ready``, and may pick any connection of the popped slots to do
so. Release reads therefore never wait. In any cycle two banks have their next
cycle as a release read cycle, and spread connections give one release per cycle.
The unit pops only while the descriptor FIFO can hold every release in flight
plus one.

The bank engines produce descriptors at a fixed offset from the pop, and at
most one descriptor arrives per cycle. The merge registers it and writes it into the
output FIFO, whose head drives ``m_desc``. The descriptor format is given in the
document Grignan-PTS interface, section 3.

------------------------------------------------------------------------------
9 Latency budgets
------------------------------------------------------------------------------

9.1 ACK
=======

From the ``s_ack`` handshake (cycle 0) to the state write of that ACK the bound
is 13 cycles. The read must be issued no later than cycle 4, because the
estimator needs eight cycles and the write follows in the ninth. The ACK ingress
lowers ``s_ack_tready`` early enough to keep that. The budget is given in the
following table.

===========  ==================================================================
Cycle        Work
===========  ==================================================================
0            handshake, record registered, arrival tick taken
1            bank selected, ACK queued
R = 2 to 4   read on the bank's next ACK read cycle, at most two cycles of wait
R+1          read data, stale test, record match
R+2          RTT and delivered count, min-RTT filter, round
R+3          reciprocal lookup
R+4, R+5     delivery-rate multiply, and ``cwnd_gain * min_rtt`` on its own
             multiplier
R+6          normalization, shared exponent, max filter
R+7, R+8     pacing-gap multiply and window multiply
R+9          state write into the write buffer, no later than cycle 13
===========  ==================================================================

9.2 Release
===========

From the slot pop (cycle 0) to ``m_desc_tvalid`` the bound is 6 cycles, for
every connection of a slot, while ``m_desc_tready`` is high. The budget is given
in the following table.

=======  ======================================================================
Cycle    Work
=======  ======================================================================
0        slot pop, connection handed to a bank that showed ``release_ready``
1        state and ring read
2        read data, due test, eligibility
3        decision, ring write into the write buffer, insertion request
4        descriptor in the merge register
5        descriptor into the output FIFO
6        ``m_desc_tvalid`` high at the latest
=======  ======================================================================

Both bounds are asserted in the RTL on every ACK and every descriptor.

------------------------------------------------------------------------------
10 Test
------------------------------------------------------------------------------

10.1 Scan
=========

Full scan uses 16 chains of SDFH flops on ``scan_in[15:0]`` and
``scan_out[15:0]``, ordered by placement. The ``lite_clk`` flops sit on chains
of their own, so that no chain changes clock. Shift runs at 100 MHz. The
``scan_out`` ports are tied low in the RTL and are driven by the chains after
scan insertion. Insertion and stitching are done by the project's own OpenROAD
database script, because ``scan_replace`` does not work on ASAP7.

10.2 Clock gating
=================

Register groups that load on an enable are clocked through
``grignan_clock_gate``, which holds an ``ICGx1_ASAP7_75t_R`` cell with its test
enable on ``scan_en``. Every gated flop is therefore clocked in shift.

10.3 Memory BIST
================

The BIST runs March C- on all 12 SRAMs in parallel at the core clock. It is
started through the TAP and runs only while ``test_mode`` is 1. The elements are
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and up(r0). The five
elements that read are numbered 0 to 4 in that order, and each reads 256 words,
so a run reads 1,280 words per SRAM in 2,560 cycles.

Each read is compared with the expected background of all zeros or all ones,
which gives one fail bit per read. The fail bits of each SRAM are divided by the
primitive polynomial ``x^16 + x^12 + x^3 + x + 1`` in a 16-bit signature
register, as in the compaction method of the reference document Compact Testing
with Error Localization. The register is cleared at the start of each read
element. A sticky fail flag is set by any fail bit, because detection must not
rest on the signature. The number and signature of the first failing element are
captured.

A single failing read at position ``j`` (0 to 255 in its element) leaves the
signature ``x^(255 - j) mod p``. Because the polynomial is primitive with period
65,535, the 256 possible signatures are distinct. The locator steps an LFSR from
1 until it matches the signature after ``k`` steps, at most 256, and reports
``j = 255 - k``. The failing address is ``j`` in elements 0, 1 and 4, and
``255 - j`` in the descending elements 2 and 3. A stuck cell fails once in every
element that reads it with the opposite value. The first failing element
therefore locates its address. With more than one failing read in that element the
located position has no meaning, while the fail flag remains exact.

After a BIST run the SRAMs hold test patterns, and a core reset must follow
before traffic.

10.4 Test access port
=====================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It runs in the
core domain on synchronized ``jtag_tck``, ``jtag_tms``, ``jtag_tdi`` and
``jtag_trst_n``, and ``jtag_tck`` must be at most 1/8 of the core clock. Its
instructions and data registers are specified in the document Grignan-PTS
interface, section 6.

------------------------------------------------------------------------------
11 Floorplan
------------------------------------------------------------------------------

11.1 Outline
============

The outline is a rectangle whose north-east corner is notched by 40% of the
width and 45% of the height for the framer. The starting utilization is 54%.
With about 7,000 um2 of standard cells and 19,599 um2 of macros, the core area
is 26,599 / 0.54 = 49,257 um2. The notched outline keeps 82% of its bounding
rectangle, which must then be about 60,070 um2.

The first outline is 270 um by 225 um, with the notch from x = 162 um and
y = 123.75 um. Its area is 49,815 um2, which gives 53.4% utilization. The
floorplan script derives the final dimensions from the synthesized area in the
same way and keeps the 6:5 aspect and the notch proportions.

Signals use M1 to M7. M8 and M9 carry only power.

11.2 Regions
============

The regions follow the data flow. The banks sit in the two arms of the outline,
and the calendar, release unit and descriptor merge sit at the inner corner of
the notch, next to the ``m_desc`` pins. The regions are placed as in the
following table.

==================  ===========================================================
Region              Contents
==================  ===========================================================
north arm           banks 0 and 1 (state and ring SRAM pairs) against the north
                    edge, estimators 0 and 1 below them
south-east          banks 2 and 3 against the south edge under the notch,
                    estimators 2 and 3 to their west and north
notch inner corner  calendar search, crossbar, release unit and descriptor merge,
                    with one pair of slot SRAMs on each side of the corner
west edge           ACK ingress
south-west          request ingress, AXI4-Lite slave, registers, TAP and BIST
                    controller
==================  ===========================================================

11.3 Macros
===========

Macros are placed in R0 or MY, so that their pins stay on a vertical edge. The
pins of a bank's state and ring SRAMs face each other across a channel of about
10 um that holds the bank engine's SRAM registers. Every macro has a 2 um halo.

A bank pair is 16.72 + 10 + 33.25 = 60.0 um wide and 84 um tall. The north arm
is 162 um wide and 101.25 um tall. It holds two bank pairs and a stacked pair of
slot SRAMs (16.72 um wide, 84 um tall) with their halos in about 145 um. Under
the notch the two bank pairs need about 128 um with halos against 108 um of
width. They reach about 20 um west of the corner. Above them 36 um remain
for estimators 2 and 3.

11.4 Pins
=========

Pins are placed by edge, as the following table shows. Pins on vertical edges
use M4 and M6, and pins on the south edge use M5 and M7.

=========================  ================================  =====  ============
Edge                       Ports                             Pins   Length (um)
=========================  ================================  =====  ============
west                       ``s_ack_*``                       130    225.0
notch inner vertical edge  ``m_desc_*``                      130    101.25
south, west to east        ``jtag_*``, ``test_mode``,        279    270.0
                           ``scan_*``, ``s_axil_*``,
                           ``clk``, ``lite_clk``,
                           ``rst_n``, ``lite_rst_n``,
                           ``s_req_*``
north, east, notch floor   none                              0
=========================  ================================  =====  ============

The block has 539 pins. The densest edge is the notch's inner vertical edge at
0.78 um per pin, well above the routing pitch of M4 and M6.

------------------------------------------------------------------------------
12 Timing
------------------------------------------------------------------------------

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. A
register sits at every port of a clocked interface, and no output depends
combinationally on an input. The internal budget of each port group is its
period less the outside delay and the setup uncertainty, as the following table
shows.

=================  =========  ==============  ===============
Ports              Period     Outside delay   Internal budget
=================  =========  ==============  ===============
``s_ack_*``        1,111 ps   555 ps          523 ps
``s_req_*``        1,111 ps   500 ps          578 ps
``m_desc_*``       1,111 ps   390 ps          688 ps
``s_axil_*``       2,222 ps   1,000 ps        1,189 ps
others on clk      1,111 ps   556 ps (half)   522 ps
all in shift       10,000 ps  3,000 ps (30%)  6,967 ps
=================  =========  ==============  ===============

The known long paths are the 1,024-bit slot search, which must fit in one cycle
(1,078 ps after uncertainty), the reciprocal lookups and multiplies of the
estimator, and the crossbar and descriptor merge that converge at the inner
corner. A path from SRAM read data to a register has 1,111 - 33 - 218 = 860 ps.
SLVT cells are at most 32% of all cells. LVT is the primary threshold for flops
and clock buffers.

------------------------------------------------------------------------------
13 Power
------------------------------------------------------------------------------

13.1 Bumps
==========

Bumps sit on a 50 um grid on M9, with VDD and VSS alternating, over the whole
outline except the notch, whose bumps feed the framer. The grid is centred on
the bounding rectangle, and a bump belongs to the block when its centre lies on
the outline outside the notch. The first outline has 5 by 4 grid sites, of
which 4 lie over the notch. It gets 16 bumps, 8 VDD and 8 VSS. Each rail then
has one bump per 6,230 um2.

Each bump feeds the M9 straps under its pad. The pad footprint is an
assumption, a 20 um square, stated in the integration notes. The IR report
gives the drop for that footprint and for a single feed point per bump.

13.2 Grid
=========

The grid has rails on M1 and M2, straps on M5 to M7 that also reach the macros'
M4 supply pins, and a mesh on M8 and M9 that meets every bump. An M9 strap runs
under every bump column. M8 and M9 straps are at least 1.6 um wide. The slot
SRAMs are spread over two bump cells. Added straps and vias at the inner corner,
where bump coverage ends and current is densest, and spread clock buffers clear
hot spots there.

13.3 Power virus and limit
==========================

The power virus is the testbench run ``+test=workload``. An ACK and a release
arrive every cycle, spread over the four banks, every stream toggles and all 12
SRAMs are accessed. Its power must exceed that of every other run.

The limit is 3% per rail at 1.25 times the virus power. Static drop is
proportional to current, which is proportional to power at a fixed supply, so
the limit is held as 3% / 1.25 = 2.4% at the virus power. At 0.63 V this is
15.1 mV on each of VDD and VSS.

13.4 SRAM model and estimates
=============================

The SRAMs are modelled at one access per cycle, as the following table shows.
Every IR figure that rests on this model is an estimate.

==================  ======  ==============  ==========
Macro               Count   mW each         mW
==================  ======  ==============  ==========
fakeram7_256x256    4       3.0             12.0
fakeram_256x128     4       2.0             8.0
fakeram_256x64      4       1.2             4.8
total                                       24.8
==================  ======  ==============  ==========

The virus power is estimated at about 65 mW, of which about 40 mW is the
standard cells. This is 1.30 W/mm2 over the outline and 103 mA at 0.63 V, or
12.9 mA per VDD bump. Because the margin against 2.4% is small, power is
estimated again at the first placement and the drop is checked with the ``ir`` check of
the sign-off command.
