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

The block is one flat level, ``grignan``, in ASAP7 at 900 MHz, with 12 SRAM
macros. The requirement sizes it at about 50,000 instances, and section 6.1
gives the figure of the first full synthesis. Its ports, records and registers
are specified in the document Grignan-PTS interface. Integration at the card
top is described in the document Grignan-PTS integration notes.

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
connections spread over the banks the block must sustain one ACK and one release
per cycle. The workload run prints ``FIGURE ack_per_kcycle N`` and
``FIGURE release_per_kcycle N``, and both must be at least 1,000.

The rules of this specification do not yet assure the release figure. The
release unit chooses only among the connections of four slot words (section
7.2), and a bank takes at most four release reads back to back (section 5.1).
Consecutive slots that hold connections of one bank therefore leave cycles
without a release read, and no rule bounds such runs.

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

Below the gates that make that choice, each reset net is distributed by a
placed buffer tree that the repair stage builds (at most ten loads a buffer),
not by the buffers that synthesis strings along it. In the calendar the reset
is also a term of a deep combinational cone (slot SRAM address, held slot), so
the test-mode path from ``rst_n`` through it is longer than one core period
whatever the tree.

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
of all 12 SRAMs, one word per cycle, during ``now`` = 0 to 255. The core is
ready from ``now`` = 256. The stream readies are registered from that state, so
they are first high in the cycle in which ``now`` is 257, and no descriptor is
produced before it.

A reset of one domain alone is contained as follows.

* During a core reset and its sweep, the AXI4-Lite slave keeps running but holds
  ``awready``, ``wready`` and ``arready`` low. They can follow the start of a
  core reset up to 3 core cycles late, and a write accepted in that window gets
  an OKAY response and is dropped whole. A read already accepted completes with
  data 0 and an OKAY response. The configuration returns to its reset values and
  the counters to zero.
* During a reset of the AXI4-Lite domain alone, the core keeps running with its
  configuration. A write already carried to the core takes effect whole, and a
  write not yet carried is dropped whole.
* A reset of the TAP alone aborts a BIST run and leaves the core and the
  AXI4-Lite slave running. The TAP runs on the core clock, so a core reset
  resets it too.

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
[255:254]   zero                release   written as zero by every send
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
``(next_seq - ack_seq) mod 2^12``. Otherwise its slot is free. An ACK therefore
never has to write the ring word to free a record.

Every word is zero after the sweep, so no record is live then. Record slots 1
to 3 still hold zero words, which look live while segment 0 is in flight. A new
connection therefore records only its first segment until segment 0 is
acknowledged. This is a known weakness and is kept.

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

An ACK and a release each need both SRAMs of the bank in their read cycle.
ACK reads follow a fixed parity, and bank ``b`` has its ACK cycles when
``now[0] == b[1]``. A release reads in the cycle after its hand-off, in any cycle
that no ACK read takes.

* In an ACK cycle with an ACK waiting, the bank reads both SRAMs for the oldest
  one.
* A release handed to the bank in the previous cycle reads both SRAMs. It can
  fall on an ACK cycle only when that cycle has no ACK to read.
* A cycle with neither read is free. A wake of the outer timer (section 5.7)
  reads in a free cycle in which both write buffers of the bank are empty. A
  post reads in a free cycle that no wake takes, also only with both write
  buffers empty, and only when the insertion queue has room. Posts wait in a
  4-entry queue.

ACKs wait in a 2-entry queue per bank. The bank reports ``ack_space`` exactly,
as whether an ACK will still wait after the read of the current cycle, and the
ACK ingress uses it to keep the ACK bound (section 9.1).

The bank forms a release offer two cycles ahead of the read and shows it as
``release_ready`` in the cycle before the read. An offer is made in every cycle
in which both write buffers can take the writes to come. The ring writes held,
those of the operations in stages 1 and 2, that of the current cycle's read and
that of the release shown in the current cycle must come to at most three. The
state writes held, the ACK write of the current cycle and the ACK writes due in
the next three cycles must fit in the two entries of the state buffer. The ACK
writes to come are known because the estimator latency is fixed. The insertion
queue must also have room for the release by the count of section 5.7, which
includes the wake, post or ACK read of the current cycle.

When the offered read falls on an ACK cycle, ``release_ready`` is shown only if
the bank's ACK queue is empty and the ACK ingress input register holds no ACK
for the bank. This condition is taken in the cycle in which ``release_ready`` is
shown, not in the cycle in which the offer is formed, so that an ACK accepted
while the offer is formed is already seen in the input register. An ACK accepted
in the cycle in which ``release_ready`` is shown reaches the queue two cycles
later and reads at the next ACK cycle, three cycles after its accept. The ACK
read therefore never has to wait for a release, and a release takes only an ACK
cycle that would have stayed idle.

The ring count limits one bank to four release reads back to back, after which
it takes no release read for at least three cycles while the ring buffer
drains. A run of connections of one bank in consecutive slots therefore leaves
cycles in which no release is read (section 1.2).

A wake or a post reads only when there is nothing to drain, so it delays no
write. An exhaustive search of this schedule (``model/port_schedule.py``)
covers every pattern of ACK arrival, release, wake, post and send for estimator
latencies 4 to 8. It finds no buffer overflow and no ACK read later than 4
cycles after its accept.

At the rated load each bank sees one ACK and one release every four cycles. The
following table gives the accesses per four cycles that result.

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
Posts to a bank that reads an ACK in every ACK cycle wait without bound, and the
posts behind them on ``s_req`` wait with them.

