.. ---------------------------------------------------------------------------
.. r14_fanout_trees.rst  Placed trees in place of synthesis buffer chains
.. ---------------------------------------------------------------------------

r14: placed trees in place of synthesis buffer chains
=====================================================

The endpoints that r12 left over the setup bound after repair lie in
every unit, not only in the slot search. The following table sorts them by
unit, on the repaired databases of r12 and r14 at SS with placement
parasitics (paths to registers and SRAM pins on ``clk``).

.. table:: Setup misses on clk after the repair stage, by unit

   ==================== ========= ========= ========= ========= ========= =========
   Unit                 r12       r12       r12       r14       r14       r14
                        endpoints worst     total     endpoints worst     total
                                  (ps)      (ns)                (ps)      (ns)
   ==================== ========= ========= ========= ========= ========= =========
   slot search          300       -587.7    -116.7    282       -510.4    -80.0
   estimator 0          433       -530.4    -77.8     220       -504.6    -49.8
   estimator 1          355       -442.1    -80.3     283       -389.1    -34.4
   bank 0               1,493     -493.5    -263.3    1,239     -407.2    -173.8
   bank 1               1,964     -493.6    -356.0    1,375     -391.2    -212.5
   bank 2               1,836     -470.9    -384.7    1,453     -409.1    -245.8
   bank 3               2,062     -499.6    -399.6    1,303     -431.4    -225.5
   calendar occupancy   1,024     -412.2    -368.2    1,024     -407.1    -363.3
   slot SRAM pins       296       -487.5    -121.3    293       -438.3    -117.9
   all units            10,982    --        -2,483    8,643     --        -1,771
   ==================== ========= ========= ========= ========= ========= =========

Cause
-----

The worst path of each unit starts with a chain of buffers. The bank's
ring-buffer write data takes the time base's ``now[8]`` through 15 BUFx3 in
a row, each driving nine loads and the next buffer, 1,100 ps before the
first logic gate::

   u_time_base.now[8]$_SDFF_PP0_/QN (SDFHx1)      5  11.9  153.0  127.2   785.0
   _182313_/Y (BUFx3)                            10  30.5  118.4   57.6   843.8
   ...                                          (13 more, fanout 10 each)
   _182326_/Y (BUFx3)                             4  17.4   72.6   51.9  1858.4
   ...data_q[50]$_DFF_P_/D                                                2103.5  slack -499.6

ABC builds these chains when it buffers a net of more than ten loads. A walk
through the buffers below every driver of r12's clock-tree database found
2,272 nets whose buffers are more levels deep than a tree of ten would need
plus one, with 12,693 buffers in all, up to 19 levels for 257 loads (the
ring buffers' ``match`` registers). Removing the buffers and leaving the nets
to ``repair_design`` strings them in a chain again (run r05, and the reset
net in the r12 record).

Fix
---

``flow/fanout_tree.tcl`` runs in the placement stage right after global
placement (commit ``c30505b``). It removes each such chain and gives the net
a tree built by position with at most ten loads a buffer (``BUFx4f`` leaves,
``BUFx12f`` above), with the builder that the reset trees now share
(``flow/buffer_tree.tcl``). The loads that were most critical on the chain,
up to four with negative slack and a required time within 80 ps of the
earliest, stay on the driver. Clock nets and trees that reach a port are
left alone.

Trials on r12's clock-tree database
-----------------------------------

The trials took r12's ``cts.odb``, built the reset trees as the repair stage
does, then the fanout trees, then ran ``repair_design`` and reported at
placement parasitics. No setup or hold repair was run, so the figures are
before repair.

.. table:: Trials on r12's clock-tree database (SS, before setup repair)

   ============================================ ========= ========= =========
   Trial                                         WNS (ps)  TNS (ns)  Endpoints
                                                                     over
   ============================================ ========= ========= =========
   chains as built                               -688.7    -2,878    17,429
   trees by position only                        -719.5    -2,719    10,559
   trees, critical loads kept on the driver      -658.6    -2,352    10,424
   same with BUFx4 and BUFx8 (smaller inputs)    -653.0    -2,426    --
   ============================================ ========= ========= =========

Trees by position alone halved the banks' misses but moved some calendar
paths by up to 246 ps the wrong way: the chain had put the critical loads at
its head. Keeping those loads on the driver recovered most of that, though
the calendar's worst paths and the slot SRAM inputs stayed 70 to 160 ps
behind the chains in this before-repair comparison. The smaller buffer
cells gave no clear gain and were not taken.

Run r14
-------

Run r14 copied r12's databases through the scan stage (their content hashes
matched) and ran the flow of ``c30505b`` from the placement stage to the
second global route (``make BUILD=build14 NUM_CORES=4 GPL_TIMING_DRIVEN=0
grt``, 2 h 11 min). In the placement stage the pass found fewer chains than
on the clock-tree database, since part of those came from the placement
stage's own ``repair_design``::

   fanout_tree: 709 nets, removed 6045 buffers (6045 found), 1112 critical loads kept on their drivers
   fanout_tree: 6210 buffers built

