.. ---------------------------------------------------------------------------
.. r05_synthesis_buffers_removed.rst  Placement without the synthesis buffers
.. ---------------------------------------------------------------------------

r05: placement without the synthesis buffer trees
=================================================

Run r04 showed the worst paths beginning with chains of BUFx3 of fan-out 10
that ABC had built before placement. Run r05 placed the same netlist (RTL
``5829e03``) with one change in the placement stage of commit ``00c81a8``:
``remove_buffers`` ahead of global placement, so that repair_design buffers
the placed nets. The floorplan, grid and scan stages were the same as in
r04. It ran on 4 threads.

The stage printed::

   [INFO RSZ-0026] Removed 21661 buffers.
   [INFO RSZ-0038] Inserted 19164 buffers in 3948 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Design area 46914 um^2 48% utilization.
   worst slack max -1114.99
   tns max -9947910.00

.. table:: Placed figures of runs r04 and r05

   ============ ======== =========
   Figure       r04      r05
   ============ ======== =========
   WNS (ps)     -787     -1,115
   TNS (ns)     -4,676   -9,948
   Hold (ps)    -6.4     -4.7
   ============ ======== =========

The worst paths now end in the calendar's occupancy vector and the slot SRAM
write data, at -1,115 ps. repair_design buffers for slew and capacitance only,
and the worst-path setup repair of this stage does not rebuild the trees for
delay, so the synthesis trees were the better start. The change was taken
out again in the next commit. Clock trees and routing were not run on r05.