5.2 Write buffers and field ownership
=====================================

Every write goes into a write buffer per SRAM, of three entries for the ring
SRAM and two for the state SRAM. A read in cycle R takes the newest entry for
its word, and a write that enters the buffer in R itself counts as an entry, so
the read sees it. A buffer drains its oldest entry in any cycle in which its
SRAM is not read. The rules of section 5.1 keep both buffers from overflowing,
and the bank asserts that no write is ever dropped.

Every field has one owning operation type, as given in the word tables of
section 4. A write takes the fields that it does not own from the newest value
of the word. An operation keeps its copy of the word that it writes from its
read in cycle R. A ring write to the same word that enters in R+1 is merged into
the copy of a release or a post, whose own write follows at R+2. Only releases
and posts write the ring word, at their decisions and one per cycle, so no other
ring write can come between. The state word of an ACK takes the other state
writes of its connection from the buffer up to its read and from the forwarding
of the estimator (section 6.3) after it. Therefore no operation undoes another.

5.3 ACK
=======

The bank reads the state word S and the ring word W in its ACK cycle R and
passes the connection, the ACK's sequence, its arrival tick, S and W to its
estimator at R+1. The estimator returns the new state word at R+9, and the bank
writes it into the state write buffer in that cycle. The bank makes the
scheduling decision of section 5.6 at R+10, with the new state word and W.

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

1. Due test. The due time is ``due = last_send + gap_cycles`` in 24 bits. The
   gap in whole cycles is ``gap_cycles = floor(G_m * 2^(G_e - 4) + 1/2)``,
   saturated at 2^23 - 1. No fraction is carried from one send to the next. The
   connection is early when ``0 < (due - now[23:0]) mod 2^24 <= gap_cycles``,
   and due otherwise. An early connection is inserted again at ``due`` with no
   descriptor and no write. This handles a connection whose slot a lagging
   calendar base lowered to the horizon. A connection idle for close to a
   multiple of 2^24 cycles can therefore be held for at most one gap.
2. Eligibility. The connection is eligible when its ready bytes are above zero
   and either nothing is in flight or the segments in flight
   (``next_seq - ack_seq`` modulo 2^16) are fewer than ``cwnd``. A ``cwnd`` of 0
   counts as 1.
3. Send. An eligible connection sends one segment of
   ``len = min(ready, mss)`` bytes, where an ``mss`` of 0 counts as 1. The bank
   registers the descriptor at P+4 and writes the ring word with
   ``next_seq + 1``, ``bytes_sent + len`` and ``last_send = now[23:0]``. If the
   record slot ``rec_slot`` is free, the record is written there and
   ``rec_slot`` advances. If that slot is live, no record is written and
   ``rec_slot`` stays. If the connection is still eligible after the send
   (ready bytes above ``len`` and ``inflight + 1 < cwnd``), it is inserted again
   at ``now + gap_cycles``. Otherwise it is unscheduled.
4. A connection that is not eligible is unscheduled.

The descriptor carries the state word's ``gap``, ``cwnd`` and ``round`` as the
raw values read, so a ``cwnd`` of 0 is sent as 0. A new connection starts from
the zeroed state word, so it sends its first segment at once with a window of
one.

5.6 In-calendar flag and the unscheduling rule
==============================================

The flag ``sched[w]`` is set while connection ``w`` sits in the calendar, is
parked in the outer timer or has been handed to a release. Only the bank engine
sets and clears it, and at most one insertion of a connection is outstanding.

An operation is contended when another operation on the same connection is in
flight in the bank (queued, reading, in the estimator or waiting to write), or
when a write to one of its words enters a write buffer after its read cycle. A
write that enters in the read cycle is seen by the read (section 5.2) and is not
contention. The flag follows these rules.

* An ACK or a post, at its decision, sets ``sched`` and inserts the connection
  when ``sched`` is clear and the connection is eligible or the operation is
  contended. It inserts at ``due`` when the due test of section 5.5 calls the
  connection early, and at ``now[23:0]`` otherwise.
* A post that decides in the same cycle as an ACK of its connection leaves the
  decision to the ACK, which sees the post as contention.
* A release that would unschedule clears ``sched`` only when it is not
  contended. A contended release inserts the connection again at
  ``now + gap_cycles``, and the release that pops it decides again.

The window is open whenever nothing is in flight and is never below one
segment. Together with the rule above, a connection with ready bytes can never be
left unscheduled with no ACK to come.

5.7 Insertion requests and the outer timer
==========================================

A bank sends insertion requests ``{connection, due[23:0]}`` to the calendar
through an 8-entry queue. Every operation that may insert claims an entry ahead
of its decision and returns the claim at its decision, in the same cycle as its
insertion when it inserts. A claim left unused, as by a release that
unschedules or an ACK or post that finds ``sched`` set, is returned in the same
way. An ACK read cannot wait, so an ACK claims only when its connection is
unscheduled at its read and an entry is free.

Every check counts the entries taken in the current cycle. These are the entries
held, the claims outstanding, one for a release offer shown as
``release_ready`` in the cycle, and one for an ACK that decides in the cycle
without a claim. An offer is counted from the cycle in which it is shown,
whether or not a connection is handed, and the hand-off turns it into a claim
from the next cycle. The claims are made as given in the following table, with
P the hand-off cycle of a release and R the read cycle of the others.

