.. ---------------------------------------------------------------------------
.. runs.rst  Table of flow runs
.. ---------------------------------------------------------------------------

Runs
====

Each run of the flow that decided something is listed below, newest last,
with a record of its own. WNS and TNS are setup figures on ``clk`` at the
slow corner in mode ``func``; hold is the worst hold slack at the fast
corner (r03 onwards; r02, r04 and r05 give it at the slow corner before the clock
tree). Slack and hold are those after the repair stage for the runs that
reached it. Instances and cell area are from the floorplan stage for r01,
r02, r04 and r05, and from the repair stage for r03, r06, r07 and r08, counting
macros and taps but not fill. For r08, which took r07's global route through
one detailed-route pass, WNS and hold are at SS and FF with parasitics
extracted from the routed layout (OpenROAD, views stage), and the DRC count
is the router's own; for r11's detailed route, WNS, TNS and hold are sign-off's (``signoff run --only
slack``), and the DRC count is again the router's. Overflow is CUGR's total wire overflow (for
r03 a trial, since FastRoute stopped; for r09 a trial on the placed
database). Runs r09, r10 and r11 were placed without timing-driven weighting. For
r11 and r12 the overflow is that of the second global route, after the
repair between the two.
For r13, a trial branch, the figures are those after the repair stage, and
the overflow is that of the first global route, since the stage was stopped
before its second.
Run r15 is a trial on r14's routed database; the overflow, instances and
area are r14's, since it was stopped before a figure of its own.
Run r18 took r17's repaired database through a second global route with
half of M2 withheld and one detailed-route pass; its WNS, TNS and hold are
those of that second global route at SS and FF, its instances and area
r17's, and its DRC count the router's own.
Run r19, a trial branch, ran synthesis with ABC's area script and stopped in
the clock-tree stage; its figures are those of the placement stage, its hold
at the slow corner before the clock tree. Run
r19b took r17's clock-tree database through the repair stage with the SDFH
twins free and a sizing pass, and through the global-route stage. Run
r19c took r19b's repaired database through the global-route stage with a
sizing pass of its own; its WNS, TNS and hold are those of its second
global route, since its repair stage is r19b's.
Runs r20 and r20b build the reopened RTL of ``1afe90e``; their WNS, TNS
and hold are read in mode ``func`` alone after the repair stage. Run r20
was stopped after its first global route, and the overflow is that route's.
Run r20b took r20's clock-tree database through the repair and global-route
stages with setup repaired in func alone.
Run r21 built ``47f57c8`` from an empty build folder and was stopped in its
repair stage when a further calendar mend came in. Run r22 built that mend,
``e3f424a``, from an empty build folder through detailed route; its WNS, TNS
and hold are read in mode ``func`` at the second global route, made again in
a session of its own, and its DRC count is the router's after its one pass.
Run r23 built ``f24c7d0`` from an empty build folder and was stopped in its
global-route stage; its WNS, TNS and hold are read in mode ``func`` after the
repair stage, and its overflow is that of its first global route.
Run r24 took r23's repair database through the global-route stage of
``45a03f8``, without its hold repair; its WNS, TNS and hold are read in mode
``func`` at the second global route, made again in a session of its own, and
its instances and area are r23's after repair.
Run r25 built ``d58979c`` from an empty build folder; its WNS and TNS are read
in mode ``func`` after the repair stage with the slow corner alone in a session,
its hold with the fast corner alone, and its overflow is that of its second
global route.
Run r26 built ``ad15fe6`` from an empty build folder through one detailed-route
pass; its WNS, TNS and hold are read as r25's (after repair), its overflow is
that of its second global route, its DRC count is the router's after its one
pass, and its instances and area after repair were not read.
Run r27 built ``60738b0`` from an empty build folder through the repair stage
within its session; its WNS and TNS are read in mode ``func`` with
``test_mode`` at 0 after repair, the slow corner alone in a session, as r25's,
and its hold with the fast corner alone; its global route had not finished
when the records were written, and its instances and area were not read.
A dash marks a figure that the run did not reach or that was not read.

The whole sign-off run on r11's layout (record r11_whole_signoff.rst) wrote
``runs/signoff.csv`` through ``make signoff SIGNOFF_RECORD=1``, which passes
``--record`` to ``signoff run``; the file is committed as the command wrote
it, and sign-off's record check holds later whole runs to it.

