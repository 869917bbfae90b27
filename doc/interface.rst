.. ---------------------------------------------------------------------------
.. interface.rst  Ports, records, registers and ordering of Grignan-PTS
.. ---------------------------------------------------------------------------

=====================
Grignan-PTS interface
=====================

Grignan-PTS takes ACK records and ready-byte posts on two AXI4-Stream inputs and
sends segment descriptors to the transmit framer on one AXI4-Stream output. An
AXI4-Lite slave sets the gains and reads the counters, and an IEEE 1149.1 test
access port runs the memory BIST. The design itself is specified in the document
Grignan-PTS specification.

------------------------------------------------------------------------------
1 Ports
------------------------------------------------------------------------------

The top module is ``grignan #(parameter int ESTIMATORS = 2)``. Its ports are
listed in the following tables. The outside delay applies to inputs and outputs
alike in the ``func`` and ``bist`` modes. In the ``shift`` mode every port has
3,000 ps, 30% of the 10 ns period.

The stream ports are the following.

==========================  =====  =====  =========  ====================  =======
Port                        Bits   Dir    Clock      Edge                  Delay
==========================  =====  =====  =========  ====================  =======
``s_ack_tdata``             128    in     ``clk``    west                  555 ps
``s_ack_tvalid``            1      in     ``clk``    west                  555 ps
``s_ack_tready``            1      out    ``clk``    west                  555 ps
``s_req_tdata``             128    in     ``clk``    south                 500 ps
``s_req_tvalid``            1      in     ``clk``    south                 500 ps
``s_req_tready``            1      out    ``clk``    south                 500 ps
``m_desc_tdata``            128    out    ``clk``    notch inner vertical  390 ps
``m_desc_tvalid``           1      out    ``clk``    notch inner vertical  390 ps
``m_desc_tready``           1      in     ``clk``    notch inner vertical  390 ps
==========================  =====  =====  =========  ====================  =======

The AXI4-Lite ports are the following. All of them are on the south edge,
clocked by ``lite_clk``, with 1,000 ps outside delay.

==========================  =====  =====
Port                        Bits   Dir
==========================  =====  =====
``s_axil_awaddr``           12     in
``s_axil_awvalid``          1      in
``s_axil_awready``          1      out
``s_axil_wdata``            32     in
``s_axil_wstrb``            4      in
``s_axil_wvalid``           1      in
``s_axil_wready``           1      out
``s_axil_bresp``            2      out
``s_axil_bvalid``           1      out
``s_axil_bready``           1      in
``s_axil_araddr``           12     in
``s_axil_arvalid``          1      in
``s_axil_arready``          1      out
``s_axil_rdata``            32     out
``s_axil_rresp``            2      out
``s_axil_rvalid``           1      out
``s_axil_rready``           1      in
==========================  =====  =====

The clock, reset and test ports are the following. All are on the south edge.
The JTAG inputs and the resets are sampled through synchronizers in their
domain and are timed against ``clk`` or ``lite_clk`` at half the period.

==========================  =====  =====  ============  =========================
Port                        Bits   Dir    Clock         Delay
==========================  =====  =====  ============  =========================
``clk``                     1      in                   core clock, 1.111 ns
``lite_clk``                1      in                   2.222 ns, rising with
                                                        every other ``clk`` edge
``rst_n``                   1      in     ``clk``       556 ps
``lite_rst_n``              1      in     ``lite_clk``  1,111 ps
``test_mode``               1      in     ``clk``       556 ps, static in a mode
``scan_en``                 1      in     ``clk``       3,000 ps in ``shift``
``scan_in``                 16     in     ``clk``       3,000 ps in ``shift``
``scan_out``                16     out    ``clk``       3,000 ps in ``shift``
``jtag_tck``                1      in     ``clk``       556 ps
``jtag_tms``                1      in     ``clk``       556 ps
``jtag_tdi``                1      in     ``clk``       556 ps
``jtag_tdo``                1      out    ``clk``       556 ps
``jtag_trst_n``             1      in     ``clk``       556 ps
==========================  =====  =====  ============  =========================

Every input must be driven as strongly as ``BUFx4_ASAP7_75t_R``, and every
output drives up to 5 fF. Every clocked output comes from a register, and no
output depends combinationally on an input. ``scan_out`` is low until scan
insertion connects the chains.

------------------------------------------------------------------------------
2 Stream transfers
------------------------------------------------------------------------------

