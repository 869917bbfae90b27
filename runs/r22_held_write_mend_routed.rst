.. ---------------------------------------------------------------------------
.. r22_held_write_mend_routed.rst  Held-write mend laid out and routed
.. ---------------------------------------------------------------------------

r22: the held-write mend, laid out and routed
=============================================

Run r22 lays out the change set of r20 with one more calendar mend, from an
empty build folder through detailed route, fill, GDS and the hand-off views.

Held insertion write
--------------------

An insertion write that meets a read-ahead on its SRAM port is held in a
register of its engine. On the RTL of ``47f57c8`` a held word whose slot the
search then took stayed in that register until the slot's read-ahead issued,
and the engine started nothing meanwhile. The read-ahead waits for room in the
pop buffer, which drains only while banks take releases, and a bank offers a
release only with room in its insertion queue. With the lag past the horizon,
the deferrals that waited for the held engine kept every bank waiting, the
insertion queues stayed full and the calendar stopped. The held word now moves
to the slot's entry of the read-ahead queue, which frees the engine, and the
read-ahead returns that word in place of the SRAM's (``grignan_calendar.sv``,
commit ``e3f424a``).

.. list-table:: New unit tests on the RTL before and after the mend
   :header-rows: 1

   * - Test
     - Before
     - After
   * - ``calendar_tb`` ``held_write``
     - ``no pop in 4,000 cycles after the banks resumed, 62 connections
       waiting`` (``47f57c8``)
     - ``PASS``, 113 pops and 113 descriptors, longest wait for a pop 19
       cycles
   * - ``calendar_tb`` ``base_turn``
     - ``connection 224 placed 0 times in 60 cycles after meeting the full
       slot 388, 21 deferrals`` (``39e19bb``)
     - ``PASS``, placed once in slot 389 three cycles after meeting the full
       slot 388

``base_turn`` drives a backward deferral onto the full slot after a standing
base, the case of the r20 change set that had no directed test. Both tests
run in ``make unit`` and so in CI.

Sign-off's function checks on ``e3f424a`` (``signoff run --only
design,bench,coverage,mutants``):

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_ack_per_kcycle=975 bench_release_per_kcycle=972
            bench_parked_offered_per_kcycle=857.9 bench_parked_release_per_kcycle=851.3
            bench_parked_mean_lateness=16.3

Two mutants in the new code survived: the queue entry's index bound (survivor
31) and the comparison that tells the newer queue entry from the older (survivor
108), and coverage finds the newer entry's branch never taken. Both change only
the move of a held word to the newer queue entry, and that move cannot happen.
A held word outlasts a cycle only while a read-ahead issues on its port, the
search takes no slot while two are queued, so a held word exists only beside at
most one queued slot and always goes to the older entry. A k-induction proof
with SymbiYosys on a copy of the calendar found the same: the held word never
meets two queued slots and the newer entry's word is never set. That copy had
the RTL's assertions removed, the clock gate as a wire, and the search results,
SRAM data, pop takes and time left free. A directed unit test that tries to
reach the state in 16 timings never reaches it. The two survivors are
therefore equivalent mutants, and the newer entry's word and valid flag (64
flops) are dead logic.

Bench drive timing
------------------

The bench's power comparison (``make power-runs``) was run on the synthesized
netlist of run r21 (commit ``47f57c8``, the RTL of r22 but for the held-word
move). Every bench run failed there while the RTL passed, each AXI4-Lite read
returning the word of the read before it:

.. code-block:: text

   BENCH ERROR cycle 390 now 373: STATUS (004) reads 47505453, expected 00000001   (regs)
   BENCH ERROR cycle 10748 now 10731: ACK_COUNT (100) reads 47505453, expected 00001c09   (workload)

