.. ---------------------------------------------------------------------------
.. design_review.rst  Review findings, fixes and covering tests
.. ---------------------------------------------------------------------------

=========================
Grignan-PTS design review
=========================

The plan was reviewed against the requirements before design work began. A
second set of cases was found later by reading the plan, and each was tested on
the design as built. Every finding below was shown with a concrete case, and its
fix is in the document Grignan-PTS specification. Rows R1 to R11 come from the first review, rows S1 to
S6 from the second, and row C1 covers a later change to the plan. Bench runs are
named by their ``+test`` argument, and unit testbenches by their name under
``tb/unit``. The findings are listed in the following
table.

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
     - A slot is closed to insertions once the search takes it. Insertion targets are no earlier than two cycles ahead, a slot being written counts as occupied for the search, and a write held back by a read-ahead of its slot goes to that read-ahead, so nothing is retried.
     - ``calendar_tb``, ``collide`` with the lost-wakeup scoreboard
   * - S2. No due time was stored, so a parked connection popped early was sent before its gap had passed.
     - serious
     - A release-owned last send time in the ring header is used by every due test. A release with no free record slot sends without writing a record.
     - ``pacing``, ``stall``, ``bank_tb``
   * - S3. A slow connection was popped early at every pass of the horizon, which used up release bandwidth.
     - serious
     - An outer timer entry per connection with a coarse 5-bit epoch, taken from the due time less 256 cycles, inserts the connection once within the horizon.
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
