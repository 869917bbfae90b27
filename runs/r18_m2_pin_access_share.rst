.. ---------------------------------------------------------------------------
.. r18_m2_pin_access_share.rst  Half of M2 withheld from the global route
.. ---------------------------------------------------------------------------

r18: half of M2 withheld from the global route
==============================================

The global route of r17 still overflows by 15,413, and one detailed-route
pass over such a route (r14) leaves about 100,000 violations. The router's
count on r14 puts M2 first among the layers: 17,337 end-of-line keep-out
violations, 1,402 spacing and 1,255 shorts on M2 alone.

Guides by layer
---------------

CUGR's guides on r17's second route were binned in 5 um squares, each
layer's guide length against its raw tracks (the guides of M2 are almost
all single-cell patches at the pins, so their figure reads the pins, not
wires). Over the hub, x from 120 to 260 um and y from 100 to 200 um, the
mean load was M3 0.70, M4 0.82, M6 0.61, with M5 at 0.42 and M7 at 0.22.
Every layer together reached 0.90 of its tracks at (205, 155) um, west of
the notch's inner corner, where the cells stand at 40 to 45% density against
50 to 60% elsewhere. The placement already spreads the hub's cells, so the
overflow comes from wires that cross it.

Trials
------

The stage's layer adjustments withhold 30% of M2, 10% of M3 and M4 and 5%
of M5 to M7. CUGR was run alone on r17's repaired database
(``grt_repaired.odb``) with M2's share changed and the rest kept, on 4
threads:

.. table:: CUGR on r17's repaired database, M2's share withheld

   ============ ========= ================ ==================================
   M2 withheld  Overflow  Wire length (um) Hub mean load M3/M4/M5/M6/M7
   ============ ========= ================ ==================================
   0%           31,780    2,582,046        0.68 0.84 0.39 0.62 0.19
   30% (flow)   15,807    2,617,889        0.70 0.82 0.42 0.61 0.22
   50%          7,518     2,691,468        0.72 0.80 0.45 0.60 0.26
   70%          3,116     2,815,102        0.76 0.78 0.50 0.58 0.31
   ============ ========= ================ ==================================

Giving CUGR less of M2 moves the load from M4 and M6 to M5 and M7, and the
overflow falls by half at 50% and by four fifths at 70%, for 2.8% and 7.5%
more wire. The global-route stage was then run on r17's ``repair.odb`` with
50% and with 70% (branches ``flow-l`` and ``flow-m``, 4 threads). Its first
route read:

.. table:: The global-route stage's first route on r17's repair.odb

   ============================ ========== ========== ==========
   Figure                       r17 (30%)  50%        70%
   ============================ ========== ========== ==========
   Overflow                     17,296     7,957      3,144
   Wire length (um)             2,614,660  2,694,925  2,815,935
   WNS at SS (ps)               -816.9     -798.8     -1,162.7
   TNS at SS (ns)               -2,343     -3,011     -3,559
   Hold at FF (ps)              -41.4      -105.7     -92.6
   ============================ ========== ========== ==========

At 70% the detours cost 346 ps of WNS, and that trial was stopped. At 50%
the repair between the two routes ran much longer than r17's: its
``repair_design`` alone took about 55 minutes (1,871 buffers in 811 nets,
against 1,298 in 576 for r17, whose whole stage took 19 minutes), since
the resizer's parasitics re-route each changed net incrementally, and each
such call walked the congestion history of the whole grid. Its hold repair,
with 1,229 endpoints against r17's 498, had not finished its first
iteration 20 minutes later, and the stage was stopped at 1 h 16 min so as
not to slow the detailed route beside it.

Run r18
-------

Run r18 therefore took r17's repaired database, whose repair was made at
the 30% route's parasitics, through the second global route with 50% of M2
withheld (``grt_final.tcl`` of ``flow-l``, 4 threads), and then through the
route stage's one detailed-route pass on 8 threads.

.. table:: r17 against r18 at the second global route

   ============================ ========== ==========
   Figure                       r17        r18
   ============================ ========== ==========
   Overflow                     15,413     7,512
   Wire length (um)             2,614,605  2,687,080
   WNS at SS (ps)               -608.9     -773.6
   TNS at SS (ns)               -2,135     -2,729
   Hold at FF (ps)              -28.1      -71.7
   Pins over the slew limit     549        1,402
   ============================ ========== ==========

The worst paths move to the calendar's ``held_slot`` register (-773.6 ps),
and the slew misses nearly treble, since the nets were repaired for the
shorter routes.

Detailed route
--------------

The route stage ran its one pass (workers of 5 x 5 global cells) on 8
threads, as r14's did, in 2 h 35 min, with a peak of 47.3 GB by the router's
count and a 20 GB swap file added for the run and removed after it (none of
it used). The router prints its count at every tenth of the workers, and
both runs visit the die in the same order:

