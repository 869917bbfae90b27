.. ---------------------------------------------------------------------------
.. r03_first_full_pass.rst  Clock trees, repair and first global routes
.. ---------------------------------------------------------------------------

r03: first pass beyond placement
================================

The RTL of commit ``b704336`` was synthesized afresh and taken through
floorplan, grid, scan, placement, clock trees and repair by the flow of
commit ``4e141be`` (branch ``pass1`` adds only the fast-corner library
list), on 10 threads. Global routing did not complete, so the pass stops
there: no detailed route, GDS, hand-off views or whole sign-off run was made
from it.

.. image:: r03_cts.png
   :width: 600

*Repaired database after the clock tree. The dense patches at the left
edge, bottom centre and right under the notch are the outer-timer entries
with their clock buffers and hold buffers.*

Stages
------

.. table:: Figures of run r03 by stage (slow corner unless marked)

   ============== ========= ========== ============ ========= ======================
   Stage          Instances WNS (ps)   TNS (ns)     Hold (ps) Notes
   ============== ========= ========== ============ ========= ======================
   placement      196,893   -583       -3,251       -7.7      ideal clocks
   clock trees    202,717   -793       --           -111 (FF) propagated clocks
   repair         225,264   -660       -4,812       -105 (FF) 21,260 hold buffers
   global route   225,264   --         --           --        failed, see below
   ============== ========= ========== ============ ========= ======================

Instance counts include the 3,310 tap cells. The placement figures come
from that stage's report (180,628 instances at the floorplan).

Clock trees
-----------

The first tree run clocked the registers of ``lite_clk`` at 45 ps and those of
``clk`` at about 430 ps at FF, which gave -525 ps of hold on the crossings
between the two. The builder puts the 1,195 clock gates on a tree of their
own and delays the ungated registers' tree by nine buffers to match, so the
``clk`` tree is deep. The stage now inserts buffers ahead of the
``lite_clk`` root until its mean arrival at the slow corner meets that of
``clk``::

   Mean arrival at the slow corner: clk 639.5 ps, lite_clk 79.6 ps
   lite_clk delay buffers: 23, mean arrival 638.9 ps against clk 639.5 ps

The SRAM clock pins were first hung on the nearest register leaf, which left
four SRAMs on one leaf and clocked bank 0's state SRAM at 906 ps against
534 ps for the earliest register. Each SRAM now has a buffer of its own fed
from the net ahead of the nearest ungated register leaf, which brought it to
790 ps. Bank 0's SRAMs are still 81 and 97 um from the nearest such leaf.
Worst hold before repair went from -525 to -111 ps, and 27 clock buffers
were moved out of 20 um round the notch's inner corner. The builder stopped
on CTS-0118 with dummy loads allowed, so they are left out.

Repair
------

Hold repair at SS and FF with a 10 ps margin, with ``scan_en`` and
``test_mode`` free, found 16,223 endpoints and inserted 21,260 hold buffers,
and still left -105 ps. Setup repair of the worst path only followed::

   [INFO RSZ-0046] Found 16223 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 21260 hold buffers.
   Design area 49648 um^2 52% utilization.
   worst slack max -660.20
   worst slack min -105.28

The worst setup path runs from the synchronized core reset through about
twenty buffers to a clock gate's enable (1.5 ns of distribution), and the
reset port reaches the same gates in the test modes through the reset
bypass, 509 ps over its 1,111 ps bound.

Global routing
--------------

FastRoute stopped before its first pass finished::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (594, 217) usage=3412 limit=3400

The gcell (594, 217) lies at about (321, 117) um, in the dense patch under
the notch. A trial with the CUGR router on the same database finished in
3 minutes 40 seconds with heavy overflow::

   Nets with overflow: 113044.
   Total wire overflow:   190124
   Bottleneck:            (3, 358, 278)
   [INFO GRT-0018] Total wirelength: 3345514 um

Diagnosis
---------

The three dense patches hold 62 to 81% cell area against 46% elsewhere. In a
20 um square of the patch under the notch there are 271 bank registers, 121
clock buffers and 176 hold buffers. Each of the 1,024 outer-timer entries
has its own clock gate for six flops, and the tree builder gave each gate a
three-buffer subtree, so about 3,000 clock buffers sit in these patches.
Hold repair then added buffers between registers on different gated
branches in the same places. The CUGR bottleneck is on M4 at about
(193, 150) um, at the notch's inner corner, where the crossbar, release unit
and descriptor merge converge.

Next fixes
----------

- A clock gate with eight sinks or fewer drives them directly (in the clock
  tree stage from commit ``4916531`` on).
- Fewer hold buffers: the skew between gated and ungated branches, and the
  scan shift paths between them, need to be taken in the tree, not by
  buffers.
- The core reset needs a register stage in its distribution, so that no
  enable path carries the whole fan-out.
- The notch corner needs lower placement density or a wider channel.

Partial sign-off
----------------

To see every check that does not need wires, the repaired database was
written unchanged as the final database (``final.odb``, ``final.def`` and
``final.v``, with no routing) and streamed to GDS, and the signoff command
ran its logic, layout and timing groups on it from branch ``pass1``, each
with its own output folder.

.. table:: Sign-off checks on the unrouted database of run r03

   ============ ========= ===========================================================
   Check        Verdict   Detail
   ============ ========= ===========================================================
   placement    PASS      4 of 4
   grid         PASS      7 of 7
   macros       PASS      15 of 15
   antenna      N/A       the kit has no antenna rules
   equiv        PASS      6 of 6, final netlist against the synthesized one
   crossings    PASS      7 of 7 once ``related_clocks`` was moved out of ``[vars]``;
                          before that 1,717 crossings of clk and lite_clk were unlisted
   structure    PASS      after the reserved record bits, unused AXI4-Lite bits and the
                          fixed OKAY responses were listed; before that 4 constant
                          outputs and 213 unread inputs failed it
   size         FAIL      160,240 cells, buffers and ties aside, against at most 150,000
   routing      FAIL      216,605 of 216,818 signal nets open (no routing)
   power, ir    ERROR     extraction found no routed net
   timing       ERROR     every check of the group, for the same reason
   ============ ========= ===========================================================

The equivalence check passes although synthesis misread the send-record
write (fixed in the RTL from commit ``5829e03``), because both netlists carry
the same reading. The rtl check, which compares the netlist with the RTL, was
not run. The gate-level simulation was started and stopped to free the
machine. DRC and LVS were not run.

Not run: detailed routing, fill, hand-off views, extraction, DRC, LVS and a
whole sign-off run on a routed database.
