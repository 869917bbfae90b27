.. ---------------------------------------------------------------------------
.. r27_lowering_turn.rst  Lowered requests placed by a turn below the horizon
.. ---------------------------------------------------------------------------

r27: lowered requests placed by a turn below the horizon slot
==============================================================

The calendar of ``ad15fe6`` placed a bank request lowered to the horizon in the
horizon slot and, while the base stood still, let it take a free engine's slot
among the three below. Its engines were offered the requests from the horizon
slot down, and a request that one engine granted was withheld from the next.
Two faults were measured on it. Under load (b) of the paced-backlog phase
(gaps of about 900 cycles, rates over 20,000 cycles) it gave 972 ACKs and 977
releases per 1,000 cycles at the first-post delays 3, 7 and 23 of the bench's
``paced`` test, below the floors of 973 and 976. And the claim chain of its
engine arbitration lengthened the calendar's paths: setup after repair fell
from -535 ps (r25, ``d58979c``) to -1,405 ps (r26).

Commit ``ffa9b0d`` places a lowered request when it is registered, by a
lowering step of 0 to 3 slots below the horizon slot: while the base moves,
the step is the number of lowered requests that come before the bank in a
turn starting at bank ``now[1:0] + 2``; while the base stands still it is the
bank number (specification, section 7.3). Each engine again serves only the
targets whose low two bits name it, so the claim chain and the reach lookups
are gone. The pop buffer keeps four words. Commit ``60738b0`` writes the steps
with fixed indices, because the variable index of ``ffa9b0d`` synthesized to
24 logic loops (below), and makes ``make synth`` stop on a logic loop. Run r27
lays out ``60738b0`` from an empty build folder.

Test
----

Runs ``collide``, ``unspread`` and ``reset_core`` now end with load (b) at
first-post delays 3, 7 and 23 (``paced_backlog_phase`` with its own random
stream; ``smallgain`` keeps delay 1). Delay 3 starts the first posts two cycles
after delay 1. With the bench of ``60738b0`` (``+verilator+seed+1``):

.. code-block:: text

   calendar of ad15fe6, +test=collide
   paced backlog b3: 972 ACKs and 977 releases per 1000 cycles, s_ack_tready low in 0 cycles
   BENCH ERROR cycle 43228 now 26571: paced backlog b3: 972 ACKs per 1000 cycles, floor 973
   BENCH FAIL 1 errors
   (unspread, b7, and reset_core, b23: the same figures and one error each)

   RTL of 60738b0, the same three runs
   paced backlog b3: 989 ACKs and 990 releases per 1000 cycles
   paced backlog b7: 989 ACKs and 990 releases per 1000 cycles
   paced backlog b23: 989 ACKs and 990 releases per 1000 cycles
   BENCH PASS (each)

In every paced-backlog phase the wait for the last first post ends at once,
because connection 1023 already holds the bytes of the first access after
reset; the lead-in of 6,000 cycles therefore counts from the offer of the first
posts, not from the last one taken. The test's comment says so; the phase was
not changed.

Trials
------

Each trial changed only the calendar (and, where named, the pop buffer's
words) and was built with the Verilator bench of ``60738b0``. Load (b) is the
``paced`` test at first-post delays 0 to 23 (``+verilator+seed+1``); the table
gives the lowest ACK and release figures over the 24 delays and the number of
delays below either floor. The workload is the sign-off run at seed 1. The surge
is the fewest descriptors in a judged window of ``stall``'s surge phase
(floor 800), over surge seeds 1 to 3 where more than one was run
(``+surge_seed``, added for these probes).