The bench tasks drive the AXI4-Lite inputs from initial blocks, where Verilator
makes every assignment blocking, so whether a flop sampled a new input at the
edge that drove it depended on how Verilator ordered the model. In the RTL every
flop of the slave read the valid through a combinational term computed before
the bench ran, and in the netlist ``read_wait`` read it directly, so the read
waited one lite cycle too few and took the previous word. A real master changes
its outputs a clock-to-output delay after the edge. The bench now delays its
AXI4-Lite drives by 0.1 ns before the design (``cc0d1a1``). On the synthesized
netlist of r22 every bench run then passes, and the RTL runs pass with the same
results as before.

Layout
------

Run r21 built ``47f57c8`` from an empty build folder on 8 threads and was
stopped in its repair stage when the held-word move came in; its synthesis
(43,343 um2) equals r20's. Run r22 built ``e3f424a`` from an empty build
folder, every stage but the detailed route on 8 threads and the detailed route
on 12 (``make`` with ``NUM_CORES=8 ROUTE_CORES=12``), with a 32 GB swap file
added for the route. The bench change of ``cc0d1a1`` touches no stage's
inputs, so the stages of r22 are those of ``cc0d1a1`` too. Synthesis gives
43,473 um2 and 163,910 cells without buffers and ties by sign-off's size check
(r20: 43,343 um2 and 162,950). Its stages took the following times.

.. table:: Stage times of r22

   ============== ===========
   Stage          Minutes
   ============== ===========
   synthesis      11
   floorplan to   0.4
   scan swap
   placement      12
   clock trees    8
   repair         75
   global route   23
   detailed route 87
   final          0.6
   ============== ===========

The repair stage took 75 minutes against r20b's 27. Its first setup pass ended
at -446 ps after a long last stage, and the sizing pass of 200 iterations
reached -427 ps before detailed placement; the machine ran sign-off's mutants,
CI and the power comparison beside it, so the figure is not a measure of the
stage alone. Timed in each mode afterwards (placement parasitics, and the
second global route made again in a session of its own):

.. code-block:: text

   repair, func   worst slack max -444.07  tns max -2118544.00  worst slack min -8.33
   repair, bist   worst slack max -1059.95 (u_calendar.held_slot[11], from rst_n)
   repair, bist   u_axil.s_axil_rdata[10]$_SDFFE_PP0P_/D  -110.18 (lite_clk)
   first route    Total wire overflow: 18930   Total wirelength: 2706926 um
   second route   Total wire overflow: 17140   Total wirelength: 2703065 um
   second route, func  worst slack max -595.66  tns max -2223531.25  worst slack min -44.18
   second route, func  u_axil.wr_toggle$_SDFFE_PP0P_/D  -146.77 (lite_clk, from u_time_base.core_ready)

.. table:: r22 against r20b (SS, setup on clk in func; hold over both corners)

   ===============================  =========  =========
   Figure                           r20b       r22
   ===============================  =========  =========
   WNS after repair (ps)            -459.8     -444.1
   TNS after repair (ns)            -1,792     -2,119
   Hold after repair (ps)           +3.8       -8.3
   First route overflow             12,443     18,930
   Second route overflow            11,134     17,140
   Second route WNS (ps)            -613.3     -595.7
   Second route TNS (ns)            -2,087     -2,224
   Second route hold (ps)           -46.2      -44.2
   Instances after repair           209,687    210,922
   Cell area after repair (um2)     29,775     29,876
   ===============================  =========  =========

The overflow rose by 54% against r20b, whose placement and clock trees were
r20's. r22 differs from r20b in its whole placement and clock trees, in the
constraints those stages read (r20 placed with a hold exception on the reset
ports, removed in ``2d5ef9e``) and in the held-word registers and their
multiplexers in the calendar, which sits in the congested hub. Which of these
raised the overflow was not traced. The worst path at the second route runs
from bank 2's ``stage2_inflight[3]`` through 27 cells of the park decision into
``park_word[7]``, launched at 676.8 ps and captured at 580.9 ps, with 319 ps of
slew at the endpoint behind a 40 fF wire.

