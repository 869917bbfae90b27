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