A transfer takes place at a rising edge of ``clk`` at which ``tvalid`` and
``tready`` are both high. The streams carry no ``tlast``, ``tkeep`` or
``tuser``. Reserved bits of the input records are ignored. ``m_desc_tvalid``,
once high, stays high with the same data until the transfer, except when a core
reset takes hold.

``s_ack_tready`` and ``s_req_tready`` can be low in any cycle. ``s_ack_tready``
falls early enough that every accepted ACK reaches its state write within 13
cycles of its transfer. With ACKs spread over the four banks (connection numbers
differing in bits [1:0]) the block accepts one ACK per cycle, and a stream of
ACKs to one bank is accepted at about one every two cycles.

For every connection, descriptors carry consecutive segment sequences and
contiguous byte offsets. The release decision of a send, the cycle whose ``now``
is kept as the connection's last send time, is never earlier than the previous
send's decision plus the gap in force. The gap in force is the one in the later
descriptor, rounded to the nearest whole cycle, half up, and saturated at
2^23 - 1 cycles. A connection idle for close to a multiple of 2^24 cycles can
be held for at most one gap beyond that. In a block with no backlog a
connection's decision comes 6 cycles after its slot time. A connection that
keeps ready bytes, an open window and the same gap therefore sends every
gap + 6 cycles, and no more often than every 11. Under load this delay has no
fixed bound. A descriptor leaves no later than 6 cycles after its slot pop while
``m_desc_tready`` is high. While ``m_desc_tready`` is low, descriptors wait and
no descriptor is lost.

------------------------------------------------------------------------------
3 Records
------------------------------------------------------------------------------

3.1 ACK record
==============

An ACK record on ``s_ack_tdata`` has the fields in the following table. Its
arrival tick is ``tick_now`` of the transfer cycle.

===========  ==========================================================
Bits         Field
===========  ==========================================================
[9:0]        connection
[25:10]      acknowledged sequence, the next segment expected
[127:26]     reserved
===========  ==========================================================

An ACK whose sequence is not after the connection's ``ack_seq`` is stale. It
changes nothing and is counted in ``STALE_ACK_COUNT``. The receive path must
never acknowledge a segment that has not been sent, and the outcome of such an
ACK is not specified.

3.2 Request record
==================

A post on ``s_req_tdata`` has the fields in the following table. Its bytes are
added to the connection's posted count modulo 2^24. Posted bytes not yet sent
must stay below 2^23.

===========  ==========================================================
Bits         Field
===========  ==========================================================
[9:0]        connection
[33:10]      bytes posted
[127:34]     reserved
===========  ==========================================================

3.3 Descriptor
==============

A descriptor on ``m_desc_tdata`` has the fields in the following table. Values
"as read" are the raw values that the release read from the connection's words,
so a ``cwnd`` of 0 is sent as 0 and a ``round`` of 3 as 3.

===========  ==========================================================
Bits         Field
===========  ==========================================================
[9:0]        connection
[25:10]      segment sequence, ``next_seq`` before the send
[49:26]      byte offset, ``bytes_sent`` before the send
[63:50]      length in bytes, 1 to ``MSS`` (an ``MSS`` of 0 counts as 1)
[80:64]      send tick, ``tick_now[16:0]`` at the release decision
[91:81]      segments in flight before this one, ``next_seq - ack_seq``
             as read
[111:92]     pacing gap in force, the state word's ``gap`` as read
[122:112]    window in force, the state word's ``cwnd`` as read
[123]        1 when a send record was written for this segment
[125:124]    record slot, the ``rec_slot`` that was used or found live
[127:126]    the state word's ``round`` as read
===========  ==========================================================

------------------------------------------------------------------------------
4 Resets at the ports
------------------------------------------------------------------------------

Each reset is active low, can be asserted at any time, and takes hold through a
two-flop synchronizer. No port accepts a transfer while the logic behind it is
in reset. The following table gives what each reset does at the ports.

=================  ===================  ==========================================
Reset              Minimum length       Seen at the ports
=================  ===================  ==========================================
``rst_n``          4 ``clk`` cycles     ``s_ack_tready``, ``s_req_tready`` and
                                        ``m_desc_tvalid`` fall within three
                                        cycles and stay low through the
                                        256-cycle SRAM sweep. A descriptor
                                        offered when the reset takes hold is
                                        withdrawn. ``awready``, ``wready`` and
                                        ``arready`` fall up to 3 cycles after
                                        the core reset takes hold and stay low
                                        until the sweep ends. The TAP returns
                                        to Test-Logic-Reset.