.. table:: Run r14 against r12 (SS setup on clk, FF hold)

   ======================================= ============ ============
   Figure                                  r12          r14
   ======================================= ============ ============
   Placement, before setup repair: WNS     -831.0       -837.4
   Placement, before setup repair: TNS     -4,248       -2,317
   Placement, endpoints over               16,705       8,225
   Placement stage, WNS (ps)               -648.7       -636.8
   Placement stage, TNS (ns)               -2,532       -1,662
   Repair stage, WNS (ps)                  -587.7       -510.4
   Repair stage, TNS (ns)                  -2,486       -1,772
   Repair stage, hold (ps)                 -20.1        -19.0
   Repair stage, instances                 206,538      206,616
   Repair stage, cell area (um2)           28,841       29,093
   First global route, WNS (ps)            -920.1       -779.4
   First global route, TNS (ns)            -3,838       -2,222
   First global route, CUGR overflow       28,662       16,774
   Second global route, WNS (ps)           -823.6       -576.5
   Second global route, TNS (ns)           -3,274       -2,015
   Second global route, hold (ps)          -43.2        -20.7
   Second global route, CUGR overflow      28,710       15,466
   Wire length (um)                        2,909,184    2,619,179
   ======================================= ============ ============

The chains were long as well as slow: each buffer stood near its nine loads,
so a chain wandered across the die. With trees the wire length fell by 10%
and CUGR's overflow by 46%, nearly as much as the floorplan of r07 cut
r06's (49%). Setup after the second global route gained
247 ps. The worst path after repair is still the slot search's
``wrapped_end[29]``, now from ``end_group_equal[27]``, a register that the
placer put 75 um from its eight loads, whose output rises in 651 ps.

After its second route the global-route stage still lists 505 pins over the
slew limit (r12: 820), worst 1,207 ps.

Detailed route
--------------

r14's global route was taken through the route stage of the same flow, one
pass of the detailed router with workers of 5 x 5 global cells as in r08 and
r11 (``make BUILD=build14 NUM_CORES=8 GPL_TIMING_DRIVEN=0 route``). It took
2 h 33 min in the router on 8 threads and peaked at 47.1 GB by the router's own count, with a
20 GB swap file added to the machine for the run::

   [INFO DRT-0199]   Number of violations = 101555.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   3243      0   1575      0    780      0    239      0
   EOL                  0   1011      0    997      0   1379      0    306      0    176      0     39
   Metal Spacing      627   1402      0   9717      0   5083      0   1094      0   1476      0     89
   Recheck             19   7374      0  10063      0   6154      0   1704      0    460      0     71
   Short                0   1255    105   4721    150   5477    185    731     59   2535     10     98
   eolKeepOut           0  17337      0   3686      0   7558      0   1545      0    899      0    123
   [INFO DRT-0267] cpu time = 19:18:53, elapsed time = 02:32:34, memory = 44182.43 (MB), peak = 47055.69 (MB)
   Total wire length = 2279543 um.

(Two rows with three violations in all are left out.)

