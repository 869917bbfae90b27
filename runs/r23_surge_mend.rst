.. ---------------------------------------------------------------------------
.. r23_surge_mend.rst  Calendar surge mend laid out from an empty folder
.. ---------------------------------------------------------------------------

r23: the calendar surge mend, laid out
======================================

Run r23 lays out the change set of r20 and r22 with one more calendar mend,
from an empty build folder, as one new layout run for the whole change set.

Releases under a surge
----------------------

Under a backlog every exposed bank request targeted the horizon slot less its
bank, ``base_time + 960 - b``. Once those slots were full, each insertion
deferred backward one full slot at a time, three cycles a slot, and the
engines took no bank request while any deferral was held. The banks' insertion
queues then filled, no bank offered a release, the pop buffer did not drain
and the base stood still until the walk ended. The walks grew with the full
region below the horizon, so the block sent a few hundred descriptors per
1,000 cycles while hundreds of connections of every bank were due. With the
lag between 590 and 958 cycles a second form of the same coupling showed:
every bank request lowered to ``base_time + 960`` met the one engine of that
slot.

The calendar now takes a bank request while the held deferrals, the writes
in flight and the bank requests already taken in the cycle leave a spare for
it, and asserts that spares and writes never exceed four. Each engine keeps a
backlog frontier: an exposed request that fills its slot or finds it full
starts it four slots lower, on the same engine, and the frontier slot filled
or found full moves it four slots further down. Exposed bank requests start
at their engine's frontier, and a backward deferral jumps to it. Lowered bank
requests take the horizon slot less their lane, no earlier than ``now + 2``,
and defer backward as exposed ones do. A backward deferral at the slot after
the base wraps to the horizon slot and from there steps one slot at a time
with no further jump, so every slot is still tried (specification, section
7.3; commits ``69652fc`` and ``f24c7d0``).

Tests
-----

The surge is the last phase of ``stall``, with a random stream of its own:
1,000 connections over all four banks, MSS 128, every GAIN_INV register at
118, CWND_GAIN 255, ACKs 200 cycles after each descriptor and
``m_desc_tready`` always high. 800 connections are posted at once and 200 join
one every 200 cycles. It counts the releases in windows of 1,000 cycles and
judges every window in which at least 64 connections of every bank are due
throughout and no more than four connections park, since a parked connection
waits for a wake whose time the specification does not bound. A judged window
fails below 800 releases. Lines of the same windows before and after the mend:

.. code-block:: text

   f531a9a  surge: now 13586, due 127 124 126 132, least 127 124 126 132, 435 descriptors, 493 deferrals, 2 parks
   f531a9a  surge: now 18586, due 155 150 151 152, least 146 143 139 143, 373 descriptors, 534 deferrals, 1 parks
   f531a9a  surge: 25 windows judged, 6 below 800 descriptors, fewest 373
   f24c7d0  surge: now 13586, due 128 130 125 129, least 121 123 122 124, 920 descriptors, 0 deferrals, 0 parks
   f24c7d0  surge: now 18586, due 124 125 128 128, least 115 116 121 117, 914 descriptors, 0 deferrals, 0 parks
   f24c7d0  surge: 19 windows judged, 0 below 800 descriptors, fewest 903

.. table:: Calendar and bench figures before and after the mend

   ====================================================== ============ ============
   Figure                                                 ``f531a9a``  ``f24c7d0``
   ====================================================== ============ ============
   surge, fewest releases in a judged window              373          903
   surge, most releases in a judged window                989          937
   ``deferral_loop``, pops (three trials)                 46,360       88,945
   ``deferral_loop``, deferrals                           109,906      10,829
   ``deferral_loop``, longest stretch without a           281, 315, 14 36, 89, 14
   descriptor (cycles)
   workload, ACKs and releases per 1,000 cycles (seed 1)  975, 972     967, 966
   workload, releases per 1,000 cycles (seeds 1 to 8)     963 to 974   951 to 971
   ====================================================== ============ ============