.. table:: Placement trials (ACKs/releases per 1,000 cycles)

   ==============================================  ========  ========  =========  ===========
   Calendar                                        Load (b)  Below     Workload   Surge
                                                   lowest    floor
   ==============================================  ========  ========  =========  ===========
   ``f531a9a``, before the surge mend              984/985   0         975/972    373
   ``d58979c``, lane below the horizon             955/951   15        967/966    903
   ``ad15fe6``                                     972/977   3         978/985    906
   ``ad15fe6``, three words                        955/960   12        974/978    907 to 921
   Horizon slot only                               969/967   3         987/986    609 to 788
   Horizon slot only, three words                  984/985   0         972/970    553 to 586
   Lane while the base stands still                959/967   10        980/980    916
   As above, lowered deferrals forward             959/967   10        980/980    916
   Lane after 4 standing cycles                    938/942   23        984/988    764
   Lane after 16 standing cycles                   968/964   6         983/988    583 to 744
   Turn in bank order, also while standing         967/967   9         971/972    890
   Turn in bank order                              951/951   6         986/984    906 to 911
   Turn in bank order, three words                 938/932   16        950/943    897 to 908
   Turn from bank ``now[1:0]``                     988/988   0         954/952    903 to 915
   Turn from bank ``now[1:0] + 1``                 942/942   6         984/972    898
   Turn from bank ``now[1:0] + 2`` (``60738b0``)   989/990   0         975/980    924 to 928
   Turn from bank ``now[1:0] + 3``                 956/958   6         965/968    907
   Turn from bank ``base_time[1:0]``               963/967   12        973/960    909
   Turn from bank ``now[1:0]``, reversed           950/952   12        984/982    897
   Turn from ``now[1:0] + 2``, three words         946/948   12        958/960    902 to 915
   ==============================================  ========  ========  =========  ===========

"Lane" places a lowered request in the horizon slot less its bank number;
"turn" is the rule of ``60738b0``. The turn from bank ``now[1:0] + 2`` was
chosen as the only trial that meets load (b) at all 24 delays and the surge
together. It does not keep the workload's figures at seed 1: 975 and 980
against 978 and 985 on ``ad15fe6``. Over seeds 1 to 6 of the workload run
(``+verilator+seed+N``), ``ad15fe6`` gives 959 to 978 ACKs and 971 to 985
releases, and the turn 968 to 982 and 968 to 980; the sign-off figure is
seed 1's.

At other phases the fault stays. Over delays 32 to 127 (96 probes, same
bench), ``60738b0`` falls below the floors at 17 delays, lowest 952 ACKs and
954 releases (delays 36, 40, 47, 67, 75, 76, 78, 80, 104, 108, 111, 112, 115,
116, 119, 123 and 127), and ``ad15fe6`` at 10, lowest 950 and 955. Those runs
count about 1,000 parks in the window against about 500 at the good phases:
the loop of gaps past the horizon, parks and late wakes is still reached,
at other phases. Load (b) at every start phase is therefore not met, and the
bench's three new phases do not show it.

With the same bench, the 12 sign-off runs all pass on ``60738b0``: workload
975/980, load (a) 996/996 (``ad15fe6``: 997/998), load (b) at delay 1
992/992 (986/988), load (c) 1,000/993 (1,000/994), surge fewest 928 (906),
parked load 847.1 of 857.6 offered, 18.5 cycles late on average.

Synthesis and timing
--------------------

``make synth`` (ORFS, Yosys with ``read_slang``) of ``ffa9b0d`` reported 24
logic loops through the ``$bwmux`` cells of the step assignment
(``found logic loop in module grignan_calendar``), and sign-off's mutant lane
could not build its model ("Network contains a combinational loop"). With the
new guard in the Makefile, ``make synth`` on the RTL of ``ffa9b0d`` stops with
``synthesis found a combinational loop in the RTL``; on ``60738b0`` the log
reports none.

The synthesized netlists were timed with OpenSTA at SS, the ``func``
constraints and ideal wires (no parasitics):

.. table:: Synthesized netlists at SS, ideal wires

   ===========================  ===========  ===========  ===========
   Figure                       ``d58979c``  ``ad15fe6``  ``60738b0``
   ===========================  ===========  ===========  ===========
   worst slack, ps              -71.6        -138.6       -61.8
   total negative slack, ns     -0.23        -74.3        -0.95
   failing endpoints            6            2,393        48
   calendar occupancy bits, ps  +47.5        -64.1        +0.5
   slot SRAM addresses, ps      +51.2        -94.1        -6.9
   ===========================  ===========  ===========  ===========

The worst occupancy path of ``60738b0`` runs from ``spare_valid`` through the
spare room and the engine grant to the occupancy set (1,068.8 ps); the worst
slot-SRAM address path from the ACK ingress's held bank through the banks'
release offers, the release unit's choice over the four pop-buffer words and
the read-ahead issue (1,034.9 ps). Both stay longer than on ``d58979c``, whose
pop buffer held three words; with three words the trials above fall below the
floors of load (b) at 12 or more delays. The calendar's paths are therefore not
back to their length before ``ad15fe6``.

Sign-off's size check on this synthesis counts 162,690 cells without buffers
and ties (printed as 1.6269e+05; r26: 169,400; r25: 162,750) against at most
150,000.

Power runs
----------

