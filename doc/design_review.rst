.. ---------------------------------------------------------------------------
.. design_review.rst  Review findings, fixes and covering tests
.. ---------------------------------------------------------------------------

=========================
Grignan-PTS design review
=========================

The plan was reviewed against the requirements before design work began. A
second set of cases was found later by reading the plan, and each was tested on
the design as built. Every finding below was shown with a concrete case. Rows R1
to R11 come from the first review, rows S1 to S6 from the second, and row C1
covers a later change to the plan. Rows C2 to C6 come from a review of the
changed sections of the plan against the requirements, after the port schedule
was changed to offer release reads on either parity, the insertion queue grew
to eight entries and parked connections are now woken by their bank. Their
severity is high when data is lost or corrupted, a bound is broken or a queue
deadlocks, medium when a rate or goal is missed, and low when the text is
unclear or incomplete. A fix marked open is not yet in the plan or has no bench
case yet, and the other fixes are in the document Grignan-PTS specification. A
row marked closed has its rule in the plan as the bank is built, and a named
bench phase drives its case. Bench runs are named by their ``+test`` argument,
and unit testbenches by their name under ``tb/unit``. The findings are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 38 10 34 18

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. Operations on one connection waited for each other. A second ACK of a connection wrote at about cycle 23 against 13, and a release behind an ACK gave its descriptor at cycle 14 against 6.
     - serious
     - One owning operation type per field, writes that take the other fields from the newest value, forwarding between ACKs of one connection in the estimator, releases that pass ACKs and posts, and unscheduling only when uncontended.
     - ``collide`` with the bound assertions and the lost-wakeup scoreboard, ``bank_tb``
   * - R2. A fixed port priority left no spare read cycle at rated load. A write-back in a release's read cycle put ``m_desc_tvalid`` at cycle 7, and two releases pushed an ACK write to cycle 14 or 16.
     - serious
     - ACK and release reads on opposite parities, forwarding write buffers that drain in free cycles, releases only to a bank whose next release cycle is free, and an ACK read wait of at most two cycles.
     - bound assertions in every run, ``unspread``
   * - R3. With one estimator start every four cycles, two ACKs to bank 0 accepted at cycles 0 and 1 wrote at cycle 16.
     - serious
     - An estimator accepts one ACK per cycle and a bank offers one every two cycles, with eight cycles from read data to write.
     - bound assertions, ``estimator_tb``, synthesis of each ``ESTIMATORS`` value
   * - R4. The window took two multiplies in series after the filters, which put the write at cycle 14 after one wait.
     - serious
     - Window gain times min-RTT is formed on its own multiplier beside the rate multiply.
     - ``estimator_tb`` bit-exact against the reference model, bound assertion
   * - R5. The state word needed 150 bits or more, and a narrower sequence made live records look free beyond 128 segments in flight.
     - serious
     - The state word holds only ACK-owned fields, posted bytes move to the ring header, the bandwidth samples share one exponent, rounds are tagged on records, and the largest window is 2,047.
     - ``wrap`` at the largest window with sequence wrap, model comparison
   * - R6. A window below one segment, a window gain below 1 or lost ACKs left a connection with ready bytes and nothing in flight, never to send again.
     - serious
     - The window is open whenever nothing is in flight and is never below one segment.
     - ``smallgain`` with dropped ACKs and the lost-wakeup scoreboard
   * - R7. With ``m_desc_tready`` low for over 1,024 slot times, overdue slots looked like future ones and parked connections churned at the horizon.
     - serious
     - The lag is kept in 11 bits and the search limit clamped at 1,023, the horizon is 960 slots from the calendar base, and a full horizon slot defers backward.
     - ``stall``
   * - R8. AXI4-Lite reads were accepted during a core reset or sweep, and a reset of the AXI4-Lite domain alone cleared the gain table under ACKs in flight.
     - minor, against a stated requirement
     - The AXI4-Lite readies stay low while the core is in reset or sweeping, and the gain table sits in the core domain with nonzero reset values.
     - ``reset_core``, ``reset_lite``, ``reset_all``
   * - R9. The release bound started later than the slot pop of the requirement.
     - serious as written
     - The slot pop is the cycle in which one connection is handed to the release unit, with the slot word read ahead, for every connection of a slot.
     - descriptor bound assertion in every run, ``calendar_tb``
   * - R10. The stated arrival-order rule was false, because releases pass waiting posts and ACKs.
     - minor
     - Field ownership and the unscheduling rule replace it, and the interface document states every case where requests meet.
     - ``collide``
   * - R11. With alternating bumps at 50 um each rail has at best one bump per 5,000 um2, which leaves about 10% IR margin with pad feeds and none with point feeds.
     - serious with point feeds
     - Feeds on the M9 straps under each pad, an M9 strap under every bump column, M8 and M9 straps of at least 1.6 um, slot SRAMs over two bump cells, and a power estimate at the first placement.
     - signoff ``ir`` at the virus workload, first placed power estimate
   * - S1. An insertion read a slot word, the search then took the slot for read-ahead, and the insertion's write-back was never popped, so the connection was lost.
     - serious
     - A slot is closed to insertions once the search takes it. Insertion targets are no earlier than two cycles ahead, a slot being written counts as occupied for the search, and a write held back by a read-ahead of its slot goes to that read-ahead, so nothing is retried. A held write whose slot the search takes waits in the slot's read-ahead queue entry, not in its engine. An insertion that starts on a slot whose word is queued for read-ahead or returning writes nothing and defers as from a full slot.
     - ``calendar_tb`` with its ``taken_slot`` and ``held_write`` tests, ``collide`` with the lost-wakeup scoreboard, the ``backlog`` phase of ``stall``
   * - S2. No due time was stored, so a parked connection popped early was sent before its gap had passed.
     - serious
     - A release-owned last send time in the ring header is used by every due test. A release with no free record slot sends without writing a record.
     - ``pacing``, ``stall``, ``bank_tb``
   * - S3. A slow connection was popped early at every pass of the horizon, which used up release bandwidth.
     - serious
     - An outer timer entry per connection with a coarse 6-bit epoch of 256 cycles, taken from the due time less 704 cycles, inserts the connection once within the horizon.
     - ``pacing`` with ``EARLY_POP_COUNT`` and ``PARK_COUNT``, ``stall``, ``bank_tb``
   * - S4. Post reads in every free cycle kept the write buffers from draining until a write was dropped.
     - serious
     - Posts read only in free cycles in which both write buffers of the bank are empty.
     - ``bank_tb``, ``unspread``, no-dropped-write assertion in ``workload``
   * - S5. A stuck cell fails in two read elements, and a signature over the whole run located a wrong cycle.
     - minor, diagnosis only
     - A signature per read element, cleared at each element start, the first failing element captured, and a sticky fail flag.
     - ``bist`` with injected stuck cells, ``infra_tb``
   * - S6. Four ACKs to one bank accepted back to back, with a registered ready that falls only after the fourth, left the fourth ACK reading four cycles late and writing 14 cycles after acceptance.
     - serious
     - The ready for a cycle rises only if no bank has more than one unread ACK at its start, counting the ACK accepted in the cycle before and the one in the input register, so an accepted ACK is read within four cycles. The bank asserts the 13-cycle bound on every ACK.
     - ``bank_tb`` burst phase, ``unspread``, the bound assertion in every run
   * - C1. Banks that shared an estimator through an arbiter could wait one more cycle, so an ACK read at cycle 4 wrote at cycle 14.
     - serious for fewer than four estimators
     - Bank ``b`` uses estimator ``b mod ESTIMATORS``, and sharing banks have opposite ACK read parities (``b[1]``), so every value keeps the ACK bound with no arbiter.
     - the bench at the chosen value 2 (``+test=unspread`` drives ACK bursts to one bank), synthesis at 2 (run r02) and 4 (run r01), elaboration at 3 and 4 of the current RTL
   * - C2. Release offers reserve no insertion entry, and a wake leaves one entry for the next offer although two can be open, because offers are formed two cycles ahead. Bank 0 has 2 of its 8 entries free, and the calendar takes none of its requests from cycle t-1 to t+4 because a deferral is held. At t-1 the offer for release C (read at t+1) sees 2 free. At t, C is handed, the cycle is free, and a wake reads and claims an entry, which leaves 1. The offer for release D formed at t counts only the claims of the current cycle's reads, so it also sees 1 free. Whether C claims at its hand-off or at its read, neither check counts it. C and D then claim the last entry between them, and D's insertion request has no place. D's connection keeps ``sched`` set while it is in neither the calendar nor the outer timer, so it never sends again. An ACK of an unscheduled connection that reads at t with 1 entry free does the same to C.
     - high
     - Closed, with the weakness below left in the design. Section 5.7 now gives the rule of the bank as built. Every claim check counts as taken the entries held, the claims, a release offer shown as ``release_ready`` in the current cycle and an ACK that decides without a claim (``taken_base``). A release is counted from the cycle in which its offer is shown and claims at its hand-off. A wake needs taken + 1 below 8 (``taken_base + 1 < INSERT_ROOM`` in ``wake_room``), an ACK claims only with taken below 8 (``ack_claim``), and the offer formed in a cycle counts the wake, post or ACK read of that cycle. Every claim, used or not, returns at its decision. The wake at t and the offer for D both count C's offer, so neither sequence can be read into the plan. The proposed claim at the offer's formation was not taken, because the count from the cycle in which the offer is shown, with the reads of the forming cycle counted by the offer, closes both sequences. Section 5.7 also states the weakness that remains. The queue has no overflow guard, and a push into a full queue would overwrite its oldest entry, which only the bank's assertion that entries held and claims never exceed 8 catches in simulation. In the ``offer`` phase C was handed at cycle 72,909, a free cycle and the first in which the scanner showed W as due, with 6 entries in use, no request taken from t-1 to t+4 and D handed at t+1. The wake did not read in that cycle (``taken_base`` 7, ``wake_room`` low). W was woken at t+13, and C and D sent again at t+71 and t+72. In the ``offer_ack`` phase the ACK of an unscheduled connection read beside C at cycles 73,498 and 74,086 with 7 entries in use, found ``taken_base`` at 8 and made no claim. It inserted at its decision at t+10 when the calendar took requests again from t+5, and it parked when the calendar held until t+12. Both connections sent again. A copy of the bank with ``release_ready`` left out of ``taken_base`` was run on the same bench. There the sequence arose at cycle 72,937, D's request found the queue full at t+4 and overwrote the oldest entry, and that connection (word 227) never sent again. In the ACK case the copy lost a connection only when the calendar held until t+12, because the ACK inserts seven cycles after C. The ``queue`` phase had earlier reached the set-up 88 times without the sequence arising.
     - ``bank_tb`` phases ``offer`` and ``offer_ack``, which build both sequences at the bank's ports, print whether each arose and assert the room check that prevents it. C, D and the ACK's connection must stay queued, in the calendar or parked from their decisions on and must send again within a bound derived from the gap, the queue depth and the release bound. ``bank_tb`` phase ``queue``: 20,000 cycles in which the calendar takes one request and then holds 4 to 12 cycles, with releases, wakes and ACKs of unscheduled connections side by side. It asserts that no insertion request finds the queue full and that a connection with ``sched`` set is never missing from the calendar, the outer timer and the queue for more than six cycles. ``collide`` with the lost-wakeup scoreboard.
   * - C3. Section 5.1 does not say in which cycle the ACK condition on ``release_ready`` is taken. If it is taken when the offer is formed (cycle P-1), an ACK accepted in that cycle is missed. Bank 0 has ACK cycles at P+1 and P+3. ACK A is accepted at P-1, while the queue is empty and nothing is dispatched, so the offer for a read at P+1 stands. ACK B to bank 0 is accepted at P, because only A is unread at the start of P. The release handed at P reads at P+1, A reads at P+3 and B at P+5. B's state write at P+14 comes 14 cycles after its handshake, against a bound of 13.
     - low as written, because the condition taken in the cycle in which ``release_ready`` is shown keeps the bound. High if it is built at the offer's formation.
     - Closed. Section 5.1 now states that for a read on an ACK cycle ``release_ready`` is shown only when the bank's ACK queue is empty and the ACK ingress input register holds no ACK for the bank, both taken in the cycle in which ``release_ready`` is shown and not when the offer is formed. It also states that an ACK accepted in that cycle reads three cycles after its accept. This is the bank as built, which gates the registered offer with the ACK parity or with an empty queue and no ACK dispatched in the current cycle. A is then in the input register at P, and the offer is withdrawn. In the ``pair`` phase, with ACK A accepted at P-1 (cycle 33,388), ACK B at P and the read at P+1 on an ACK cycle, the bank as built held ``release_ready`` low at P, and the longest ACK took 12 cycles. No ACK of the phase took more than 13 cycles.
     - ``bank_tb`` phase ``pair``: ACK pairs and single ACKs accepted from P-3 to P+1 around a release that may be handed only at P, with the read at P+1 on an ACK cycle and on a free one. The 13-cycle bound is asserted in the bank and checked per trial. ``unspread`` with ACK bursts to one bank.
   * - C4. Section 1.2 requires at least 1,000 releases per 1,000 cycles, which leaves no cycle without a hand-off, but the release unit chooses only among three slot words. By the ring count of section 5.1 a bank takes at most four releases back to back. The offer formed at cycle 3 for a read at 5 counts R1 in stage 2, R2 in stage 1, R3 reading and R4 shown, which makes four against three, and the next offer is for a read at 8. Slots s to s+6 hold one connection each, all of bank 0, and no ACKs arrive. Releases read at cycles 1 to 4. From cycle 4 the pop buffer holds only slots s+4 to s+6, so the block makes no release read in cycles 5 to 7. Each such run of one bank costs three releases, and the figure has no margin for any.
     - medium
     - Open. No rule of the plan bounds runs of one bank among the connections that the release unit can choose from. The workload of run r04 gave 976 releases and 973 ACKs per 1,000 cycles against 1,000. Section 1.2 now states that the rules do not yet assure the release figure, and section 5.1 gives the limit of four release reads back to back that causes the missed cycles. The directed case of ``unspread`` placed connections 0 to 24 of bank 0 in slots 1,560 to 1,566, one each, and saw the release reads 1111000111. That is 7 reads in 10 cycles (700 per 1,000 cycles), four back to back and then three cycles without one, as section 5.1 states. The row stays open for the release figure.
     - ``workload`` (``FIGURE release_per_kcycle``). The last phase of ``unspread`` places seven connections of bank 0 in consecutive single-connection slots after a core reset, with no ACKs while they are released. Each sends one segment first, and the ACK of that segment is timed and given its own gain through the reference model, so that the new gap puts the next send in its slot. The phase asserts at most four release reads back to back and at least three cycles without one after four, and prints the reads per 1,000 cycles. It takes the reads from the descriptor handshakes, which follow them at a fixed offset while ``m_desc_tready`` is high and every release sends.
   * - C5. Interface section 7.10 states that a parked connection is woken within the epoch that holds its due time less 256 cycles. A bank wakes at most one connection per free cycle, and only in cycles that its releases leave. Bank 0 connections have different gaps, so 256 of them can share a due time D, with D - 256 at the start of an epoch. ACKs to bank 0 arrive one every two cycles and take every ACK cycle, so wakes run at most one every two cycles from D - 256, and about 128 are done at D. From D the woken connections are popped, and their releases take the free cycles ahead of the remaining wakes. The other wakes cannot all fit before the epoch ends at D + 256, so some connections are woken in the next epoch and inserted at ``now``.
     - low
     - Closed. The epoch is now given as the earliest wake, and a wake can come later under load, in which case the descriptor also leaves later but never before the due time. Section 5.7 of the plan and interface section 7.10 now state this as the bank is built. An entry is due for 32 epochs of 256 cycles from the start of its epoch, and the scanner holds on a due entry until the bank wakes it in a free cycle with buffer and queue room. A wake is never before the start of its epoch, which is 704 to 959 cycles before the due time, and has no fixed bound on the late side. A bank that reads an ACK in every ACK cycle leaves no free cycle with state buffer room, so its wakes stop for as long as that lasts. Section 5.7 also states that an entry which the held scanner reaches 32 epochs or more after the start of its epoch is taken as not due and waits until its epoch comes round again, 64 epochs after the first. Both weaknesses remain in the design. In ``pacing`` 128 connections of bank 0 were parked by their ACKs with due times 3,840 to 3,850. Stale ACKs to bank 0 were accepted one every two cycles from 3,520 to 3,968, 224 in all. No parked connection was sent during the stream, 60 were sent from its end to 4,096, and 68 after that. The last was sent at 4,279, and the latest send came 435 cycles after its due time. None was sent early, and no pop was early. Wakes are not seen at the ports, so a connection sent after the epoch may have been woken shortly before it ended.
     - The last phase of ``pacing`` parks the 128 connections 0 to 508 of bank 0 after a core reset. The ACK of each first segment is timed through the reference model so that the due time falls near D, with D - 256 at the start of an epoch. The gap follows the round trip only in steps of about 1/256 of itself, so the due times spread over a few cycles. Stale ACKs to idle connections of bank 0 follow at one every two cycles from 64 cycles before that epoch to D + 128. The phase asserts that no parked connection is sent before its due time and that every one is sent within the 16 epochs in which its entry is due. It prints how many were sent during the stream and after the epoch, and the latest send against the due time.
   * - C6. Section 5.2 forwards a write to every later read and updates an operation's copy with writes that enter after its read, but it does not cover a write that enters in the read's own cycle. A post of connection c reads at P-1 and writes the ring word at P+1, which is the read cycle of the release of c handed at P. If neither rule covers this pair and contention is judged at the decision, the release decides at P+3 on ready bytes that leave out the post. It finds none, is not contended and clears ``sched``, while the post saw ``sched`` set at P+1. With nothing in flight the posted bytes are never sent. Release reads on ACK cycles add a second such pair, a release's ring write in the read cycle of an ACK of the same connection, which was worked and does no harm.
     - low as written, high under the literal reading
     - Closed. Section 5.2 now states that a read in cycle R takes the newest buffer entry for its word, a write that enters in R itself included, and that a ring write entering in R+1 is merged into the copy of a release or post. Section 5.6 states that a write entering in the read cycle is not contention, and interface section 7.3 that a post whose ring write lands in the release's read cycle is part of the ready bytes it sends. This is the bank as built, whose write buffer matches a push of the read cycle in its lookup. The post's write at P+1 is therefore read by the release, which decides at P+3 with the posted bytes. In the ``post`` phase a post of c read at P-1 in two trials (hand-offs at cycles 40,322 and 41,857, of both parities), with c in the calendar, no ready bytes and nothing in flight. In both the release of c sent the posted bytes within five cycles of its hand-off, so the bank as built forwards the write of the read's own cycle.
     - ``bank_tb`` phase ``post``: 24 trials with the post accepted 12 to 0 cycles before the hand-off at P, and a check that all posted bytes are sent. ``collide`` with the lost-wakeup scoreboard.
