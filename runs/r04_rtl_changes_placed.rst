.. ---------------------------------------------------------------------------
.. r04_rtl_changes_placed.rst  Placement of the changed RTL
.. ---------------------------------------------------------------------------

r04: changed RTL through placement
==================================

The RTL of commit ``5829e03`` holds three groups of changes since run r03:
register stages in the time base, registers, BIST, calendar and estimator;
the bank's new port schedule (release offers on idle ACK cycles, an
eight-entry insertion queue and wakes of parked connections) with timing
changes in the bank, ingress units and descriptor merge; and the send-record
write and read through constant part-selects. It was synthesized and placed
by the flow of the same commit on 8 threads, without timing-driven weighting.

Function
--------

All 16 items of the top bench pass on this RTL, the ``stall`` run included,
and coverage reaches 99.90% of lines and 99.77% of branches (12 of 12 items).
The workload gives::

   figures: bench_ack_per_kcycle=973 bench_release_per_kcycle=976

Timing
------

.. table:: Placed figures of runs r03 and r04 (SS, ideal clocks, repair_design and worst-path repair)

   ====================== ============ ============
   Figure                 r03          r04
   ====================== ============ ============
   RTL commit             ``b704336``  ``5829e03``
   Instances (floorplan)  180,628      181,430
   Cell area (um2)        22,723       23,572
   Scan flops             24,979       26,020
   Die (um)               343.0 x 286.7 346.4 x 289.4
   WNS (ps)               -583         -787
   TNS (ns)               -3,251       -4,676
   ====================== ============ ============

The unit-level gains did not carry over to the block. The worst paths now end
in the slot search (``after_limit``, -787 ps), and each starts with a chain of
six BUFx3 buffers of fan-out 10 that ABC built before placement, about 600 ps
before the first logic gate::

   u_calendar.u_search.after_limit[23]$_SDFF_PP0_/D  1054.25 1841.53 -787.29 (VIOLATED)

The bank's write-buffer lookup, reached from the time base through the new
wake path, follows at -810 ps in an earlier placement of the same RTL
without the send-record change.

Next fix
--------

Removing the synthesis buffer trees before global placement, so that
repair_design buffers the placed nets, was tried in run r05 and made the
placed figures worse.

Clock trees
-----------

The r04 placement was taken through the clock tree stage of commit
``4916531``, which lets a gate with eight sinks or fewer drive them
directly::

   Clock gates driving their sinks directly: 1024
   lite_clk delay buffers: 23, mean arrival 643.9 ps against clk 646.8 ps
   worst slack max -847.63
   worst slack min -153.07

Hold before repair is 42 ps worse than in r03 (-111 ps), because the gated
outer-timer flops are now clocked earlier than the ungated registers by the
subtree that was removed. The repair stage ran for about 80 minutes::

   [INFO RSZ-0046] Found 16647 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 21952 hold buffers.
   Design area 49564 um^2 51% utilization.
   worst slack max -733.74
   worst slack min -122.04
   tns max -6031051.00

Against r03 this is 74 ps better in WNS and 17 ps worse in hold, with 692
more hold buffers and without the buffer subtrees of 1,024 gates. Its global route was
started and stopped unfinished at the end of the session, so whether the
dense patches now route is not known.

Not run: global and detailed routing of this RTL.