``make power-runs`` on r27's ``synth.v`` with the bench of ``60738b0``: every
bench run passes at gate level, and the workload draws 39.91 mW over its
window against up to 42.01 mW in ``regs`` (load (c)), 41.84 mW in
``smallgain``, 41.50 mW in ``reset_lite``, 40.92 mW in ``collide`` and
``reset_core``, 40.89 mW in ``unspread`` and 40.18 mW in ``pacing``, so the
own check fails as on r26 (42.86 against 41.50 mW).

Layout
------

Run r27 built ``60738b0`` with ``make NUM_CORES=8 ROUTE_CORES=8 grt`` from an
empty build folder (flow of ``60738b0``), beside CI and the power runs, so the
stage times are not a measure of the stages alone. A first start on
``ffa9b0d`` was stopped in its placement stage when its synthesis log was
found to report the logic loops above.

.. table:: Stage times of r27

   ============== ===========
   Stage          Minutes
   ============== ===========
   synthesis      about 14
   floorplan to   about 13
   placement
   clock trees    about 9
   repair         about 57
   ============== ===========

The clock-tree stage's own report, with both corners loaded, reads ``worst
slack max -1314.62`` and ``worst slack min -90.23``. The repair stage removes
499 buffers, inserts 1,437 for slew and capacitance and 5,491 for hold, and
then repairs setup in ``func``. Its log reads (columns: pass, WNS in ps, total
negative slack at the start points in ps, violating endpoints, worst
endpoint):

.. code-block:: text

   first setup pass, start     -813.577  -1609856.5  12918  g_bank[3].u_bank.u_state_buffer.g_entry[1].u_gate.u_icg/ENA
   first setup pass, end       -734.701  -1555773.6  12918  u_calendar.u_search.wrapped_end[14]
   sizing pass, start          -683.727  -1201251.5  12240  u_calendar.u_search.wrapped_full[29]
   sizing pass, end            -566.440  -1071158.8  12052  g_estimator[0].g_used.u_estimator.s1_rtt

Timed after the repair stage at placement parasitics, one corner a session
(OpenSTA, ``func`` SDC, slow Liberty for setup and fast Liberty for hold),
once with ``test_mode`` held at 0 as the ``func`` SDC sets it, as r25 was read,
and once with the test-mode cases unset as the flow's stages time it, as r26
was read:

.. code-block:: text

   repair, SS, test_mode 0      worst slack max -564.73    tns max -2767727.75
                                bank 2 stage1_op[1] -> estimator 0 s1_rtt[9]
   repair, SS, cases unset      worst slack max -1142.11   tns max -11197999.00
                                rst_n -> u_calendar.return_forward_word[5]
   repair, FF, cases unset      worst slack min -2.74 at g_bank[3].u_bank.u_state_sram wd_in[84]

In ``func`` the worst endpoints are estimator 0's first stage, as on r25
(-534.80 ps at ``s1_rtt[1]``), and the calendar's occupancy bits are no longer
among them. Setup after repair is still 30 ps worse than r25's, so the
issue's bound of -535 ps is not met. With the cases unset the worst paths start
at ``rst_n`` and run through the test-mode bypass and the reset tree into the
calendar's read-ahead registers, the reset path that the README lists for mode
``bist``; r26's -1,404.75 ps was read that way, and r25's -534.80 ps was not,
so the two figures of the README's earlier rows are not alike.

The global-route stage started at 19:47 and had not finished when this
record was written; its figures are not part of r27.

Not done in r27: the global-route stage and therefore the congestion map,
the detailed route, fill, GDS and views; timing read one corner a session;
sign-off's layout lanes. CI at ``60738b0`` (``.ci/run`` on a clean clone, empty
HOME, rc 0 in 2,848 s) builds its own placement of the same RTL and runs
sign-off's early lanes on it: placement, exceptions, constrained (26 of 26)
and SDC (30 of 30) pass. Its function lanes pass design, bench, coverage and
mutants (26 of 30 and 15 of 20). The last layout that finished is r26
(``ad15fe6``), and the last layout that sign-off judged is r24 (``f24c7d0``).

.. figure:: r27_cts.png

   Run r27 after the clock-tree stage, layer M1 only, drawn from a DEF of
   ``cts.odb`` with ``scripts/layout_picture.py``: 348.9 x 291.6 um with the
   notch at the north-east corner. The rails fill the core; the narrow hatched
   rectangles are the SRAM macros and the large one is the notch.
