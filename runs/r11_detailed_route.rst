.. ---------------------------------------------------------------------------
.. r11_detailed_route.rst  Detailed route of r11 and sign-off checks on it
.. ---------------------------------------------------------------------------

r11: detailed route and sign-off on the new grid
================================================

Run r11's global route (flow ``a1db285``, the grid of r09, the clock-slew
and slew repairs of the r11 record) was taken through one pass of the
detailed router, the final stage, the GDS and the hand-off views
(``make BUILD=build11 GPL_TIMING_DRIVEN=0 route``, then ``final gds views``,
from a checkout at ``583bc6c``, whose flow files equal ``a1db285``). Parts of
sign-off were then run on the result with ``signoff run --only``. The point
was the first measurement of the r09 grid's IR drop, and of clock slew and
slew after the fixes of r11, on a routed layout; the route itself was
expected to be as dirty as r08's, since the global route overflows as much.

Detailed route
--------------

The router's one pass (workers of 5 x 5 global cells, as in r08) took
3 h 05 min on 8 threads and peaked at 46.9 GB by its own count. A 20 GB swap
file was added to the machine for the run and removed after it; about 1 GB
of it was used, while run r12's repair and global route ran beside it::

   [INFO DRT-0199]   Number of violations = 124282.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   4646      0   2173      0    933      0    286      0
   EOL                  0      0   1209      0   1528      0   2048      0    486      0    222      0     42
   Metal Spacing      693      0   1642      0  11818      0   6473      0   1518      0   1721      0     88
   Recheck             22      0   7457      0  10243      0   6570      0   1800      0    495      0     72
   Short                0      1   1610    199   6231    195   8489    206   1089     55   3772     17     90
   eolKeepOut           0      0  17934      0   5346      0  11288      0   2357      0   1080      0    135
   [INFO DRT-0267] cpu time = 23:25:30, elapsed time = 03:04:40, memory = 43493.18 (MB), peak = 46942.48 (MB)
   Total wire length = 2609036 um.
   Total number of vias = 2825889.

(Two rows with three violations in all are left out.) r08's pass over
r07's global route had 123,545 violations, 21,883 of them shorts, and
2,598,129 um of wire; r11 has 21,954 shorts. The repairs of r11 changed
neither figure materially: the global route's overflow, 31,151 against
31,851, sets them.

The router's report lists at most 10,000 violations of each type, 54,249 in
all. ``scripts/drc_map.py`` counts those in 5 um bins (figure below)::

   violations: 54249, densest 5 um bin: 312
   by layer: M1 426, M2 11842, M3 15436, M4 12321, M5 2576, M6 2757, M7 178, V1 1, V2 201, V3 4841, V4 2379, V5 988, V6 303
     bin x    40.0 y   160.0 um: 312
     bin x    35.0 y   175.0 um: 294
     bin x   205.0 y   155.0 um: 284
     bin x    35.0 y   170.0 um: 262
     bin x   335.0 y   130.0 um: 210

The densest bins lie at the south mouth of the channel between the first
two SRAMs of the north row (x = 30 to 45 um, y = 160 to 190 um), in a
column at x = 205 um from y = 100 to 160 um, below the notch's inner
corner, and at the east edge under the notch. Thin vertical streaks run
through the north row's channels and over the SRAMs. These are the places
where the global route overflowed.

.. figure:: r11_drc_map.png

   The router's listed violations of r11 (54,249 of 124,282) in 5 um bins,
   white for none and dark red for 312; north up, the notch at the
   north-east corner (``scripts/drc_map.py``).

.. figure:: r11_route.png

   Run r11 after the detailed route, layers M4 to M7.

Sign-off checks on the routed layout
------------------------------------

Two runs of ``signoff run signoff/grignan.toml --only ...`` read the final
database, GDS and netlist of r11 (each with its own ``--out``, from 14:47):
``ir`` (2 cores, 55 minutes) and ``slack,clocks,electrical`` (4 cores). A
third, ``ir`` with ``-D bump_feed=.single``, gives the drop with one feed
point a bump. Nothing else of sign-off was run on r11: no DRC, LVS or
routing check, whose results the router's 124,282 violations decide, and no
whole run.