.. table:: One detailed-route pass, r11 against r14 (router's own count)

   ============================== ============ ============
   Figure                         r11          r14
   ============================== ============ ============
   CUGR overflow before the pass  31,151       15,466
   Violations                     124,282      101,555
   Shorts                         21,954       15,326
   Wire length (um)               2,609,036    2,279,543
   Elapsed time, 8 threads        3 h 05 min   2 h 33 min
   Peak memory (GB)               46.9         47.1
   ============================== ============ ============

One pass over half the overflow leaves 18% fewer violations and 30% fewer
shorts than r11's, so the route is still far from clean: it needs the
router's repair iterations, which the route stage does not run, and less
overflow. The memory peak did not fall with the overflow.

The router's report lists at most 10,000 violations of each type, 50,257 in
all. ``scripts/drc_map.py`` counts them in 5 um bins (figure below)::

   violations: 50257, densest 5 um bin: 438
     bin x    40.0 y   160.0 um: 438
     bin x    35.0 y   160.0 um: 406
     bin x    35.0 y   180.0 um: 391
     bin x   335.0 y   135.0 um: 208

The densest bins are where they were on r11: the south mouth of the channel
between the first two SRAMs of the north row, and the east edge under the
notch.

.. figure:: r14_drc_map.png

   Router violations of r14's detailed route in 5 um bins, white for none
   and dark red for the densest bin (``scripts/drc_map.py``).

.. figure:: r14_route.png

   Run r14 after one detailed-route pass, layers M4 to M7 only, the notch at
   the north-east corner.

The final stage and the GDS were then built (``make BUILD=build14 gds``),
and sign-off's routing, DRC and LVS checks were started on them, each with
``signoff run --only`` and its own ``--out``. The LVS check finished before
this record was written, with 6 of 7 items passing and 2,471 shorts
(r11: 2,603), VDD to VSS among them, and 0 of 202,690 nets open::

   OPEN  lvs          6 of 7 items passed, 488 s
           fail shorts: 2471 shorts: VDD to VSS to _000005_ to _000180_, ...

The routing and DRC checks were ended with that session. The routing check
was run again alone later (``signoff run --only routing,antenna``, 2 threads,
1 h 43 min). It counts 63,426 violations (r11: 83,236), 13,306 of them
shorts (r11: 16,193), and 0 of 202,688 signal nets open; 4 of its 44 items
pass::

   OPEN  routing      4 of 44 items passed, 6176 s

.. table:: Sign-off's routing check on r14 by rule

   ========================== ==========
   Rule                       Violations
   ========================== ==========
   Lef58EolKeepOut            30,772
   Short                      13,306
   Metal Spacing              9,390
   Lef58CutSpacingTable       5,738
   Lef58SpacingEndOfLine      3,842
   Cut Short                  284
   Corner Spacing             92
   Min Area                   2
   ========================== ==========

The DRC check was started again on 3 threads and stopped before its end,
to leave the machine to runs r16 and r17, so it gives no figure for r14.

Not run or not taken
--------------------

- A second pass of the same script in the repair stage, after the clock
  tree, was tried on r14's clock-tree database. It found 1,730 nets (7,503
  buffers), most of them repair_design's repeaters on nets of ten loads or
  fewer, which the script's depth rule also counts, and then stopped with
  ``invalid command name "NULL"``: the names that it gives new buffers
  (``fanout_tree_INDEX_lLEVEL_GROUP``) repeat those of the placement
  stage's pass, so ``dbInst_create`` returned no instance. The script can
  therefore run only once on a database, as it does in the flow. The pass is
  not in the flow and gave no figure. (The builder's names were made unique
  later, and run r16 took the second pass through the global route.)
- On the placed database of r14, 291 nets of more than ten loads still have
  more buffer levels than a tree needs plus one. They are the trees that the
  pass built with the repeaters that ``repair_design`` added along their
  branches, such as the inverted core reset (10,512 loads, 17 levels), and
  the time base's ``tick_now`` bits (18 loads each, 9 levels).

.. figure:: r14_grt.png

   Run r14 after the global-route stage (commit ``c30505b``): all layers of
   the placed cells and macros, the notch at the north-east corner, drawn
   from ``grt.odb``.