===========  ==========  ===========================================  ===========
Operation    Counted     Condition                                    Returned
===========  ==========  ===========================================  ===========
release      from P      offer formed at P-1: entries taken, plus     P+3
                         the wake, post or ACK read of P-1, fewer
                         than 8
wake         from R      entries taken plus one, fewer than 8         R+2
post         from R      entries taken fewer than 8, both write       R+2
                         buffers empty
ACK          from R      connection unscheduled at R, entries taken   R+10
                         fewer than 8
===========  ==========  ===========================================  ===========

The offer formed at P-1 counts an ACK read of that cycle as a claim even when
the ACK makes none. A wake leaves one entry free, so that an offer formed in its
read cycle can still be made. An ACK without a claim that must schedule at its
decision inserts when the entries held, the claims and a shown offer come to
fewer than 8. Otherwise it parks the connection at the current epoch, so the
ACK bound always holds.

With these checks the entries held and the claims together never exceed 8, and
the bank asserts this in every cycle. The queue has no overflow guard of its
own. A push into a full queue would overwrite its oldest entry, and that
connection would keep ``sched`` set while in neither the calendar nor the outer
timer, so it would never send again. Only the assertion detects this, and only
in simulation.

Parking is decided at the head of the queue by ``due - now[23:0]``, taken as a
signed 24-bit value. Under a backlog the calendar base lags the clock, and a
connection that is already due must still join the calendar. When the distance
exceeds 960 cycles, the connection is parked instead of sent to the calendar.
Its outer timer entry gets ``parked = 1`` and the 6-bit epoch
``(due - 704)[13:8]``. A distance above 7,680 cycles is capped, with the epoch
``now[13:8] + 30``.

A release that puts its connection back at ``now + gap`` with a gap above 960
cycles parks it from its decision instead, and its claim returns unused. Parks
therefore do not wait in the queue behind requests to the calendar. The release
uses its entry only when an ACK or the head of the queue parks in the same
cycle.

A scanner visits one entry per cycle, so a pass takes 256 cycles, as long as an
epoch. A parked entry is due when ``(now[13:8] - epoch) mod 64`` is below 32,
that is, for 32 epochs (8,192 cycles) from the start of its epoch. The test is
made as the scanner steps onto the entry. The scanner holds on a due entry
until the bank reads the connection, so due entries are woken one at a time in
scan order. This read is a wake. It takes a free cycle with no park in it and
both write buffers empty (section 5.1), and the insertion room given above, and
the entry is cleared in its read cycle.

A wake is never earlier than the start of its epoch. For a park that was not
capped, the epoch is taken 704 cycles before the due time, so its start lies 704
to 959 cycles before the due time. The woken connection is then within the
horizon and is inserted at its due time, and a park never falls in the current
epoch. When no other due entry holds the scanner and free cycles are available,
the wake comes within 256 cycles of the start of the epoch and therefore before
the due time.

The delay of a wake has no fixed bound. ACK reads and release reads come first,
and a bank that reads an ACK in every ACK cycle must drain an ACK state write in
every other cycle, so no free cycle finds its state buffer empty for a wake. When
many connections of one bank are parked to one due time under ACK load, their
wakes can take longer than the epoch, and some come in a later epoch. A
connection woken after its due time is inserted at ``now[23:0]``, so its
descriptor leaves late but never before the due time. An entry that the scanner,
held at earlier due entries, reaches 32 epochs or more after the start of its
epoch is taken as not yet due. It is then woken only when its epoch comes round
again, 64 epochs (16,384 cycles) after the first.

A wake runs the due test of section 5.5 on the words it read, with no pop, no
descriptor and no write. An early connection is inserted at ``due``, and a due
one at ``now[23:0]``. A wake never clears ``sched``. A connection whose park was
capped is therefore parked again at its exact epoch when it is still far. The
calendar pops a connection woken before its due time at that due time, unless a
lagging base lowers its slot to the horizon (section 7.4). Each outer timer
entry sits behind its own clock gate.

------------------------------------------------------------------------------
6 Estimator
------------------------------------------------------------------------------

6.1 Sharing
===========

``ESTIMATORS`` sets the number of estimators, 2 to 4, and is 2. Bank ``b`` uses
estimator ``b mod ESTIMATORS``. Two banks that share an estimator always have
opposite ACK read parities (bank 0 with bank 2, bank 1 with bank 3, and bank 3
with bank 0 when there are three). An estimator accepts one ACK per cycle while
each bank offers at most one every two cycles, so every value keeps one ACK per
cycle and the ACK bound without an arbiter. The first full synthesis with four
estimators gave 258,259 instances against the 50,000 of the requirement, and
two estimators are the value nearest that figure. Every value in range must
build.

An estimator is fully pipelined. It takes one request per cycle and returns the
new state word exactly 8 cycles later, from its input at R+1 to R+9.

6.2 Configuration
=================

The estimator reads the configuration registers in the following table. Their
addresses are given in the document Grignan-PTS interface, section 5. Each is
sampled in the pipeline stage that uses it (section 6.4).

=================  ======  ==============  ===========================================
Input              Bits    Reset value     Meaning
=================  ======  ==============  ===========================================
``gain_inv[0:3]``  8 each  51, 85, 64, 64  inverse pacing gain per phase, in 1/64
                                           (1/1.25, 1/0.75, 1, 1)