``lite_rst_n``     4 ``lite_clk``       every ``s_axil`` ready and valid output
                   cycles               is low from the second ``lite_clk``
                                        edge after ``lite_rst_n`` falls until
                                        the synchronized reset ends
``jtag_trst_n``    4 ``clk`` cycles     the TAP goes to Test-Logic-Reset with
                                        IDCODE selected, and a BIST run is
                                        aborted
=================  ===================  ==========================================

After ``rst_n`` is released, ``s_ack_tready`` and ``s_req_tready`` are first
high in the cycle in which ``now`` is 257. That cycle starts at the 258th rising
edge of ``clk`` after the edge at which ``rst_n`` is first sampled high.
In test mode, where the port replaces the synchronized reset, that cycle starts
at the 256th edge.
``STATUS`` bit 0 shows core ready one cycle earlier, from ``now`` = 256. Everything that the core held before
the reset is lost, including ACKs and posts accepted in the cycles before it
took hold. The configuration returns to its reset values and every counter to
zero.

A reset of the AXI4-Lite domain alone drops any transfer in progress, and no
response is given for it. A write already carried to the core takes effect
whole, and a write not yet carried is dropped whole. The core keeps running with
its configuration.

In test mode the synchronized resets are replaced by the reset ports. The
``s_axil`` ready and valid outputs are still masked by the synchronized
``lite_rst_n``, so in test mode too they change only at a ``lite_clk`` edge.

------------------------------------------------------------------------------
5 Registers
------------------------------------------------------------------------------

The AXI4-Lite slave has 32-bit data and a 12-bit byte address on ``lite_clk``.
The registers are listed in the following table. Addresses are word addresses,
and address bits [1:0] are ignored.

=============  ====================  ======  ============  =====================================
Address        Name                  Access  Reset         Bits
=============  ====================  ======  ============  =====================================
0x000          ``ID``                RO      0x47505453
0x004          ``STATUS``            RO                    [0] core ready, [1] BIST busy
0x008          ``TICK_SHIFT``        RW      4             [3:0]
0x00C          ``MSS``               RW      1024          [13:0]
0x010          ``INIT_GAP``          RW      0x40040       [19:0], gap format ``{G_e, G_m}``
0x014          ``INIT_CWND``         RW      10            [10:0]
0x018          ``MRTT_WINDOW``       RW      16            [7:0]
0x020          ``GAIN_INV0``         RW      51            [7:0]
0x024          ``GAIN_INV1``         RW      85            [7:0]
0x028          ``GAIN_INV2``         RW      64            [7:0]
0x02C          ``GAIN_INV3``         RW      64            [7:0]
0x030          ``CWND_GAIN``         RW      128           [7:0]
0x100          ``ACK_COUNT``         RO      0             ACKs accepted
0x104          ``POST_COUNT``        RO      0             posts accepted
0x108          ``DESC_COUNT``        RO      0             ``m_desc`` transfers
0x10C          ``EARLY_POP_COUNT``   RO      0             pops that were not due
0x110          ``DEFER_COUNT``       RO      0             deferrals of insertions
0x114          ``PARK_COUNT``        RO      0             connections parked in the outer timer
0x118          ``STALE_ACK_COUNT``   RO      0             ACKs that acknowledged nothing new
=============  ====================  ======  ============  =====================================

Core ready in ``STATUS`` means that the core reset has ended and the sweep is
done. The counters are 32-bit and wrap, and each counts an event three core
cycles after it occurs. A stale ACK is counted at its state write, at most 13
cycles after its transfer. Bits outside a register's field read 0.
An ``MSS`` of 0 reads as 0 and counts as 1. Writes honour ``wstrb`` per byte.
Writes to read-only registers are ignored. Other addresses read 0 and ignore
writes. Every response is OKAY.

The configuration registers live in the core domain. A write is carried to the
core by a one-cycle transfer, and a read samples a core-domain read register.
``awready``, ``wready`` and ``arready`` are low while ``lite_rst_n`` is asserted
and while the core is in reset or sweeping. ``DEFER_COUNT`` adds up the
deferrals of the four insertion engines, so an insertion deferred twice counts
twice.

``TICK_SHIFT`` sets the tick to 2^TICK_SHIFT cycles. A change while records are
in flight mixes tick lengths in the RTT samples that follow. It is made only
after a core reset or while the connections are idle. The tick follows a new
value two core cycles after the register takes it.

