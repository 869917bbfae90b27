.. ---------------------------------------------------------------------------
.. r02_first_placement.rst  First placement of the full design
.. ---------------------------------------------------------------------------

r02: first placement
====================

RTL of commit ``84aa15c`` with ``ESTIMATORS`` = 2, placed by the flow of
commit ``eed4150`` with two later additions to the placement script: the
``global_connect`` of repair buffers and ``repair_timing -setup -repair_tns 0``
(both committed with this record). Synthesis took 9
minutes on 4 threads, placement with repair 5 minutes 43 seconds on 6.

.. image:: r02_placed.png
   :width: 600

The stages printed::

   Cell area 22179 um2, macro area 19599 um2
   Die 340.848 x 284.850 um, notch from x 206.226 y 158.490
   Utilization of the notched core 54.0%
   [INFO IFP-0105] Number of instances:                 177291
   Swapped 23915 flops to SDFH, 0 plain flops left
   [INFO RSZ-0038] Inserted 5898 buffers in 2164 nets.
   [INFO RSZ-0051] Resized 1929 instances: 237 up, 0 up match, 0 down, 1692 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Design area 45049 um^2 48% utilization.
   worst slack max -696.45
   tns max -3345437.75
   check_floorplan: PASS

Early sign-off (``signoff run --early``) on the same database passed its
sdc, constrained, exceptions and tap items. The floorplan rule check passed,
and failed as it must on the copy with ``m_desc_tvalid`` moved to the south
edge. Slack is at the slow corner with ideal clocks and placement
parasitics. The hold figure is from the same slow libraries, not the fast
corner.

Placement method
----------------

Timing-driven global placement of 176,000 instances was still in its first
resizing pass after 55 minutes, and was stopped. Plain global placement took
two minutes. The electrical repair that followed found 2,183 slew and 195
capacitance violations, most of them on the synchronized core reset, which
alone gave a 2.6 ns path before repair.

Failing endpoints
-----------------

After repair, 14,522 endpoints fail setup. The worst of each unit follows.

.. table:: Worst setup slack by unit at r02

   ====================== ========= ========== ==========================================
   Unit                   Endpoints Worst (ps) Worst endpoint
   ====================== ========= ========== ==========================================
   calendar               2,807     -696       ``write_occupied``, insertion stage
   bank engine 3          2,737     -651       ring SRAM address
   estimator 0            351       -602       ``s1_rtt``, stage 0 after SRAM data
   bank engines 0 to 2    8,167     -587       insertion queue due time
   time base              44        -413       ``tick_now``, 32-bit shift by the tick register
   BIST                   3         -409       result signature
   descriptor merge       18        -260       output queue
   request ingress        8         -249       post event
   registers              24        -154       event counters
   ACK ingress            5         -139       ACK sequence
   ====================== ========= ========== ==========================================

Diagnosis and next fixes
------------------------

The failures are in the RTL's structure, not in the placement: the calendar's
insertion engines decide, read and merge in one cycle behind the crossbar,
the bank engine forms the SRAM address and the insertion due time from the
operation decision of the same cycle, the estimator's stage 0 starts 218 ps
late from the SRAM, and the time base shifts the 32-bit counter by a register
every cycle. Each needs a register stage or a precomputed term in the RTL.
The outer timer's clock-gate enables, which failed by 1 ns in an earlier
trial placement of the same RTL, are no longer among the worst after
``repair_timing``.

Not run: clock trees, routing, the fast corner, power and IR.

Power estimate
--------------

``make power-estimate`` on the same database (typical corner, placement
parasitics, no clock tree, every input toggling in half the cycles and
OpenSTA's own propagation inside, in place of the workload's activity) gave::

   Sequential             8.06e-02   9.27e-03   6.46e-05   8.99e-02  32.8%
   Combinational          6.66e-02   8.25e-02   2.94e-04   1.49e-01  54.4%
   Clock                  1.59e-03   2.89e-03   3.34e-07   4.48e-03   1.6%
   Macro                  2.92e-02   0.00e+00   1.55e-03   3.07e-02  11.2%
   Total                  1.78e-01   9.47e-02   1.91e-03   2.74e-01 100.0%

This is an estimate resting on an assumed activity and on the SRAMs' own
Liberty power (30.7 mW, against the specification's model of 24.8 mW). At
274 mW it is about four times the plan's 65 mW, so the static IR limit of 2.4%
at virus power is at risk with the planned grid. The sign-off figure will come
from the workload's simulated activity.