The mend costs some of the throughput in the windows without a walk and in
the workload: exposed and lowered requests of the four banks now go to four
slots in place of one, so each slot word that the read-ahead brings holds
fewer connections, and the surge's judged windows reach 903 to 937 where the
old RTL reached up to 989 between its walks. That cause was reasoned from the
placement rule and was not measured. Two trial variants were run on the
bench only and not kept: lowered requests spread over two slots instead of
four fell to 547 and 692 releases per 1,000 cycles in the workload with two
of four seeds, and lowered requests at the one horizon slot fell to 534 with
three of four. The kept RTL gave 951 to 971 over twelve seeds.

The bench also gained two checks, each seen to fail on a copy of the RTL
with one change from sign-off's list of surviving mutants:

- The same-due phase of ``pacing`` fails on any early pop, since its woken
  connections are inserted at their own due slots and defer forward. A
  second pass of the phase parks 256 connections of all four banks, so their
  wakes come in parallel and their deferrals need several spares at once.
  With bit 3 of the second spare's target inverted in the start of one
  engine, the insertion-write assertion fires for engine 0, an early pop is
  counted for engine 1, and for engine 3 connection 149 is never sent
  (``same due: conn 149 due at 4864 not sent by 12800``). Engine 2's copy
  fails in ``stall`` on the insertion-write assertion.
- No ACK or post transfer may be taken from the third edge of a core reset
  on (interface, section 4), and the first access is held from the third
  reset cycle. A copy of the request ingress whose ready and event registers
  ignore the reset fails in ``reset_all``, ``reset_core``, ``pacing`` and
  ``stall`` (``transfer taken 3 cycles into a core reset (ACK 0, post 1)``).

``calendar_tb base_turn`` now expects the wrapped deferral in the horizon slot
of the standing base, and the horizon check of the default calendar test lets
the two insertions past a full horizon slot go below it with at most one
deferral each. Every unit test passes in ``make unit``.

Layout
------

Run r23 built ``f24c7d0`` from an empty build folder on 8 threads (``make``
stage by stage with ``NUM_CORES=8``). The bench and document commits after it
touch no stage's inputs. A first start from ``69652fc`` was stopped in its
repair stage when the surge test showed that RTL short. Synthesis gives
43,513 um2 (r22: 43,473) and 163,950 cells without buffers and ties by
sign-off's size check, printed as 1.6395e+05 (r22: 163,910), so the mend
costs about 40 cells. The outline is r22's.

.. table:: Stage times of r23

   ============== ===========
   Stage          Minutes
   ============== ===========
   synthesis      10
   floorplan to   0.5
   scan swap
   placement      12.5
   clock trees    10
   repair         50
   global route   65, stopped
   ============== ===========

Timed in each mode after the repair stage (placement parasitics, OpenSTA in
a session of its own):

.. code-block:: text

   repair, func   worst slack max -532.55  tns max -2973100.00  worst slack min -23.45
   repair, func   g_estimator[1].g_used.u_estimator.s1_rtt[15]$_SDFF_PP0_/D  -532.55
   repair, func   u_calendar.u_search.wrapped_end[6]$_SDFF_PP0_/D  -527.17
   repair, bist   worst slack max -1111.86
   first route    Total wire overflow:   31032
   first route    [INFO RSZ-0046] Found 629 endpoints with hold violations.

.. table:: r23 against r22 (SS, setup on clk in func; hold over both corners)

   ===============================  =========  =========
   Figure                           r22        r23
   ===============================  =========  =========
   WNS after repair (ps)            -444.1     -532.6
   TNS after repair (ns)            -2,119     -2,973
   Hold after repair (ps)           -8.3       -23.5
   First route overflow             18,930     31,032
   Instances after repair           210,922    211,727
   Cell area after repair (um2)     29,876     30,007
   ===============================  =========  =========