------------------------------------------------------------------------------
6 Test access port
------------------------------------------------------------------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0001. It has no boundary-scan register. It runs on the core clock and is reset
by ``jtag_trst_n`` and also by a core reset. ``jtag_tck`` must be at most 1/8 of the
core clock, and each of its phases must last at least four ``clk`` cycles.
``jtag_tms`` and ``jtag_tdi`` change at falling edges of ``jtag_tck``.
``jtag_tdo`` is registered in ``clk`` and changes after each falling edge of
``jtag_tck``. It is stable before the next rising edge, and it is 0 outside
the Shift-DR and Shift-IR states. The instructions are
given in the following table. Every code not listed selects BYPASS.

======  ===============  ====  ===================================================
Code    Instruction      DR    Use
======  ===============  ====  ===================================================
0x1     IDCODE           32    0x16712001, a parameter. Selected at Test-Logic-Reset.
0x8     BIST_CTRL        2     written at Update-DR. Bit 0 starts a run, bit 1
                               aborts one.
0x9     BIST_STATUS      26    read at Capture-DR
0xA     BIST_RESULT      32    bits [3:0] select an SRAM at Update-DR. Capture-DR
                               loads the result of the selected SRAM.
0xF     BYPASS           1
======  ===============  ====  ===================================================

The BIST status register has the fields in the following table.

==========  ======================================================================
Bits        Field
==========  ======================================================================
[0]         done, set when a run completes and cleared at the next start, by
            an abort, by a TAP or core reset, and while ``test_mode`` is 0
[1]         busy
[13:2]      sticky fail flag per SRAM, bit 2 + i for SRAM i
[25:14]     zero
==========  ======================================================================

The SRAMs are numbered 0 to 3 for the state SRAMs of banks 0 to 3, 4 to 7 for
the ring SRAMs and 8 to 11 for the calendar SRAMs. The BIST result register
has the fields in the following table.

==========  ======================================================================
Bits        Field
==========  ======================================================================
[3:0]       SRAM select, 0 after a TAP or core reset. Selects 12 to 15 name no
            SRAM and read as an SRAM without failure.
[6:4]       first failing read element, 0 to 4, or 7 when none failed
[22:7]      signature of that element
[30:23]     located position ``j`` within the element
[31]        1 when the locator found ``j``
==========  ======================================================================

The read elements 0 to 4 are up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and
up(r0). The failing word address is ``j`` in elements 0, 1 and 4, and
``255 - j`` in elements 2 and 3. A run starts only while ``test_mode`` is 1,
waits for the end of the sweep, and takes 2,560 cycles of SRAM operations and a
3-cycle drain before done is set. The locator runs after each run and after each
SRAM select and needs up to about 260 core cycles. A capture before it has
finished shows bit 31 at 0. During a run the stream inputs must be
idle, and a core reset must follow a run before traffic, because the SRAMs then
hold test patterns.

------------------------------------------------------------------------------
7 Requests that meet
------------------------------------------------------------------------------

This section gives the outcome wherever requests can meet on one connection,
slot or register, or states that their order is free. Operations of different
connections never interact, except through slot capacity (sections 7.8 to 7.10)
and the shared input streams, and their relative order at the outputs is free.
Posts to a bank that reads an ACK in every ACK cycle wait without bound, and the
posts behind them on ``s_req`` wait with them. Among the connections popped
from the calendar and waiting for release, the order of their descriptors is
free.

7.1 ACK with ACK on one connection
==================================

ACKs of one connection take effect in the order in which they were accepted.
The final state word equals that of processing them one after the other, even
when both are in the estimator at once. An ACK that is stale after the earlier
one changes nothing and is counted as stale.

7.2 ACK with release on one connection
======================================

The release acts on the state word it read. Its descriptor carries the
``ack_seq``, ``gap`` and ``cwnd`` of that read, even when an ACK writes a newer
state word before the descriptor leaves. The ACK writes only the state word and
the release only the ring word, so neither undoes the other. An ACK matches only
records present at its own read, and a record written after that read stays
live for later ACKs.

While either is in flight, the connection cannot be left unscheduled. A release
that would unschedule reinserts the connection one gap later instead, and the
next release decides again with the new state word. An ACK that finds the
connection in the calendar does not insert it again.

7.3 Post with release on one connection
=======================================

The release sends from the ready bytes it read. A post whose ring write lands
in the cycle of the release's read is part of those ready bytes. A post that
lands after that read is never lost. Its bytes are added to the newest
``bytes_posted``, and the release, finding itself contended, reinserts the
connection rather than unscheduling it. The posted bytes go out at a later
release.

7.4 Post with ACK on one connection
===================================