IR drop, on the grid of r09 (three 1.8 um straps a net under every bump
line on M8 and M9 and a pair halfway between), at the workload's power::

   PASS  drop/VDD  1.4954 % (at most 2.4), 10.5 mV at u_calendar.g_sram[3].u_slot_sram.u_macro (198.71, 224.208)
   PASS  drop/VSS  1.9109 % (at most 2.4), 13.4 mV at u_calendar.g_sram[1].u_slot_sram.u_macro (198.71, 265.968)
   note: static, with ideal supplies: VDD at the 255 points of power.sources; VSS at the 240 points of power.sources
   Total power      : 1.01e-01 W     (the analysis's own figure, 0.7 V)

On the r08 grid the same check read 3.75% and 4.62%. The worst points are
still the slot SRAMs at the notch's inner vertical edge. The static IR
target (3% at 1.25 times the workload's power, 2.4% at it) is met on this
layout, so the pending row for IR drop is removed. With one feed point a
bump (``-D bump_feed=.single``: 17 points on VDD, 16 on VSS, each on the
own-net strap nearest the bump's centre)::

   PASS  drop/VDD  1.9309 % (at most 2.4), 13.5 mV at u_calendar.g_sram[3].u_slot_sram.u_macro (198.71, 224.208)
   FAIL  drop/VSS  2.4829 % (at most 2.4), 17.4 mV at u_calendar.g_sram[1].u_slot_sram.u_macro (198.71, 265.968)

r08's single-point run read 4.05% on VDD and 20.4% on VSS; that offset on
VSS does not appear on this grid and its single-point file.

Slack, against the whole run on r08 (mode ``func`` unless named):

.. table:: Sign-off slack on the r11 route against r08's

   ================================== ======================= =======================
   Item                               r08 (one-pass route)    r11 (one-pass route)
   ================================== ======================= =======================
   setup SS                           -1,263 ps, 20,655 ends  -1,104 ps, 20,494 ends
   setup TT                           -781 ps                 -631 ps
   setup FF                           -542 ps                 -372 ps
   hold SS                            -56.6 ps, 1 end         met
   hold FF                            -69.5 ps, 147 ends      -13.8 ps, 11 ends
   setup, mode shift, SS              -843 ps (reset ports)   met
   output setup, mode bist, SS        not in the lines read   -146 ps, 5 ends
   ================================== ======================= =======================

The worst setup path at SS runs from bank 3's stage-1 operation register to
estimator 1's carry register; at TT and FF it is the slot search
(``end_bit_upto`` to ``after_limit``). The hold misses are one scan hop in
bank 3's ring buffer (``data_q[226]`` to ``data_q[40]``, SI). The scan-hop
hold miss of r08 in bank 3's state buffer (-56.6 ps), whose capture clock
pin had 295 ps of slew there, is gone with the clock-slew fixes. In mode
``shift`` the reset ports now meet their budget. The output miss in mode
``bist`` is ``lite_rst_n`` to ``s_axil_rvalid`` through the reset bypass,
against the 1,111 ps bound.

Electrical, at SS (r08's figures in brackets): 3,329 pins over the 320 ps
slew limit (6,724), worst 1,419 ps at ``_196498_/A`` (2,235 ps), and 9 over
the capacitance limit (29), worst 102.2 fF against 92.16 fF. At TT 795
pins are over, at FF 583. The repair between the two global routes of r11
left 838 pins over after the second, at global-route parasitics; how the
detailed route came to add the others was not traced.

Clock slew. Sign-off's ``clocks`` check had not reported when this record
was written: after the last timing session (mode ``func`` at SS) it ran an
audit of that mode, still running at landing, and in the whole run on r08
the clocks check came only after the audits (r08 record). In its place, an
OpenSTA session with the TT Liberty, the final database and sign-off's own
TT SPEF of it (``runs/r11_clock_slew_routed.tcl``) read the slew at every
register clock pin:

.. table:: Clock-pin slew at TT (ps), 27,233 clock pins

   ============================== ======= ======= ======= ======== =========
   Layout                         Median  90%     99%     Worst    Over 60
   ============================== ======= ======= ======= ======== =========
   r08 route (sign-off's check)   --      --      --      295.2    2,069
   r11 global route (OpenSTA)     17.3    --      38.3    185.4    9
   r11 route (OpenSTA, SPEF)      16.8    26.6    33.1    206.3    14
   ============================== ======= ======= ======= ======== =========

The worst pins hang on three BUFx12 of the second level below bank 3's
stage-2 clock gate and bank 2's post-queue gates, which drive 6 to 10
registers directly, and on one leaf of bank 2's stage-2 clock with 12
registers. This is not sign-off's figure; the pending row for clocks keeps
r08's until a sign-off run reports on this layout.
