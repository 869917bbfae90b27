.. ---------------------------------------------------------------------------
.. r24_grt_without_hold_repair.rst  Global-route stage of r23 without hold repair
.. ---------------------------------------------------------------------------

r24: the surge mend through global and detailed route
=====================================================

Run r24 takes r23's repair database (RTL of ``f24c7d0``) through the
global-route stage of ``45a03f8``, in which the hold repair at global-route
parasitics is left out. Every earlier stage was reused from r23's build
folder, whose content hashes the flow found unchanged.

Cause and fix
-------------

r23's global-route stage ran its hold repair 39 minutes without a line of
output and was stopped. The same repair started again on the same database
for this run, and a stack sample of the OpenROAD process a few minutes into
it showed where the time goes:

.. code-block:: text

   #1  grt::FastRouteCore::getOverflow2Dmaze(int*, int*)
   #2  grt::FastRouteCore::run()
   #4  grt::GlobalRouter::updateDirtyRoutes(bool)
   #5  est::EstimateParasitics::updateParasitics()
   #6  rsz::RepairHold::makeHoldDelay(...)

Each hold buffer makes its nets dirty, and the parasitics update reroutes
them with FastRoute, whose maze stage walks the whole grid of a route that
overflows by 31,032. That run was stopped too, and ``flow/grt.tcl`` now
leaves the hold repair out. Hold is repaired in the repair stage, at
placement parasitics, as before. The stage then took 33 minutes, from
05:43 to 06:16, on 8 threads.

Figures
-------

Timed in each mode at the second global route (OpenSTA in a session of its
own, the route made again with the stage's settings and global-route
parasitics):

.. code-block:: text

   second route   Total wire overflow:   29979
   second route, func   worst slack max -930.26   tns max -4202414.50   worst slack min -58.38
   second route, func   u_desc_merge.m_desc_tdata[126]$_SDFFE_PP0P_/D  -930.26
   second route, func   g_bank[0].u_bank.u_ring_buffer.g_entry[2].data_q[39]$_DFF_P_/D  -832.26
   second route, bist   worst slack max -1198.44
   second route, func   1,266 pins over the slew limit, worst 1,863.70 ps at _203586_/B

.. table:: r24 against r22 at the second global route (SS, setup on clk in func)

   ===============================  =========  =========
   Figure                           r22        r24
   ===============================  =========  =========
   WNS (ps)                         -596       -930
   TNS (ns)                         -2,224     -4,202
   Hold (ps)                        -44.2      -58.4
   Overflow                         17,140     29,979
   ===============================  =========  =========

r24's hold is worse than r22's, which had the stage's hold repair. The worst
setup endpoint is now the descriptor merge's output register at the notch's
inner corner, then bank 0's ring-buffer entries, where r23 after repair had
the estimator's first stage and the slot search.

Congestion
----------

``make congestion-map`` (``flow/write_guides.tcl`` and
``scripts/congestion_map.py``, added with this run) routes the final
database again, writes its guides and draws the demand of each layer against
its tracks in bins of 5.4 um. Macros, straps and the notch are not taken off
the tracks, so the figure is relative.

.. code-block:: text

   M3: mean 0.456, bins above 0.9 446, above 1 223
   M4: mean 0.473, bins above 0.9 553, above 1 383
   M5: mean 0.243, bins above 0.9 13, above 1 1
   M6: mean 0.339, bins above 0.9 174, above 1 80
   M7: mean 0.117, bins above 0.9 0, above 1 0
     M4 bin x  205.2 y  129.6 um: 1.64
     M4 bin x  205.2 y  151.2 um: 1.62
     M4 bin x  178.2 y  172.8 um: 1.59
     M4 bin x  199.8 y   91.8 um: 1.57

.. figure:: r24_congestion.png

   Demand against tracks on M2 to M7, from the left: black for none, red up
   to the tracks, white above them.

The demand above the tracks is on the horizontal M4 and M6 and the vertical
M3, in one region from the notch's inner corner (x 208, y 159 um) westward
under the slot SRAMs and south into the mouth of the east arm, between bank
2's state SRAM and the notch. The vertical M5 and M7 stay below a quarter of
their tracks on average. The same guides written from r22's database give
the second map, red where r24's demand is higher. The rise lies mostly in
the east arm, on M3, M4 and M6, and CUGR reports the same bottleneck cell,
(3, 366, 279), for both runs. The guides of r24 are 3 to 5% longer than
r22's on M4 to M7. That points to the placement of the east arm's logic
rather than a new hot spot, but it was not traced to particular nets.

.. figure:: r24_vs_r22.png

   Change in demand against r22, per layer: red where r24 is higher, blue
   where it is lower.

.. figure:: r24_grt.png

   Run r24 at the second global route, layer M1 only, drawn from a DEF of
   ``grt.odb``: 348.9 x 291.6 um with the notch at the north-east corner.

Detailed route
--------------