``cwnd_gain``      8       128             window gain in 1/64 (2.0)
``mrtt_window``    8       16              min-RTT window in units of 2^16 ticks
``init_gap``       20      ``{4, 64}``     gap written by an ACK that is not stale,
                                           takes no sample and finds no bandwidth
                                           sample held (64 cycles)
``init_cwnd``      11      10              window written in the same case
``tick_shift``     4       4               tick length, 2^tick_shift cycles
``mss``            14      1,024           largest segment in bytes
=================  ======  ==============  ===========================================

.. _estimator-arithmetic:

6.3 Estimator arithmetic
========================

This section is the bit-exact definition that the RTL and the reference model
(``model/estimator.py``) share. The inputs are the state word S, the ring word W,
the ACK's sequence ``ack_in`` and its arrival tick ``t_ack``
(``tick_now[23:0]`` of the handshake). ``msb(x)`` is the index of the highest
set bit of a nonzero ``x``, and ``x >> n`` is 0 when ``n`` reaches the width of
``x``.

**Stale ACK.** Let ``ahead = (ack_in - ack_seq) mod 2^16``. The ACK is stale when
``ahead`` is 0 or at least 2^15. A stale ACK writes S back unchanged and is
counted, and no other step applies. Otherwise ``ack_seq`` becomes ``ack_in``.

**Record match.** Let ``a = ack_seq[11:0]``,
``inflight = (next_seq - ack_seq) mod 2^12`` and ``acked = ahead mod 2^12``.
Record ``i`` is a candidate when its offset
``off_i = (seq_lo_i - a) mod 2^12`` is below both ``inflight`` and ``acked``.
The candidate with the largest offset is matched, and among equal offsets the
lowest record index wins. With no candidate there is no sample, and the filters,
``round`` and ``phase`` keep their values. Note that an ``ahead`` that is a
multiple of 4,096 gives ``acked = 0`` and never matches.

**Samples and min-RTT filter.** For the matched record the samples are the
following, with the record's 11-bit ``inflight`` field zero-extended.

.. code-block:: text

   rtt       = max(1, (t_ack[15:0] - send_tick) mod 2^16)
   delivered = max(1, (ack_in[11:0] - seq_lo + inflight_rec) mod 2^12)

``min_rtt`` becomes ``rtt`` and ``min_rtt_stamp`` becomes ``t_ack[23:16]`` when
``min_rtt`` is 0, or ``rtt <= min_rtt``, or
``(t_ack[23:16] - min_rtt_stamp) mod 2^8 >= mrtt_window``. An ``mrtt_window`` of
0 therefore takes every sample.

**Round end.** A ``round`` field of 3 is never written by the estimator and is
read as round ``r = 0``, otherwise ``r = round``. The round ends when the
matched record's ``round`` equals ``r``. Then ``round`` becomes
``(r + 1) mod 3``, ``phase`` becomes ``(phase + 1) mod 4``, and the bandwidth
sample of the new round is cleared before the merge below. The sample goes to
slot ``s``, which is the new round after a round end and ``r`` otherwise.
Without a round end the ``round`` field is written back as read, 3 included.

**Rate sample and shared exponent.** The rate is formed as follows.

.. code-block:: text

   k = msb(rtt)     idx = ((rtt << (15 - k)) >> 7) mod 2^8     R = RECIP[idx]
   P = delivered * R                                   (28 bits)
   q = msb(P)       M = P >> (q - 15)      E = q - k   (M in [2^15, 2^16), E in 0..27)

The table is ``RECIP[i] = min(65535, ceil(2^31 / ((256 + i) * 2^7)))``, so R lies
in 32,833 to 65,535 and ``q`` is at least 15. It is generated into
``rtl/grignan_recip_rom.sv`` by ``model/recip_table.py``. The sample then meets
the three slots, after the clear of a round end, by the first row of the
following table that applies.

=========================  ========================  =============  ==================
Condition                  Slots                     ``bw_exp``     Merged value ``m``
=========================  ========================  =============  ==================
all three slots are 0      unchanged                 ``E``          ``M``
``E > bw_exp``             ``bw_i >> (E - bw_exp)``  ``E``          ``M``
otherwise                  unchanged                 unchanged      ``M >> (bw_exp - E)``
=========================  ========================  =============  ==================

Finally ``bw[s] = max(bw[s], m)``. The exponent shrinks only through the first
row. Note that ``m`` can be 0 when ``bw_exp - E`` is 16 or more, and that a
``bw_exp`` above 27 in the state word follows the same rules.

**Max filter and pacing gap.** ``Mb = max(bw0, bw1, bw2)`` after the merge, or
as read without a sample, with exponent ``bw_exp``. The gap uses
``g = gain_inv[phase]`` with the phase after the round end.

.. code-block:: text

   Mb == 0:           gap = init_gap
   otherwise:         kb = msb(Mb)    Rb = RECIP[((Mb << (15 - kb)) >> 7) mod 2^8]
                      u  = floor(Rb * g * 2^(tick_shift + 13 - kb - bw_exp))   (1/16 cycle)
                      e  = msb(u) - 15 when u >= 2^16, else 0
     e > 15:          gap = {15, 65535}
     otherwise:       gap = {e, (u >> e)[15:0]}
     e == 0, u < 16:  gap = {0, 16}

The exponent of ``u`` can be negative, and ``u`` is then truncated toward zero.
A gain of 0 gives ``u = 0`` and so the one-cycle minimum ``{0, 16}``.

**Window.** ``min_rtt`` here is the value after the filter. The product is
exact (40 bits) before the shift.

