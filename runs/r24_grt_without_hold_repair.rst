.. ---------------------------------------------------------------------------
.. r24_grt_without_hold_repair.rst  Global-route stage of r23 without hold repair
.. ---------------------------------------------------------------------------

r24: the surge mend through both global routes
==============================================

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

Not done
--------

The flow's rule starts a detailed route only with no overflow and timing
nearly met. r24 meets neither, so it was not routed, and no GDS, views or
layout sign-off exist for the surge-mended RTL. Sign-off's checks that need
the final netlist (gate simulation on it, equivalence, the RTL proof,
structure and crossings) were therefore not run on that RTL. No change to
the placement or the floorplan was tried against the congestion in this run.