.. table:: The router's violations through its pass, r14 against r18

   ============ ========== ========== ==========
   Workers done r14        r18        Change
   ============ ========== ========== ==========
   10%          7,895      7,334      -7.1%
   20%          22,445     20,424     -9.0%
   30%          29,816     27,813     -6.7%
   50%          57,383     52,629     -8.3%
   70%          64,211     60,207     -6.2%
   90%          70,840     67,617     -4.5%
   100%         75,710     73,392     -3.1%
   After pass   101,555    99,926     -1.6%
   ============ ========== ========== ==========

.. table:: Violations after the pass by kind, r14 against r18

   ============================ ========== ==========
   Kind (router's count)        r14        r18
   ============================ ========== ==========
   Shorts, all layers and cuts  15,326     14,336
   End-of-line keep-out, M2     17,337     17,130
   Metal spacing, M3            9,717      10,008
   Shorts, M4                   5,477      4,755
   Shorts, M6                   2,535      1,956
   Wire length (um)             2,279,543  2,340,687
   Vias                         2,675,491  2,686,143
   ============================ ========== ==========

Halving CUGR's overflow took only 1.6% off the router's count, and 6.5% off
its shorts. The count is not set by the global route's overflow: the densest
5 um bins of the router's report lie at x 30 to 60 um, y 160 to 185 um, at
the south mouth of the channel between the first two north SRAMs, on both
runs (430 violations in the densest bin of r18, 438 in r14's), where the
SRAMs' pins stand in a column on their west edges; and the most frequent
kind, M2's end-of-line keep-out at the cells' pins, hardly moved. Pin access
at the cells and at the SRAM edges, and a single pass of the router, bound
the result.

Sign-off's timing checks
------------------------

Sign-off's slack, electrical and clocks checks were run on r18's final
database (``signoff run --only clocks,slack,electrical``), the first routed
layout with r14's placed fanout trees and r17's clock-tree step. The r11
figures are from the whole sign-off run on r11's route.

.. table:: Sign-off's timing figures, r11 against r18

   ===================================== ================ ================
   Figure                                r11              r18
   ===================================== ================ ================
   Setup WNS, func, SS (ps)              -1,104           -850.7
   Endpoints missing setup, func, SS     20,494           10,566
   Setup TNS, func, SS (ns)              -6,690           -3,064
   Setup WNS, func, TT / FF (ps)         --               -405.2 / -201.3
   Hold, func, FF (ps)                   -13.8 (11)       -73.9 (517)
   Hold, func, SS (ps)                   --               -39.5 (46)
   Output paths, bist, SS (ps)           -146             -171.6 (5)
   Pins over the slew limit, SS          3,329            3,361
   Worst slew, SS (ps)                   1,419            1,200
   Pins over the capacitance limit, SS   9                10
   ===================================== ================ ================

The worst setup path at SS runs from ``u_calendar.occupancy[130]`` into
the slot search's ``after_limit[4]``; at TT and FF it runs from bank 3's
``ackq_count[1]`` into ``u_calendar.held_slot[23]``. The worst hold paths
are scan hops: ``u_calendar.held_word[97]`` to ``pop_conn[62]`` at SS, and
bank 3's ring-buffer entries into ``stage2_ring`` at TT and FF. Hold is
worse than on r11 because r18's hold repair was made at the parasitics of
the 30% route (its second global route already read -71.7 ps). The output
miss in mode ``bist`` is the reset bypass of the AXI4-Lite responses, now
on ``s_axil_bvalid``, as on r11.

The clocks check ran in the same call, after the other two. It had given
no verdict about 20 minutes after them, when this record was written, so r17's
clock-tree step is still not judged by sign-off.

Decision
--------

The change is not taken into the flow. It halves CUGR's overflow but
takes 1.6% off the detailed route's violations, costs 165 ps of WNS and
594 ns of TNS at the second route with the same repair, and made the
global-route stage's own repair several times slower. It stays on branch
``flow-l`` (commit ``9b2ab6a``).

.. figure:: r18_route.png

   Run r18 after its one detailed-route pass, layers M4 to M7, drawn from
   ``final.def``.

.. figure:: r18_drc_map.png

   The router's violations on r18 in 5 um bins, white for none and dark red
   for the densest (430). The report lists at most 10,000 of each kind, so
   the map shows 49,832 of the 99,926.

Not checked
-----------

- The M2 share was judged on r17's placement and repair only; placement and
  the tree were not rerun, and the repair between the global routes was
  r17's, made at the 30% route's parasitics.
- The global-route stage with 50% withheld was stopped in its hold repair,
  so its second route, its own repair figures and its duration are not
  known; the 70% trial was stopped after its first route.
- Thread counts differ: r17's stages ran on 6 threads, the CUGR trials and
  r18's second global route on 4, both detailed routes on 8.
- The sign-off routing, DRC and LVS checks were not run on r18, and its
  clocks check had no verdict when this record was written.
- The sign-off timing figures of r18 and r11 come from different netlists
  after repair and from different routes; they are not a measure of the M2
  share alone.