.. table:: Runs of the grignan flow

   ===== ============== ============= ========== ========= ======== ======== ========= ========= =====================
   Run   Commit         Stage reached WNS (ps)   TNS (ns)  Hold     Overflow DRC count Instances Area (um2, cells)
   ===== ============== ============= ========== ========= ======== ======== ========= ========= =====================
   r01   before         placement     --         --        --       --       --        258,259   30,658
         a42e5bd        (stopped)
   r02   84aa15c        placement     -696       -3,345    -6.7     --       --        177,291   22,179
         flow eed4150
   r03   b704336        global route  -660       -4,812    -105     190,124  --        225,264   30,049
         flow 4e141be   (failed)
   r04   5829e03        placement     -787       -4,676    -6.4     --       --        181,430   23,572
   r05   5829e03        placement     -1,115     -9,948    -4.7     --       --        181,430   23,572
         flow 00c81a8
   r06   5829e03        global route  -762       -6,032    -7.3     62,051   --        210,636   29,161
         flow ce2df1b
   r07   5829e03        global route  -588       -3,167    -10.6    31,851   --        206,771   28,876
         flow 5891dbd
   r08   5829e03        detailed      -1,263     --        -69.5    31,851   123,545   206,771   28,876
         flow d8e1285   route, one
                        pass; GDS
   r09   5829e03        placement     -649       --        --       32,712   --        --        --
         flow a31aa37   (CUGR trial)
   r10   5829e03        global route  -588       -3,167    -10.6    31,851   --        206,771   28,876
         flow cab63f4
   r11   5829e03        global route  -588       -3,254    -20.2    31,151   --        206,765   28,890
         flow a1db285   (two routes)
   r11   5829e03        detailed      -1,104     -6,690    -13.8    31,151   124,282   206,765   28,890
         flow a1db285   route, one
                        pass; GDS
   r12   5829e03        global route  -588       -2,486    -20.1    28,710   --        206,538   28,841
         flow af54e10   (two routes)
   r13   5829e03        global route  -467       -2,420    -22.0    28,884   --        --        --
         flow f868103   (first route,
         (branch)       stopped)
   r14   5829e03        global route  -510       -1,772    -19.0    15,466   --        206,616   29,093
         flow c30505b   (two routes)
   r14   5829e03        detailed      --         --        --       15,466   101,555   206,616   29,093
         flow c30505b   route, one
                        pass
   r15   5829e03        route repair  --         --        --       15,466   --        206,616   29,093
         flow 03a6963   on r14's
                        route
                        (stopped)
   r16   5829e03        global route  -505       -1,782    +4.2     16,198   --        206,331   29,069
         flow 66ce510   (two routes)
         (branch)
   r17   5829e03        global route  -510       -1,695    -4.2     15,413   --        205,547   28,983
         flow 22f1923   (two routes)
   r18   5829e03        detailed      -774       -2,729    -71.7    7,512    99,926    205,547   28,983
         flow 9b2ab6a   route, one
         (branch)       pass
   r19   5829e03        placement     -720       -2,104    -3.3     --       --        --        --
         flow f302d76   (stopped in
         (branch)       clock trees)
   r19b  5829e03        global route  -402       -1,646    -4.7     15,256   --        205,498   28,982
         flow 4f48dd4   (two routes)
   r19c  5829e03        global route  -449       -1,852    -19.0    15,450   --        205,498   28,982
         flow f063bfb   (two routes)
   r20   1afe90e        global route  -594       -2,508    +6.5     12,511   --        209,681   29,773
                        (first route,
                        stopped)
   r20b  1afe90e        global route  -460       -1,792    +3.8     11,134   --        209,687   29,775
         flow 3f6034c   (two routes)
   r21   47f57c8        clock trees   --         --        --       --       --        --        --
                        (stopped in
                        repair)
   r22   e3f424a        detailed      -596       -2,224    -44.2    17,140   107,028   210,922   29,876
                        route, one
                        pass
   r23   f24c7d0        global route  -533       -2,973    -23.5    31,032   --        211,727   30,007
                        (first route,
                        stopped)
   r24   f24c7d0        global route  -930       -4,202    -58.4    29,979   --        211,727   30,007
         flow 45a03f8   (two routes)
   r25   d58979c        global route  -535       -2,452    -84.1    21,741   --        210,900   29,882
                        (two routes)
   r26   ad15fe6        detailed      -1,405     -11,718   -85.5    50,373   159,717   --        --
                        route, one
                        pass
   r27   60738b0        repair        -565       -2,768    -2.7     --       --        --        --
                        (global route
                        running)
   ===== ============== ============= ========== ========= ======== ======== ========= ========= =====================

Records
-------

- r01_first_synthesis.rst
- r02_first_placement.rst
- r03_first_full_pass.rst
- r04_rtl_changes_placed.rst
- r05_synthesis_buffers_removed.rst
- r06_hold_and_congestion.rst
- r07_slot_srams_in_the_north_arm.rst
- r08_first_detailed_route.rst
- r09_mesh_and_hub_density.rst
- r11_clock_slew_and_route_repair.rst
- r11_detailed_route.rst
- r12_reset_trees.rst
- r11_whole_signoff.rst
- r13_setup_repair.rst
- r14_fanout_trees.rst
- r15_route_repair_trial.rst
- r16_second_fanout_pass.rst
- r17_register_tree_delay.rst
- r18_m2_pin_access_share.rst
- r19_sizing_and_synthesis_script.rst
- r20_calendar_wake_and_reset_mends.rst
- r22_held_write_mend_routed.rst
- r23_surge_mend.rst
- r24_grt_without_hold_repair.rst
- r25_paced_backlog_mend.rst
- r26_lowered_packing_mend.rst
- r27_lowering_turn.rst