CI at ``cc0d1a1`` built synthesis and placement again from an empty folder on
8 threads, and both came out byte for byte equal to r22's (``synth.v`` and
``place.odb``), so the CI figures of the early sign-off run and the floorplan
check are r22's. The floorplan stage gives a die of 348.894 x 291.600 um and a
notch of 139.590 x 131.220 um, 40.01% x 45.00% of the die, with 54.3% of the
notched core used (section 11.1 of the specification):

.. code-block:: text

   floorplan: notch 139.590 x 131.220 um, 40.01% x 45.00% of the die
   floorplan: utilization of the notched core 54.3%
   check_floorplan: PASS

Detailed route
--------------

The route stage ran its one pass (workers of 5 x 5 global cells) on 12 threads
in 87 minutes, against 2 h 35 min on 8 threads for r18. The router's peak was
47.7 GB, and 3.8 GB of the swap file was in use at most. Its count through
the pass and after it:

.. code-block:: text

   Completing 10% with 7799 violations.
   Completing 50% with 59303 violations.
   Completing 90% with 75492 violations.
   Completing 100% with 82050 violations.
   [INFO DRT-0199]   Number of violations = 107028.
   [INFO DRT-0267] cpu time = 14:32:12, elapsed time = 01:23:29, memory = 44127.34 (MB), peak = 47650.27 (MB)
   Total wire length = 2355665 um.
   Total number of vias = 2759819.
   [INFO ANT-0002] Found 0 net violations.