.. code-block:: text

   Mb == 0 or min_rtt == 0:  cwnd = init_cwnd   (as configured, 0 included)
   otherwise:                cwnd = clamp(floor(cwnd_gain * min_rtt * Mb / 2^(37 - bw_exp)), 1, 2047)

The scaling follows from the formats of section 3. A rate of
``Mb * 2^(bw_exp - 31)`` segments per tick gives a gap of
``Rb * 2^(15 - kb - bw_exp)`` ticks, which the inverse gain in 1/64 and the tick
length turn into sixteenths of a cycle.

**ACKs of one connection in flight.** Requests of one connection (same bank and
word) must be at least two cycles apart, and an assertion checks this. The bank
presents, for a request in cycle t, a state word that includes every response of
that connection presented in cycle t - 2 or earlier. The state fields form the
three groups of the following table, each final after a fixed stage. A request
takes each group from the youngest older request of the same connection still in
the pipeline, in the first stage in which that request has the group final and
never later than the stage that consumes it. The result equals the reference
model applied to the ACKs one after another.

=========  ==================================================  ===========  ===========
Group      Fields                                              Final after  Consumed in
=========  ==================================================  ===========  ===========
filter     ``ack_seq``, ``min_rtt``, ``min_rtt_stamp``,        stage 1      stages 0, 1
           ``round``, ``phase``
bandwidth  ``bw0`` to ``bw2``, ``bw_exp``                      stage 5      stage 4
pacing     ``gap``, ``cwnd``                                   stage 7      stage 7
=========  ==================================================  ===========  ===========

Forwarding at a spacing of two cycles works because every group is final at most
one stage after it is consumed. A new state field must keep to that rule.

6.4 Pipeline
============

The estimator has 8 stages, numbered from 0 at its input. The following table
gives the work of each stage.

=====  =========================================================================
Stage  Work
=====  =========================================================================
0      key compare with stages 1 to 8, filter-group forwarding, stale test,
       record match by raw compares with a wrap bit, RTT and delivered count of
       all four records and their leading ones in parallel, selection
1      min-RTT filter, round end, RTT normalization and reciprocal lookup,
       delivered normalization
2      rate product and ``cwnd_gain * min_rtt``, both in carry-save form
3      final adds, rate mantissa and exponent selected, window factor
       normalized
4      round-end clear, shared exponent, max-filter candidates
5      max filter, slot merge, gain selection and normalization
6      bandwidth reciprocal lookup, gap and window products in carry-save form
7      final adds, gap encoding, window shift and clamp
=====  =========================================================================

The configuration is sampled where it is used: ``mrtt_window`` in stage 1,
``cwnd_gain`` in stage 2, ``gain_inv0`` to ``gain_inv3`` in stage 5,
``tick_shift`` in stage 6, and ``init_gap`` and ``init_cwnd`` in stage 7. An
ACK in flight during a configuration write can therefore use old values for
some registers and new values for others, each taken whole. The registers of
each stage are clocked through one clock gate enabled by the valid bit entering
it, and the valid bits are not gated.

------------------------------------------------------------------------------
7 Calendar
------------------------------------------------------------------------------

7.1 Occupancy and search
========================

The calendar keeps ``occ[1023:0]`` in flip-flops, one bit per slot, and the slot
words in the four calendar SRAMs. A slot is one cycle long, and slot ``s`` is due
at every time ``t`` with ``t[9:0] = s``. ``base_time`` (24 bits) is the time of
the last slot closed to insertions, either handed to read-ahead or skipped as
empty, and ``base_slot`` is ``base_time[9:0]``.

In one cycle the search finds the first occupied slot after ``base_slot`` up to
the slot of ``now[9:0]``. While the lag ``now[23:0] - base_time`` is 1,024 or
more, the range is the 1,023 slots after ``base_slot`` instead, so that a long
stall on ``m_desc`` never makes overdue slots look like future ones. This clamp
is set one cycle late, and only when the lag will stay at 1,023 or more, so the
search never reaches past ``now``. A found slot becomes the new base and joins a
read-ahead queue of two slots. With nothing found, the base moves to ``now``, or
by 1,023 slots under the clamp. The base stands still while the read-ahead queue
is full. The search cannot be pipelined, because each search starts where the
last one ended.

7.2 Read-ahead and pop
======================

The read-ahead of the oldest queued slot is issued when its word will have room
in the pop buffer, which holds four slot words. When the data returns in the
next cycle, the slot's occupancy bit is cleared and its entries join the pop
buffer, which is kept packed toward its oldest word. The release unit takes one
connection per cycle from the pop buffer, and that cycle is the slot pop.

7.3 Insertion and deferral
==========================

Each bank hands its insertion requests ``{conn, due}`` to one request register
in the calendar. In the next cycle the target time is formed from ``due``,
raised to no earlier than ``now + 2`` and lowered to no later than
``base_time + 960``. A bank's request lowered in this way targets the horizon
slot less a step ``k`` of 0 to 3, ``base_time + 960 - k``, but none before
``now + 2``. While the base moves, the banks are taken in a turn that starts at
bank ``now[1:0] + 2``, and ``k`` is the number of requests held before the bank in
that turn whose last placement lowered them. A lone lowered request therefore
takes the horizon slot, and the lowered requests of one cycle take the slots
just below it, each on its own engine, so that they do not compete for one
engine while the slot words stay full for the release unit (section 8). The turn moves every cycle,
so no bank is placed lowest in every cycle. While the base stands still, ``k``
is the bank number, so that the four banks meet four engines while the horizon
slot stays. When the base lags so far
that ``base_time + 960`` is before ``now + 2``, the request is exposed. A bank's
exposed request targets the horizon slot less the bank number,
``base_time + 960 - b``, so that the four banks meet four engines. A deferred insertion keeps its
own slot instead, raised to ``base_time + 1`` when it is not after the base. An exposed request
goes in while the base has stood still for two cycles. When its slot lies at
least 800 slots after the base, it can also go in while two of the 24 groups of
32 slots that follow the base's group hold an occupied slot, because those slots
stop the searches of the next two cycles short of the target. The target slot is
the low ten bits of the target time.