The post writes only ``bytes_posted`` in the ring word and the ACK only the
state word, so both take effect whatever their order. Each decision uses the
newest values of both words. When both find the connection unscheduled, exactly
one insertion results.

7.5 Post with post on one connection
====================================

Every post's bytes are counted exactly once. Their order is free.

7.6 Release with release on one connection
==========================================

A connection is in the calendar or the outer timer at most once, and at most one
release of it is in flight. Two releases of one connection never meet.

7.7 A gap change while a connection is waiting
==============================================

A connection keeps its calendar slot or outer timer entry when an ACK changes
its gap. The new gap takes effect at its next release, whose due test uses the
gap then read.

7.8 Insertion into a slot being drained or read ahead
=====================================================

An insertion targets a slot that the calendar search cannot pass before the
insertion's write cycle, and its slot counts as occupied from that cycle. A slot
taken by the search stays closed to insertions until its word has returned from
the read-ahead. An insertion whose slot number is that of such a slot defers as
from a full slot (section 7.9). No insertion therefore writes a slot that the
calendar search has taken. An insertion write held back by a read-ahead, whose
slot the search then takes, reaches that slot's read-ahead directly, and its
engine goes on with other insertions meanwhile. No connection is lost or popped
twice.

7.9 Full slot
=============

An insertion into a slot that already holds six connections goes to the next
slot and is counted in ``DEFER_COUNT``. At 960 cycles from the calendar base,
the last slot of the horizon, a full slot defers backward by one slot instead,
as does an insertion lowered to the horizon or placed under a backlog. Later
deferrals of that insertion keep going backward, and the slot after the base
wraps it round to the horizon slot. Under a backlog a backward deferral can skip
the slots below the horizon that earlier insertions filled. A deferred insertion
therefore never stays on one full slot while the base stands still, and it
delays no release of another connection unless four insertions are deferred or
being written at once. Several insertions into one slot at once take its free
entries in an order that is free.

7.10 Horizon and parking
========================

A connection due more than 960 cycles after the current time is parked in the
outer timer and counted in ``PARK_COUNT``. It is woken no earlier than the start
of the 256-cycle epoch that holds its due time less 704 cycles, or of the epoch
30 epochs (7,680 cycles) ahead when it is due later than that. A connection
woken before its due time is inserted into the calendar at its due time, or
parked again and counted again when that is still more than 960 cycles ahead.
An ACK that must
schedule its connection while the bank's insertion queue is full also parks it,
for the current epoch. A pop before its due time sends nothing, is counted in
``EARLY_POP_COUNT``, and inserts the connection again at its due time. No
descriptor leaves before the due time.

A wake has no fixed latest time. Under ACK and release load on the bank, wakes
wait for free cycles, and many connections of one bank parked to one due time
can be woken past their due time and in a later epoch. A connection woken after
its due time is inserted at the current time, and its descriptor leaves late.

7.11 Two AXI4-Lite accesses to one register
===========================================

Writes take effect one at a time in the order of their transfers, and the last
one stands. Bytes not selected by ``wstrb`` keep their earlier value. A write
takes effect once both its address and data transfers have happened, in either
order. A read whose address transfer follows the response of a write to the same
register returns the written value. A read that overlaps a write returns the old
or the new value, and which is free. A counter read returns a value that the
counter held between the read's address transfer and its data transfer.

7.12 Configuration write while ACKs are in flight
=================================================

An ACK in the estimator when a configuration register changes uses the old or
the new value of that register. Which one is free, and each register is taken
whole.

7.13 AXI4-Lite write during a core reset
========================================

While the core is in reset or sweeping, no AXI4-Lite transfer is accepted, and
a write waits until the core is ready. It then takes effect on the reset values.
The readies can follow the start of a core reset up to 3 core cycles late. A
write with either of its transfers made before the core is ready gets an OKAY
response and is dropped whole. This includes a write with only its address or
only its data taken before the reset, one accepted in that window and one
carried during the reset. Read data offered after the core reset takes hold is
0, and data offered in or before that cycle stands.

7.14 BIST start while BIST runs
===============================

A start while a run is busy is ignored, and the run goes on. A start while
``test_mode`` is 0 is ignored. When start and abort are written together, the
abort wins. An abort clears busy and leaves done at 0.

7.15 TAP or core reset during BIST
==================================

``jtag_trst_n`` during a run aborts it, as does a core reset. Busy falls, done
stays 0, and the fail flags and result of the aborted run have no meaning until
the next start clears them. The SRAM contents are those of the aborted run until
the next core reset.
