.. ---------------------------------------------------------------------------
.. r01_first_synthesis.rst  First full-size synthesis and floorplan
.. ---------------------------------------------------------------------------

r01: first full-size synthesis
==============================

The first synthesis of the whole design, with ``ESTIMATORS`` = 4, ran from
the working tree just before commit ``a42e5bd``. Every unit and all 12 SRAMs
were present. Synthesis took 15 minutes 32 seconds, the floorplan, grid and
scan-swap stages 28 seconds together. Timing-driven global placement was
stopped after 31 minutes, still in its first timing-driven pass.

The floorplan stage printed::

   Cell area 30658 um2, macro area 19599 um2
   Die 373.410 x 312.120 um, notch from x 225.774 y 173.610
   Utilization of the notched core 53.9%
   [INFO IFP-0105] Number of instances:                 258259
   Swapped 29468 flops to SDFH, 0 plain flops left

Diagnosis
---------

The design came out at 258,259 instances against the plan's estimate of
about 50,000, and at 30,658 um2 of standard cells against about 7,000. Unit
syntheses of the same RTL gave the split:

.. table:: Cells by unit at r01

   ========================== ======== ========= ====================================
   Unit                       Cells    Flops     Main content
   ========================== ======== ========= ====================================
   bank engine (each of 4)    28,649   5,008     write buffers of depth 4, outer timer
   estimator (each of 4)      16,486   1,910     two multiplies, two reciprocal ROMs
   ========================== ======== ========= ====================================

About 31,000 of the instances were buffers left by ABC. The outer timer
(1,536 flops a bank) and the write buffers were the largest single items.

Decisions
---------

``ESTIMATORS`` was set to 2, the value nearest 50,000 instances. Banks that
share an estimator read ACKs on opposite cycle parities, so two estimators
still take one ACK per cycle and the throughput is unchanged. The bank
engine was restructured (write buffers of depth 2, one clock gate per
outer-timer entry), which took it to 22,514 cells in the same unit
synthesis. The function was kept whole, so the design stays well above the
plan's cell estimate. This is listed as an open item in the README.

Not checked: timing, placement legality and power, since placement did not
finish.