The flow's rule starts a detailed route only with no overflow and timing
nearly met, which r24 does not meet. Routing has stayed open after the attempts
of r06, r07, r09, r14 and r18, and setup after those of r04, r05, r07, r13,
r14 and r19b, and
the statement of work then carries the hand-off and the release on from the
best routed database. r22's route is of the RTL before the surge mend, so r24
was routed to give the change set a routed layout and sign-off figures of its
own. It is not a closure attempt, and nothing in the route stage was changed.

The route stage ran its one pass on 12 threads in 95 minutes (r22: 87), with
a peak of 47.6 GB by the router's count. Fill and the final database
took half a minute, and the GDS 50 seconds.

.. code-block:: text

   Completing 10% with 10652 violations.
   Completing 50% with 74118 violations.
   Completing 100% with 95386 violations.
   [INFO DRT-0199]   Number of violations = 121177.
   [INFO DRT-0267] cpu time = 16:24:43, elapsed time = 01:35:09, memory = 42058.73 (MB), peak = 47633.02 (MB)
   Total wire length = 2435155 um.
   Total number of vias = 2790157.
   [INFO ANT-0002] Found 0 net violations.

.. table:: Violations after the pass by kind, r22 against r24 (router's count)

   ============================ ========== ==========
   Kind                         r22        r24
   ============================ ========== ==========
   All                          107,028    121,177
   Shorts, all layers and cuts  16,670     21,095
   End-of-line keep-out, M2     18,915     18,957
   Metal spacing, M3            10,630     10,873
   Wire length (um)             2,355,665  2,435,155
   Vias                         2,759,819  2,790,157
   ============================ ========== ==========

Most of the rise is in shorts on M3, M4 and M6, the layers that the
congestion map shows over their tracks. The router's report lists at most
10,000 violations of each kind, so its map shows 54,037 of the 121,177. Its
densest 5 um bins lie at the west edge (x 5 to 40 um, y 125 to 195 um, 361 in
the densest), by the ACK pins and the mouth of the channel between the first
two north SRAMs, as on r14, r18 and r22, and not in the region that the
global route overflows most.

.. figure:: r24_drc_map.png

   The router's violations in 5 um bins (``scripts/drc_map.py``), white for
   none and dark red for the densest bin.

.. figure:: r24_route.png

   The routed design, layers M4 to M7 only, drawn from ``final.def``
   (``scripts/layout_picture.py``).

Sign-off
--------

Sign-off was run on r24's final database, GDS and synthesized netlist from a
checkout of ``696d79f`` beside the locked files, in lanes of ``signoff run
--only`` side by side, each with its own output folder, from 08:23 on. Each
lane's verdict is SIGNOFF PARTIAL or FAIL, as for any ``--only`` run. At 09:55
the lanes of macros, IR drop, parasitics and corners, of clocks, of routing
and of DRC, sdc, constrained and exceptions had not finished, so those checks
have no result here. The goals and record checks ran in a lane of their own,
where no other check gave them a figure, so they report nothing.

.. table:: Sign-off's checks on r24

   ============= ========= ===========================================================
   Check         Result    Figures
   ============= ========= ===========================================================
   lock          PASS      2 of 2
   size          OPEN      163,950 cells without buffers and ties against 150,000
   design,       PASS      at ``0e32551`` (function lanes, before the layout)
   bench,
   coverage,
   mutants
   gatesim       PASS      24 of 24: every bench run on the synthesized and the final
                           netlist, from three random starts and from all ones
   equiv         PASS      6 of 6
   rtl           PASS      6 of 6
   structure     PASS      7 of 7
   crossings     PASS      7 of 7
   placement     PASS      4 of 4
   grid          PASS      7 of 7
   power         PASS      101.3 mW on the workload at TT, 100% of pins annotated
   lvs           OPEN      2,167 shorts, VDD to VSS among them, from the routing
                           violations (r22: 2,369)
   slack         OPEN      setup -933 ps at SS in func (16,777 of 57,765 endpoints,
                           -5,214 ns), -722 ps at TT, -588 ps at FF; hold -48.8 ps
                           at FF (431 endpoints, bank 3's ``stage2_ring`` into its
                           ring buffer); bist -1,371 ps at SS from ``rst_n``
   electrical    OPEN      3,699 pins over the 320 ps slew limit at SS, worst
                           1,761 ps; 5 over the capacitance limit
   ir, one feed  FAIL      2.51% on VSS against 2.4% with one feed point a bump
   point a bump            (r22: 2.51%)
   macros, ir,   not done  lane still running at 09:55
   parasitics,
   corners,
   clocks,
   routing, drc,
   sdc,
   constrained,
   exceptions
   ============= ========= ===========================================================

Against r22's sign-off, setup at SS is 253 ps worse with 6,194 more failing
endpoints, hold 0.5 ps better, the slew misses rose from 2,578 to 3,699 and
the LVS shorts fell from 2,369 to 2,167. The worst setup path at SS runs from
the MSS register into bank 0's ring buffer; at TT and FF it runs from
``m_desc_tready`` into the descriptor merge's output register.

Not done
--------

No hand-off views were written for r24, and no whole sign-off run was made.
No change to the placement or the floorplan was tried against the
congestion. Own checks (``make vt-share``, ``make scan-shift``) were not run
on r24's final netlist.
