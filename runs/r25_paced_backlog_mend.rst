.. ---------------------------------------------------------------------------
.. r25_paced_backlog_mend.rst  Calendar placement under a lasting backlog
.. ---------------------------------------------------------------------------

r25: exposed requests kept off the backlog frontiers
====================================================

The surge mend of ``f24c7d0`` let an exposed bank request start at its
engine's backlog frontier. Under a lasting backlog the frontiers run down
toward the base, so those requests were placed a few slots after the base and
popped before their due times. An early pop sends nothing but takes its
release cycle, and the connection is inserted again, exposed, at a frontier.
Commit ``48f3672`` places every exposed bank request in the horizon slot less
its bank number, as before the surge mend, and keeps the frontiers for
backward deferrals alone. Commit ``d58979c`` keeps the lane of a lowered bank
request in every cycle, as ``f24c7d0`` has it. Run r25 lays out that RTL from
an empty build folder.

Test
----

The bench has a paced-backlog phase with three loads (runs ``smallgain``,
``reset_lite`` and ``regs``). After a core reset, 1,024 connections each get a
post of 49,152 bytes, one per cycle, posts of 32,768 bytes keep every
connection supplied, ``m_desc_tready`` stays high, and one ACK is offered per
cycle, to the banks in turn. Each connection paces at about 500 cycles, so
about two releases per cycle are wanted and the base lags past the horizon
throughout.

.. table:: Paced-backlog loads

   ====  ======================================================  =========================
   Load  ACK of each descriptor                                  Window (cycles)
   ====  ======================================================  =========================
   (a)   494 cycles after it                                     20,000 from 6,000 after
                                                                 the last first post
   (b)   894 cycles after it (gaps of about 900 cycles)          10,000 from 6,000
   (c)   as (a), every ACK turn without a due ACK filled by a    10,000 from 5,000
         duplicate ACK to a random connection of that bank
   ====  ======================================================  =========================

Each load fails below 973 ACKs or 976 releases per 1,000 cycles, the
workload's figures on the RTL of run r19, before the calendar mends. On the RTL of ``d705b56`` the phase
fails on every load: (a) 856 ACKs and 843 releases, with 1,494 early pops and
2,035 deferrals in the run; (b) 841 and 798; (c) 1,000 and 727.

Trials
------