Each calendar SRAM has one insertion engine, chosen by the low two bits of the
target slot. An engine takes deferred insertions first and then the banks'
requests in round-robin order. Every insertion in flight can defer once, so a
bank's request is taken only while the held deferrals, the insertion writes of
the cycle and the bank requests already taken in the cycle number fewer than
the four spare registers. An engine starts only in a cycle in which its port has
no write waiting and no read-ahead.
The engine reads the slot word and sets the occupancy bit in cycle t, and writes
the word back with the connection appended at t+1. A slot being written
therefore counts as occupied for the search in its write cycle. Because the
target was at least ``now + 2`` when it was formed, or the search was held back
for an exposed request, no search before the write cycle can pass it.

A target can still carry the number of a slot that the search took 64 or more
slots before the base and whose word is queued for read-ahead or returning. An
engine compares its target with the oldest queued slot and the returning slot
when it starts. On a match it sets no occupancy bit, writes nothing and defers
the insertion as from a full slot. It does not wait, because the queued
read-ahead can depend on a release to the same bank, and that bank offers a
release only with room in its insertion queue. The newer queued slot is the
base itself and never matches. No insertion ever writes a slot that the search
has taken, and nothing is retried.

Each slot SRAM port serves, in order of priority, the read-ahead, the write of
an insertion, a held write and the read of an insertion. An insertion write that
meets a read-ahead on its port is held in a register and written in the next
free cycle of the port. If the search takes that slot first, the held word is
never written. It moves to the slot's entry in the read-ahead queue, which frees
the engine, and the slot's read-ahead returns that word in place of the SRAM's.
The engine does not wait for the read-ahead, because the read-ahead can depend on
a release, and the banks offer releases only while insertions go in.

A full slot (count 6) defers the insertion to the next slot through one of four
spare registers, at least three cycles after the previous attempt. At 960 slots
from ``base_slot``, the last slot of the horizon, a full slot defers backward,
and so does a full slot that a lowered or exposed bank request meets. Every
later deferral of that insertion keeps going backward. The slot after
``base_slot`` wraps it round to the horizon slot, and from there it steps down
one slot at a time. While the base stands still, every deferral thus reaches a
slot that the insertion has not tried since its wrap. The other 1,023
connections fill at most 170 slots of six, and at most two more slots are closed
because their words are queued for read-ahead or returning, so the insertion
finds room within 173 deferrals of its wrap while the base stands still. The
spares drain, and the banks wait for them only while four insertions are
deferred or in flight, so a deferral delays its own connection but not the
releases of the other banks. ``DEFER_COUNT`` adds up the deferrals of the four
engines.

Under a backlog the exposed requests fill the slots below the horizon, and a
walk across them one slot a deferral would take three cycles a slot. Each engine
therefore keeps a backlog frontier. An exposed bank request that writes the
sixth entry of its slot, or finds the slot full, starts its engine's frontier
four slots below its target, which is the engine's next slot. The frontier slot
filled or found full in the same way moves the frontier four slots further down.
A backward deferral onto that engine before its wrap jumps to the frontier when
it lies lower. The frontiers are hints that need not be exact, because a
deferral only jumps backward and steps through every slot after its wrap. They
clear when the lag falls to 958 cycles or less, or when the base comes within
four slots of them.

An exposed bank request never starts at a frontier. The horizon moves with the
base, so it holds room whenever the base moves, while a frontier runs down
toward the base under a lasting backlog. A bank's request is therefore placed in
the horizon slot less its bank number ``b``, and only a deferral places it
lower. The base reaches that slot at the insertion time plus ``960 - b`` plus
the rise in the lag in between. A connection due ``g`` cycles after its
insertion is therefore popped early only when the lag falls by more than
``960 - b - g`` cycles before its pop. A lowered request placed ``k`` slots
below the horizon slot (``k`` at most 3) is likewise popped early only when the
lag falls by more than ``960 - k - g`` cycles before its pop.

7.4 Horizon and parking
=======================

The horizon is 960 slots from ``base_slot``. It leaves 63 slots of the 1,023
that the search can reach for deferrals. Because the base never passes ``now``,
a connection due more than 960 cycles after ``now`` lies beyond the horizon, and
the bank parks it in its outer timer (section 5.7). A due time within 960 cycles
of ``now`` but past the horizon of a lagging base is lowered to the horizon, and
its early pop inserts it again. An early pop sends nothing and takes the
release cycle of its pop.

------------------------------------------------------------------------------
8 Release unit and descriptor merge
------------------------------------------------------------------------------

In every cycle the release unit takes the oldest connection in the pop buffer
whose bank shows ``release_ready`` and hands it to that bank in the same cycle.
Release reads therefore never wait. When every connection in the pop buffer
belongs to a bank that does not show ``release_ready``, no connection is handed
in that cycle (section 1.2). The unit pops only while the descriptor queue holds
at most one descriptor. Up to five more can then still come from the banks, and
the queue holds six behind its output register.