The worst paths after repair are the estimator's first stage behind bank 3's
state SRAM and the slot search, as on r22; none runs through the new calendar
logic. At the clock-tree stage the worst endpoints were bank 3's ring-buffer
entries and the address pins of slot SRAM 1, reached from bank 2's ACK queue
count through the release-ready term into the read-ahead, a path that r22
has too. The first global route overflowed by 64% more than r22's. After it, the
stage's repair found 629 hold endpoints (worst -52.8 ps) and then ran 39
minutes without a line of output; the stage was stopped 65 minutes in, with
no second route and no database written. The
flow's rule starts a detailed route only with no overflow and timing nearly
met, and r23 meets neither, so no detailed route was made. The cause of the
rise in overflow was not traced: the placement differs from r22's throughout,
and the new calendar registers (the frontiers, the lane distances and the
spare room count) sit in the congested hub.

.. figure:: r23_repair.png

   Run r23 after the repair stage, layer M1 only, drawn from a DEF of
   ``repair.odb``: 348.9 x 291.6 um with the notch at the north-east corner.
   The rails fill the core; the hatched rectangles are the SRAM macros.

Sign-off
--------

Sign-off's function checks were run on the bench commits in turn (``signoff
run --only lock,design,bench,coverage,mutants`` from a checkout beside the
locked files). At ``35e2cad`` the design check failed on 13 bench runs
against its limit of 12, so the surge became a phase of ``stall``.

.. code-block:: text

   a31830b  PASS  lock         2 of 2 items passed
   a31830b  PASS  design       14 of 14 items passed
   a31830b  PASS  bench        16 of 16 items passed
   a31830b  PASS  coverage     12 of 12 items passed
   a31830b  FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   figures: bench_ack_per_kcycle=967 bench_release_per_kcycle=966
            bench_parked_offered_per_kcycle=857.9 bench_parked_release_per_kcycle=852.2
            bench_parked_mean_lateness=12.7

Coverage is 99.91% of lines and 99.68% of branches (2,215 of 2,217 and 929 of
932). The mutants check fails: 25 of the 30 mutants of its first draw are
caught, against at least 85%. Its draw follows the RTL, so the mend brought
new mutants into it, and two of the five survivors lie in the new
arbitration logic: survivor 2 inverts bit 3 of the second spare's target in
one engine's start, and survivor 28 takes a bank request's deferral direction
from the neighbouring bank's lane flag. The bench checks above were written
for survivor 2 and catch a copy of it for each of the four engines when the
RTL's assertions run, engines 0 and 2 only through the insertion-write
assertion. Built without assertions, the copy for engine 0 passes ``pacing``
and ``stall``, and engine 2's ``stall`` run ended without a verdict. The
check's own run still counts survivor 2 as surviving, which would follow if
its runs do not stop at the RTL's assertions; that was not confirmed.
A copy of survivor 28 changed no figure of any bench run, because the bench
never has a lowered and a normal request of neighbouring banks meet a full
slot at once. The other survivors (the wrapped slot search, a reset of the
request ingress that no port shows, and an estimator compare) were among the
survivors before the mend. The second draw (control) passes with 15 of 20.
CI runs this check, so CI fails on this RTL.

Sign-off's early run on r23's placement (``signoff run --early`` at
``a31830b``) passes its placement, exceptions, constrained and sdc checks (2
of 2, 3 of 3, 26 of 26 and 30 of 30 items).

``make power-runs`` on r23's synthesized netlist with the bench of
``35e2cad`` passes: the workload reads 40.61 mW, the parked-load phase of
``pacing`` 40.35 mW and ``stall`` with its surge 37.40 mW, a margin of 0.6%.
The size check reads 163,950 cells against 150,000 (open, as before).

Not checked
-----------

- No detailed route, GDS, views or layout sign-off were made on r23, and no
  second global route: the global-route stage was stopped. The routed layout
  and the layout checks of the change set are still those of r22, whose RTL
  is before the surge mend.
- The rise in overflow against r22 was not traced to a cause.
- The throughput cost of the mend in the workload and the surge is put down
  to sparser slot words by reasoning, not by a measurement of word fill.
- The bound of 173 deferrals after a wrap is derived only while the base
  stands still; no bound is derived for a moving base.
- The mutants check fails as above; survivors 2 and 28 need a bench case
  that kills them.
- Gate simulation, the equivalence proofs and the crossings check were not
  run on the new RTL, since r23 has no final netlist.
