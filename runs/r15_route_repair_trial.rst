.. ---------------------------------------------------------------------------
.. r15_route_repair_trial.rst  Router passes on the routed database of r14
.. ---------------------------------------------------------------------------

r15: router repair passes on r14's routed database (stopped)
============================================================

The route stage runs one pass of the detailed router, which leaves 101,555
violations on r14 (router's count). The router's own later iterations
re-route only the workers that hold a violation marker. Run r15 tried them
as an ECO on the routed database, so that the 2 h 33 min of r14's pass need
not be run again. The trial did not work, and the stage it needed is not in
the flow (commit ``03a6963`` added it, commit ``4620162`` reverts it).

What the router keeps across sessions
-------------------------------------

A first session read r14's ``route.odb``, set up the router with
``detailed_route -single_step_dr`` and ran three marker passes (rip-up mode
0, workers of 7 x 7 global-routing cells, offsets 0, -3 and -5). All three
ended within a second. The written database had the same wire length and
via count as r14's::

   r14 route stage:   Total wire length = 2279543 um.  Total number of vias = 2675491.
   r15, first trial:  Total wire length = 2279543 um.  Total number of vias = 2675491.

So the router reads and keeps the wires of a routed database, but it does
not take over the violation markers of the earlier session. The database
holds them (a marker category ``DRC`` with 50,257 markers, the report's
count), but a marker pass finds none to work on and skips every worker.

Full pass over the routed database
----------------------------------

A marker pass therefore needs a pass before it, in the same session, that
rips up every net in each worker and leaves markers. The second session
(``flow/route_repair.tcl`` of commit ``03a6963``, 8 threads) ran such a
pass first.

- With its workers shifted by two global-routing cells against the route
  stage's (offset -2), the router stopped at once on an assertion in
  ``initDR_mergeBoundaryPin``: the first pass of a session builds its
  workers' boundary pins for offset 0 only.
- With workers of 4 x 4 cells at offset 0, so that most of the old worker
  edges fall inside a new worker, the pass reported::

     [INFO DRT-0195] Start 0th optimization iteration.
         Completing 10% with 25746 violations.
         elapsed time = 00:38:02, memory = 43404.98 (MB).

  r14's own pass over the global route had reached 10% after 6 min 15 s
  with 7,895 violations. At six times the time, the full pass would not
  have ended within the working day. The process grew to 45.7 GB; with
  r16's repair stage (3.9 GB) beside it, the machine's 48 GiB were full and
  2.8 GB were in swap. The run was stopped after 45 minutes.

The following table sets the two passes side by side.

.. table:: First pass of a session, over the global route and over the routed database

   ============================== ================= =================
   Figure                         r14 route stage   r15 full pass
   ============================== ================= =================
   Input                          global route      routed database
   Worker size (global cells)     5 x 5             4 x 4
   Time to 10% of the workers     6 min 15 s        38 min 02 s
   Violations at 10%              7,895             25,746
   Memory at 10% (GB)             32.9              43.4
   End                            2 h 33 min        stopped at 45 min
   ============================== ================= =================

Outcome
-------

Repair passes on a routed database cost a full pass over the design, which
at this congestion is slower than the first pass over the global route.
The router's repair iterations belong in the route stage's own session,
after its first pass, and are worth their time once the global route is
clean; the route stage's comment says so. The route stays at one pass, and
the routing, DRC and LVS rows stay pending with r14's figures.