The bank engines produce descriptors at a fixed offset from the pop, and at most
one descriptor arrives per cycle. The merge places it in the output register,
which drives ``m_desc``, or behind it in the queue. The descriptor format is
given in the document Grignan-PTS interface, section 3.

------------------------------------------------------------------------------
9 Latency budgets
------------------------------------------------------------------------------

9.1 ACK
=======

From the ``s_ack`` handshake (cycle 0) to the state write of that ACK the bound
is 13 cycles. The read must be issued no later than cycle 4, because the
estimator takes eight cycles from R+1. The ACK ingress raises ``s_ack_tready``
only when no bank holds more than one unread ACK, counting the one in the input
register and the one accepted in the cycle before. Two ACKs to one bank back to
back are then accepted and a third waits. The budget is given in the following
table.

===========  ==================================================================
Cycle        Work
===========  ==================================================================
0            handshake, arrival tick taken, record into the input register
1            record dispatched to its bank's ACK queue
R = 2 to 4   read on the bank's next ACK read cycle, at most two cycles of wait
R+1          read data, estimator stage 0
R+2 to R+8   estimator stages 1 to 7
R+9          state write into the write buffer, no later than cycle 13
R+10         scheduling decision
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
2        read data, elapsed time, eligibility, record slot state
3        due test, decision, ring write into the write buffer, insertion
         request
4        descriptor in the bank's descriptor register
5        descriptor in the output register, ``m_desc_tvalid`` high
6        bound, which leaves room for one descriptor ahead in the queue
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
enable on ``scan_en``. Every gated flop is therefore clocked in shift. A gate
that drives its registers directly, with no clock-tree buffer below it, is
resized to ``ICGx2_ASAP7_75t_L`` in the clock-tree stage, so that its
registers' clock pins meet the 60 ps clock slew at TT.

10.3 Memory BIST
================

The BIST runs March C- on all 12 SRAMs in parallel at the core clock. It is
started through the TAP, runs only while ``test_mode`` is 1, and waits for the
end of the sweep. The elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0) and up(r0). The five elements that read are numbered 0 to 4 in that
order, and each reads 256 words, so a run takes 2,560 cycles of SRAM operations
and 3 more cycles to drain the last compares.

Each read is compared with the expected background of all zeros or all ones,
which gives one fail bit per read. The fail bits of each SRAM are divided by the
primitive polynomial ``x^16 + x^12 + x^3 + x + 1`` (feedback 0x100B) in a 16-bit
signature register, as in the reference document "Development of design
technique devices of the compact testing with localization of errors and
research of their characteristics", section "The device of compact analysis".
The register is cleared at the start of each read element and stops at the end
of the first element with a fail, whose number it captures. A sticky fail flag
is set by any fail bit, because detection must not rest on the signature.

A single failing read at position ``j`` (0 to 255 in its element) leaves the
signature ``x^(255 - j) mod p``. Because the polynomial is primitive with period
65,535, the 256 possible signatures are distinct. The locator steps an LFSR from
1 until it matches the signature after ``k`` steps, at most 256, and reports
``j = 255 - k``. It starts at the end of a run and after every SRAM select, and
needs up to about 260 core cycles. Position ``j`` is the failing address in
elements 0, 1 and 4, and ``255 - j`` in the descending elements 2 and 3. A stuck
cell fails once in every element that reads it with the opposite value, so the
first failing element locates its address. With more than one failing read in
that element the located position has no meaning, while the fail flag remains
exact.

After a BIST run the SRAMs hold test patterns, and a core reset must follow
before traffic.

10.4 Test access port
=====================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It runs on the
core clock with synchronized ``jtag_tck``, ``jtag_tms``, ``jtag_tdi`` and
``jtag_trst_n``, and ``jtag_tck`` must be at most 1/8 of the core clock. It is
reset by ``jtag_trst_n`` and also by a core reset. ``jtag_tdo`` drives 0 outside
the Shift-DR and Shift-IR states. The instructions and data registers are
specified in the document Grignan-PTS interface, section 6.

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
same way and keeps the 6:5 aspect and the notch proportions. The first full
synthesis came out far above the cell estimate (section 6.1), so the first
outline and the region, bump and power figures that rest on it in this section
and in section 13 are taken again from the synthesized area.

The outline of the present RTL is given in the following table. It comes
from the synthesized area of run r22 (24,209 um2 of cells and 19,599 um2 of
macros) at 54.3% utilization of the notched core. The notch is 40% of the
die's width and 45% of its height, rounded outward to the site and row grid.

=========================  ===========================
Item                       Value
=========================  ===========================
Die                        348.894 x 291.600 um
Die area                   101,737 um2
Notch, die coordinates     from (209.304, 160.380) um
Notch                      139.590 x 131.220 um (40.01% x 45.00%)
Notched outline area       83,421 um2
Core                       (2.160, 2.160) to (346.734, 289.440) um
Notched core area          80,672 um2
Starting utilization       54.3%
=========================  ===========================

The die is the bounding rectangle. The notch is kept free by removing its rows,
a hard placement blockage and routing blockages on M1 to M9.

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
north arm           banks 0 and 1 (state and ring SRAM pairs) and the slot SRAMs
                    against the north edge, estimators 0 and 1 below them