.. table:: Violations after the pass by kind, r18 against r22

   ============================ ========== ==========
   Kind (router's count)        r18        r22
   ============================ ========== ==========
   All                          99,926     107,028
   Shorts, all layers and cuts  14,336     16,670
   End-of-line keep-out, M2     17,130     18,915
   Metal spacing, M3            10,008     10,630
   Wire length (um)             2,340,687  2,355,665
   Vias                         2,686,143  2,759,819
   ============================ ========== ==========

The densest 5 um bins of the router's report lie at x 25 to 40 um, y 165 to
185 um (479 violations in the densest), at the south mouth of the channel
between the first two north SRAMs, as on r14 and r18. The report lists at most
10,000 violations of each kind, so the map shows 51,262 of the 107,028.

Sign-off
--------

Sign-off was run on r22's final database, GDS and synthesized netlist from a
checkout of ``cc0d1a1`` beside the locked files, in lanes of ``signoff run
--only`` side by side, each with its own output folder, from 18:59 on. A
whole ``signoff run`` took 4 h 42 min on r11, more than was left of the
working session, so none was made. Each lane's verdict is SIGNOFF PARTIAL, as
for any ``--only`` run.

.. table:: Sign-off's checks on r22

   ============= ========= ===========================================================
   Check         Result    Figures
   ============= ========= ===========================================================
   lock          PASS      2 of 2
   size          OPEN      163,910 cells without buffers and ties against 150,000
   design        PASS      at ``cc0d1a1``
   bench         PASS      16 of 16 at ``cc0d1a1``
   coverage      PASS      99.91% of lines, 99.67% of branches
   mutants       PASS      26 of 30, 15 of 20 in control
   gatesim       PASS      24 of 24: every bench run on the synthesized and the final
                           netlist, from three random starts and from all ones
   equiv         PASS      27,176 of 27,176 registers proved equal to the synthesized
                           netlist
   rtl           PASS      27,144 of 27,144 registers' next states proved equal to
                           the RTL
   structure     PASS      7 of 7
   crossings     PASS      7 of 7
   placement     PASS      4 of 4, taps within 12.42 um of every cell
   macros        PASS      15 of 15
   grid          PASS      7 of 7
   power         PASS      101.2 mW on the workload at TT, 100% of pins annotated
   ir            PASS      1.45% on VDD, 1.94% on VSS against 2.4%, worst at the slot
                           SRAMs by the notch
   lvs           OPEN      2,369 shorts, VDD to VSS among them, from the routing
                           violations (r11: 2,603)
   parasitics    PASS      3 of 3
   corners       PASS      14 of 14
   slack         OPEN      setup -680.4 ps at SS in func (10,583 of 57,428
                           endpoints, -2,508 ns), -273.7 ps at TT, -60.8 ps at FF;
                           hold -49.3 ps at FF (62 endpoints, scan hops in bank 2);
                           bist -1,037.6 ps at SS from ``rst_n``
   electrical    OPEN      2,578 pins over the 320 ps slew limit at SS, worst 808 ps;
                           32 ports meet logic with no buffer
   routing       OPEN      11,989 shorts by sign-off's count; its rules item did not
                           finish (disk full)
   clocks        not done  the audit session stopped when the disk filled
   drc           not done  one window's deck run stopped when the disk filled
   sdc,          not done  the lane stopped when the disk filled
   constrained,
   exceptions
   ir, one feed  FAIL      2.51% on VSS against 2.4% with one feed point a bump
   point a bump            (r11: 2.48%); the target is judged with pad feeds above
   ============= ========= ===========================================================

The worst setup path at SS runs inside the slot search, from
``u_calendar.u_search.end_bit_upto[18]`` to ``wrapped_end[27]``; at TT and FF
it runs from bank 3's state SRAM into estimator 1's ``s1_rtt[6]``. The hold
misses are scan hops from bank 2's ring-buffer entries into ``stage2_ring``,
the endpoints that the second global route already showed at -44 ps. In mode
``bist`` every path from ``rst_n`` through the bypass into the calendar's
registers misses, as before the layout. Against r11's whole run, setup is
424 ps better at SS with half the failing endpoints, the slew misses fell from
3,329 to 2,578, and LVS shorts from 2,603 to 2,369.

At 19:55 the disk filled: the build folders of earlier runs, the power
comparisons' activity files and sign-off's outputs took the 93 GB free at the
start of the session. The clocks audit, one DRC window, one routing tile, the
lane of sdc, constrained and exceptions, and ``make power-runs`` on the
hand-off netlist stopped there without a result. Those results are missing,
not passed. The old build folders were removed afterwards.

Own checks on r22: ``make vt-share`` on ``final.v`` passes (13.1% SLVT of
204,993 cells), and ``make scan-shift`` on the hand-off netlist passes through
all 16 chains in 2,078 shift cycles. The hand-off views (LEF, Liberty at SS,
TT and FF, SPEF, SDC and netlist) were written, each corner in a session of
its own.

.. figure:: r22_route.png

   Run r22 after its one detailed-route pass, layers M4 to M7, drawn from
   ``final.def``: 348.9 x 291.6 um with the notch at the north-east corner.

.. figure:: r22_drc_map.png

   The router's violations on r22 in 5 um bins, white for none and dark red
   for the densest (479). The report lists at most 10,000 of each kind, so
   the map shows 51,262 of the 107,028.

Not checked
-----------

- No whole ``signoff run`` was made on r22, and no ``make signoff``. The
  record check was therefore not run, and ``runs/signoff.csv`` still holds
  r11's figures.
- The clocks, DRC, sdc, constrained and exceptions checks and the power
  comparison on the hand-off netlist have no result on r22 (disk full). The
  power comparison on r22's synthesized netlist passes by 0.6% (40.33 mW for
  the workload against 40.08 mW for the parked-load phase of ``pacing``),
  with no clock tree and no wires.
- The rise in global-route overflow against r20b was not traced to a cause.
- The held-word mend was checked by the unit benches, the top-level bench,
  the gate simulations and sign-off's proof of the final netlist against the
  RTL; the newer queue entry is dead logic, shown by a proof on a reduced
  copy of the calendar with stubs, not on the whole block.
- The bench's reset, JTAG and test-mode drives at an exact edge keep the
  race that the AXI4-Lite drives had.