Each trial below changed only the placement in ``grignan_calendar.sv`` and was
run with the bench of ``f992849`` or ``ca75dcd`` (which shortened the windows
of loads (b) and (c) to 10,000 cycles) on Verilator. The workload figures are
those of seeds 1 to 4 (``+verilator+seed+N``, seed 1 being the one that
sign-off's bench uses). The surge column gives the fewest descriptors in a
judged window of the surge phase of ``stall`` (floor 800), and the last column
the longest stretch without a descriptor while connections wait in trial 1 of
``calendar_tb deferral_loop``.

.. table:: Placement trials (ACKs/releases per 1,000 cycles)

   ============================================  ===========  ===========  ===========  ======================  =======  =======
   Placement                                     (a)          (b)          (c)          Workload, seeds 1 to 4  Surge    Loop
   ============================================  ===========  ===========  ===========  ======================  =======  =======
   ``f531a9a``, before the surge mend            991/992      986/987      1,000/990    975/972, 977/974,       373      --
                                                                                        973/972, 977/974        (fails)
   ``d705b56``                                   856/843      697/685      1,000/733    967/966 (seed 1 only)   903      89
   Frontiers removed, lowered lane kept          987/987      987/988      1,000/984    967/966, 962/962,       903      --
                                                                                        956/960, 951/948
   Frontiers removed, no lowered lane            991/991      986/987      1,000/989    972/970, 969/972,       562      --
                                                                                        973/974, 972/974        (fails)
   Deferral frontiers, no lowered lane           991/991      984/986      1,000/989    972/970, 969/972,       572      15
                                                                                        973/974, 972/974        (fails)
   Deferral frontiers, lowered lane while the    986/987      973/976,     1,000/986    962/972, 969/971,       917      9
   base stands still                                          955/962                   968/972, 972/976
                                                              (10,000)
   Deferral frontiers, lowered lane after one    990/991      957/964      1,000/984    973/974, 969/973,       913      14
   cycle of waiting                                                                     961/966, 973/973
   Lanes counted among the waiting requests      986/985      985/985      1,000/984    961/965, 954/959,       900      --
   (frontiers removed)                                                                  959/962, 964/963
   Lane turned with the cycle (deferral          989/989      966/968      1,000/977    962/967, 967/969,       922      7
   frontiers)                                                                           962/967, 964/967
   Deferral frontiers, lowered lane kept         987/987      986/987      1,000/982    967/966, 962/962,       903      7
   (``d58979c``)                                                                        956/960, 951/948
   ============================================  ===========  ===========  ===========  ======================  =======  =======

Load (b) of the rows before ``ca75dcd`` was taken over 20,000 cycles; the
second figure of the row whose lane follows a standing base is sign-off's
coverage run of the 10,000-cycle window, which started the load at a different
cycle. With the frontiers removed altogether, a deferral walks one full slot
per three cycles again: with the lane taken only while the base stood still,
trial 1 of ``deferral_loop`` went 401 cycles without a descriptor while its
four spares walked and the banks, whose insertion queues were full, offered no
release (89 cycles on ``d705b56``). Keeping the frontiers for deferrals brings
that to 7 cycles.

The lowered lane is what the surge needs: without it the lowered requests of
all four banks meet one engine, and the surge phase falls to 562 and 572
descriptors in a window. It costs the workload 5 ACKs and 4 releases per
1,000 cycles at seed 1 against the placement without it, and 12 and 13 on the
mean of seeds 1 to 4. Every trial that
took the lane only in some cycles lost load (b) or the workload, and the
cause of that loss was not traced. The RTL of ``d58979c`` therefore keeps the
lane in every cycle, meets the three paced loads and the surge, and leaves the
workload where ``d705b56`` had it, below the 975 ACKs and 972 releases of the
RTL before the surge mend.

Sign-off's function checks
--------------------------

Sign-off's function lanes were run at ``05dd249``, which holds the RTL of
``d58979c`` and the bench of ``777f9fc`` (``signoff run --only
lock,design,bench,coverage,mutants``):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
           note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     12 of 12 items passed
   PASS  mutants      2 of 2 items passed
           all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
           control: 75 % (at least 70), 15 of 20 caught
   figures: bench_ack_per_kcycle=967 bench_release_per_kcycle=966
            bench_backlog_a_ack_per_kcycle=987 bench_backlog_a_release_per_kcycle=987
            bench_backlog_b_ack_per_kcycle=986 bench_backlog_b_release_per_kcycle=987
            bench_backlog_c_ack_per_kcycle=1000 bench_backlog_c_release_per_kcycle=982
            bench_parked_offered_per_kcycle=857.9 bench_parked_release_per_kcycle=850.2

Coverage reads 99.91% of lines (2,202 of 2,204) and 99.68% of branches (927 of
930). The mutant survivors are those of ``0e32551``. An earlier run of the same
lanes at ``264701e`` (RTL of ``48f3672``) failed the bench on load (b), which is
how the lane taken only while the base stands still was found short. A run at
``d58979c`` passed lock, design, bench and coverage, and its mutants check
stopped with an error because the rerun of ``wrap`` left an empty log while the
machine was loaded; the run at ``05dd249`` passed. The bench's
twelve runs take 53 s together by sign-off's count, over the 40 s that its
function help asks for. Caching the scoreboard's history figures (``777f9fc``)
took about 6 s off with every log unchanged line for line; the rest is the
design's own simulation, and no check or stimulus was shortened.

Power of the runs
-----------------

``make power-runs`` on r25's synthesized netlist with the bench of
``777f9fc`` (zero-delay gate simulation, OpenSTA at the typical corner) passes
every bench run at gate level, and fails the own check that the workload is
the highest run:

.. code-block:: text

   test=workload     PASS  10800 cycles   40.53 mW
   test=smallgain    PASS  35006 cycles   41.58 mW at 18203 ns
   test=reset_lite   PASS  21814 cycles   41.23 mW at 18203 ns
   test=regs         PASS  22780 cycles   41.11 mW at 13652 ns
   test=pacing       PASS 105926 cycles   40.01 mW
   FAIL test=smallgain reaches 41.58 mW at 18203 ns, workload 40.53 mW

The three highest windows lie in the paced-backlog loads, where an ACK or a
release goes in nearly every cycle.

Layout
------

Run r25 builds ``d58979c`` from an empty build folder on 8 threads (``make``
stage by stage with ``NUM_CORES=8``); the later commits touch no stage's input.
A first start from ``48f3672`` was stopped in its repair stage when load (b)
fell short on that RTL. The machine ran the bench trials, sign-off's function
lanes and CI beside it, so the stage times are not a measure of the stages
alone.

.. table:: Stage times of r25

   ============== ===========
   Stage          Minutes
   ============== ===========
   synthesis      21
   floorplan to   0.5
   scan swap
   placement      13.5
   clock trees    7.5
   repair         66
   global route   17
   ============== ===========

Synthesis gives 162,750 cells without buffers and ties by sign-off's size
check (printed as 1.6275e+05; r23: 163,950), so removing the lane distances
saves about 1,200 cells. Sign-off's early run on the placed database
(``signoff run --early``) passes lock, placement, exceptions, constrained (26
of 26) and SDC (30 of 30).

Timed after the repair stage at placement parasitics in mode ``func``, one
corner a session (OpenSTA, ``func`` SDC, slow Liberty for setup and fast
Liberty for hold):

.. code-block:: text

   repair, SS   worst slack max -534.80   tns max -2452332.75
   repair, SS   g_estimator[0].g_used.u_estimator.s1_rtt[1]$_SDFF_PP0_/D  -534.80
   repair, FF   worst slack min -84.14 at u_regs.tick_shift[1]$_SDFFE_PP0P_/D
   repair, SS   worst slack min -16.03 at u_calendar.pop_valid[6]$_SDFF_PP0_/D

The repair stage's own report, with both corners loaded in one session, reads
-1,121 ps at ``u_calendar.held_slot[2]`` and hold -21.6 ps; the same endpoint
reads -486 ps with the slow corner alone. The setup figure is r23's (-532.6 ps,
estimator 1's first stage behind bank 3's state SRAM there, estimator 0's
behind bank 0's ring SRAM here), so the mend neither costs nor gains timing.

The global-route stage took 17 minutes. Its second route and the stage's own
report, with both corners loaded:

.. code-block:: text

   second route   Total wire overflow:   21741
   second route   worst slack max -1113.03   tns max -13554653.00   worst slack min -43.90
   second route   max slew: _319285_/A1  limit 320.00  slew 1365.69

The same route made again in a session with the slow corner alone (``func``
SDC, global-route parasitics) reads:

.. code-block:: text

   second route, SS   worst slack max -858.14   tns max -3215928.50   worst slack min -39.63
   second route, SS   g_bank[2].u_bank.stage2_ring[39]$_SDFF_PP0_/D  -858.14

r24's record gives -930 ps and -4,202 ns at its second global route, read in a
session of its own whose corner set it does not state, so the two are not
strictly alike.

.. table:: r25 against r23 and r24 (SS, setup on clk in func)

   ===============================  =========  =========  =========
   Figure                           r23        r24        r25
   ===============================  =========  =========  =========
   WNS after repair (ps)            -532.6     --         -534.8
   TNS after repair (ns)            -2,973     --         -2,452
   First route overflow             31,032     31,032     23,089
   Second route overflow            --         29,979     21,741
   Instances after repair           211,727    211,727    210,900
   Cell area after repair (um2)     30,007     30,007     29,882
   ===============================  =========  =========  =========

r24 is r23's repair database taken on, so their repair figures are shared. The
second route overflows by 27% less than r24's but still by 4,601 more than
r22's. The flow's rule starts a detailed route only with no overflow and
timing nearly met. The layout script went on into the detailed route, as it
did for r24, and that route had not finished when the session's time for
runs ran out, so r25 has no routed database, GDS, views or sign-off run of
its layout. The last layout that finished is r24 (``f24c7d0``, flow
``45a03f8``), whose record gives its sign-off lanes.

.. figure:: r25_repair.png

   Run r25 after the repair stage, layer M1 only, drawn from a DEF of
   ``repair.odb``: 348.9 x 291.6 um with the notch at the north-east corner.
   The rails fill the core; the hatched rectangles are the SRAM macros.

Not checked on r25: the congestion map (``make congestion-map``), the modes
``shift`` and ``bist``, hold at the second global route with the fast corner
alone, gate simulation and equivalence of the netlist (sign-off's gatesim,
equiv, rtl, structure and crossings checks read the final database, which r25
does not have), and every layout check of sign-off.