south-east          banks 2 and 3 against the south edge under the notch,
                    estimators 2 and 3 to their west and north
notch inner corner  calendar search, crossbar, release unit and descriptor merge;
                    the four slot SRAMs stand north of it at the east end of the
                    north arm
west edge           ACK ingress
south-west          request ingress, AXI4-Lite slave, registers, TAP and BIST
                    controller
==================  ===========================================================

11.3 Macros
===========

Macros are placed in R0 or MY, so that their pins stay on a vertical edge. The
pins of a bank's state and ring SRAMs face each other across a pin channel that
holds the bank engine's SRAM registers, and the two columns of slot SRAMs face
each other in the same way. Pairs abut at their pinless edges. Every macro has
a 2 um halo for the taps.

The north arm of the full-size outline is 205.25 um wide and 128.25 um tall
(run r04 outline). It holds, west to east, bank 0, bank 1 and the four slot
SRAMs stacked two high, all against the north edge. The eight macros take
2 x (16.72 + 33.25) + 2 x 16.72 = 133.38 um, and the 71.87 um left, less one
site of rounding at each abutment, is shared by the three pin channels, which
are 23.814 um wide. Under the notch, banks 2 and 3 stand against the south
edge from the east edge inward with the same channels, and the 73 um above
them stay free for logic.

A fakeram7_256x256 has 525 pins and a fakeram_256x128 about 400, all on one
edge, so about 920 signals leave a bank's pin channel. In runs r03 and r04 the
slot SRAMs stood in a row under the notch line and the pin channels were
16.2 um wide. The region under the notch then reached the rest of the core
only through a 31 um corridor between the two macro rows, and global routing
overflowed along that corridor and in the pin channels (run r06 record). The
arrangement above frees the region under the notch and widens the channels.
The outline is unchanged by it.

11.4 Pins
=========

Pins are placed by edge, as the following table shows. Pins on vertical edges
use M4, and pins on the south edge use M5. The ``m_desc_*`` pins stand on the
notch's inner vertical edge, inside the bounding rectangle, and are placed one
by one on M4 tracks.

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
0.78 um per pin, well above the routing pitch of M4.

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

Synthesis buffers every net of more than ten loads as a chain, ten loads a
buffer. Right after global placement each chain deeper than a tree of ten would
need plus one level is replaced by a placed tree of at most ten loads a buffer,
built by position. The loads that were most critical on the chain (up to four,
with negative slack and a required time within 80 ps of the earliest) stay on
the driver.

The clock trees are built in the order of the following list.

- The tree of ``clk`` and that of ``lite_clk`` are built from LVT buffers
  (BUFx24 at the root, BUFx4 to BUFx12 below), with clusters of at most 12
  sinks within 30 um, routed on M4 to M7 and estimated on M5.
- A clock gate with eight sinks or fewer (each outer-timer entry) drives them
  without a buffer of its own.
- The 12 SRAM clock pins stay off the tree while it is built. Each then gets
  a BUFx4 beside its pin, fed from the net ahead of the nearest register leaf
  that drives no clock gate, so that the SRAM is clocked like an ungated
  register.
- Clock buffers within 20 um of the notch's inner corner are moved out of that
  circle, where bump coverage is thinnest.
- The builder delays the ungated register tree of ``clk`` to the latest gated
  branch, which then loses its buffers. The delay buffers ahead of the register
  tree's root are removed while its registers' mean late arrival at SS stays
  more than half a buffer after that of all registers, since nearly every
  port register is on that tree and must arrive within 5% of the period of
  the mean (one buffer removed in run r17, 633.3 ps against 620.4 ps).
- ``lite_clk`` is synchronous to ``clk`` and its tree is far shallower, so
  a chain of buffers is inserted ahead of its root so that its mean arrival
  at SS meets that of ``clk``. The chain is sized from a first measurement
  and corrected once (23 buffers, 638.9 ps against 639.5 ps in run r03).
- The SDC is read again with propagated clocks, so that the port budgets count
  from the registers' mean arrival.

------------------------------------------------------------------------------
13 Power
------------------------------------------------------------------------------

13.1 Bumps
==========

Bumps sit on a 50 um grid on M9, with VDD and VSS alternating, over the whole
outline except the notch, whose bumps feed the framer. The grid sites start
25 um from the die origin, and a site is VDD when the sum of its column and row
indices is even. A bump belongs to the block when its pad lies on the outline
clear of the notch. The first outline has 5 by 4 grid sites, of
which 4 lie over the notch. It gets 16 bumps, 8 VDD and 8 VSS. Each rail then
has one bump per 6,230 um2.

Each bump feeds the M9 straps under its pad. The pad footprint is an
assumption, a 20 um square, stated in the integration notes. The IR report
gives the drop for that footprint and for a single feed point per bump.

13.2 Grid
=========

The grid has rails on M1 and M2, straps on M5 to M7 that also reach the macros'
M4 supply pins, and a mesh on M8 and M9 that meets every bump. Under every bump
column M9 carries three VSS and three VDD straps of 1.8 um at a 3.0 um step,
16.8 um across, inside the pad, and M8 does the same under every bump row. A
VSS and VDD pair of the same straps runs halfway between bump lines. The
layers' largest width is 2 um, so the mesh gets its width from parallel
straps. The slot SRAMs are spread over two bump cells. Added straps and vias at the inner corner,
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
15.1 mV on each of VDD and VSS. No other level shares the drop, so this is the
whole of the block's share.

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
