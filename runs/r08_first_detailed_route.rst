.. ---------------------------------------------------------------------------
.. r08_first_detailed_route.rst  The first detailed route inside the machine's memory
.. ---------------------------------------------------------------------------

r08: the first detailed route
=============================

Run r08 took the global route of run r07 (RTL ``5829e03``, flow ``5891dbd``
up to the global route, its databases unchanged, as ``sha256sum -c`` on each
stage's input hashes showed) through one detailed-route pass with the
route stage of this commit, on 8 threads.

Why the r07 route ran out of memory
-----------------------------------

The r07 route log had been written through a buffer, so that it stopped at
the guide queries while the router was already routing. With the logs now
written line by line (``stdbuf -oL``), a run at four threads showed pin
access (1,168 unique instances, 2 minutes at 1.5 GB), track assignment
(5.8 GB) and then the first pass growing by about 1.1 GB a minute::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:15:38, memory = 25305.29 (MB).

A second four-thread run with the C library's allocator limited to two
arenas and a fixed mmap threshold grew at the same rate, so the growth was
not allocator fragmentation. The router's source (FlexDR, the search and
repair loop) keeps every worker of a batch in memory until the batch ends:
the first pass cuts the core into workers of 7 x 7 global-routing cells
(87 x 73 = 6,351 workers of 0.57 um cells), deals them to four checkerboard
sets and each set into batches of up to 1,024 workers. At about 25 to 31 MB a
worker, a batch of 1,024 over the dense west and hub of the core needed more
than the 42 GB left beside the design, at four threads as at eight.

The route stage now runs the first pass as a single step
(``detailed_route -single_step_dr``, then ``drt::step_dr``) with the router's
own first-pass arguments except the worker size, 5 x 5 cells in place of
7 x 7: 122 x 102 = 12,444 workers, each covering about 0.7 of the area of a
standard one with the router's 2 um margin, so that a batch of 1,024 holds
about a third of the design that a standard batch held.

Result
------

The pass ran from 15:26 to 18:51 (3 h 25 min wall, 24 h 37 min of CPU in
the pass itself). Its log gave::

       Completing 10% with 9339 violations.
       elapsed time = 00:08:41, memory = 32417.87 (MB).
       Completing 50% with 77805 violations.
       elapsed time = 00:55:06, memory = 36463.49 (MB).
       Completing 90% with 92311 violations.
       elapsed time = 02:39:11, memory = 47017.80 (MB).
       Completing 100% with 97189 violations.
       elapsed time = 03:18:26, memory = 40806.86 (MB).
   [INFO DRT-0199]   Number of violations = 123545.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      1      0      0      0      2      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0      0   4487      0   2201      0    953      0    287      0
   EOL                  0      0   1174      0   1424      0   2032      0    472      0    221      0     28
   Metal Spacing      651      0   1563      0  11992      0   6450      0   1603      0   1742      0     66
   Recheck             24      0   7216      0   9973      0   6467      0   1953      0    627      0     96
   Short                0      1   1503    171   6142    200   8402    253   1114    108   3876     23     90
   eolKeepOut           0      0  18210      0   5027      0  11236      0   2291      0   1106      0     87
   Total wire length = 2598129 um.
   Total number of vias = 2805805.
   [INFO ANT-0002] Found 0 net violations.

The first batches, over the west of the core, held 32 to 33 GB. The batches
over the hub west of the notch's inner corner took the longest (the pass
stood at 60% to 90% for 80 minutes) and the most memory, since they also
carried the markers and wires of the batches before them. At 17:56 the
process held 48.3 GB of the machine's 48.3 GB, after the kernel had ended
the CI run beside it (whose processes were given the higher OOM score for
that case). To save the pass, a 16 GB swap file was added to the machine at
17:58 and removed once the pass had ended; up to 5.2 GB of it was used. The
process's peak resident size was 48.8 GB (``/usr/bin/time -v``). So the
route stage as committed does not fit this machine without swap either:
the first pass needs a clean global route, or smaller workers still, before
it is repeatable here.

The violations are shorts and spacing on M3, M4 and M6, and the end-of-line
keep-out on M2 and M4. The router's report file lists 54,038 markers against
the 123,545 violations that its log counts; the difference was not looked
into. Counted in 50 um bins
by their centres, they are densest in the band just under the north row of
SRAMs (y 150 to 200 um: 4,977 in the westmost bin, 3,179 to 3,588 in the
next two) and under the notch (y 100 to 150 um, x 200 to 346 um: about
3,760 a bin); the box over the hub (x 110 to 210, y 125 to 200 um) holds
16% of them on 9% of the core. The wire length,
2,598,129 um, is 12% under CUGR's estimate of 2,939,034 um. No further pass
was run: each pass of the standard schedule repeats the work of the first,
and with 123,545 violations the schedule's later passes would not converge
inside a session.

The final stage placed 344,794 fill and decap cells and wrote the final
database, DEF and netlist; the GDS was streamed from it (366 MB) with the
two SRAM kinds left as empty cells, as the kit has no layout for them.

The hub density attempt
-----------------------

The fourth attempt at the overflow of run r07, a placement density limit of
45% over the hub, had stopped in placement on DPL-0033. Its log names the
560 instances that failed the check that they stand in rows: all are taps
(``TAP_TAPCELL_ROW_454_6667`` and on). The blockage had been made in the
floorplan ahead of tapcell, which then cut the rows at its edges. On the
branch ``flow-d`` the blockage is now made in the placement stage, just
before global placement, and removed before legalization, with the
floorplan, grid and scan databases of r07 unchanged. That run passed global
placement and electrical repair beside the r08 route; it was stopped during
timing repair at 16:55, when the route needed the machine's memory, and has
no global route yet. It is not merged.

Timing with extracted parasitics
--------------------------------

The views stage extracted the routed layout (200,773 nets, 2,360,985
resistor segments) and timed mode ``func`` at each corner in a session of
its own. Against run r07 after repair (placement parasitics) and at its
global route:

.. table:: Worst slack of ``clk``, mode ``func``

   ===================== ========== ========== =====================
   Figure (ps)           r07 repair r07 global r08 routed, extracted
   ===================== ========== ========== =====================
   Setup, SS             -588       -908       -1,263.4
   Setup, TT             --         --         -780.6
   Setup, FF             --         --         -542.3
   Hold, SS              --         --         -56.6
   Hold, TT              --         --         -65.0
   Hold, FF              -10.6      -44        -69.5
   ===================== ========== ========== =====================

The routed layout carries the detours and shorts of a route with 123,545
violations, so these figures say how far the design is from closure, not
what a clean route would give. No timing repair was run after the route.

Sign-off on the routed layout
-----------------------------

``make signoff`` was not run: the route took until 18:51, and a whole run
with the own checks (the power comparison of every bench run alone takes
about 1.5 hours) would not have ended inside the session. Instead three
groups of the sign-off command ran side by side on the r08 database and
GDS, each with its own output folder, while CI ran on a clean clone:
``signoff run signoff/grignan.toml --only layout``, ``--only timing`` and
``--only decks``, 4 cores each. Their lines were:

::

   layout:  PASS  placement    4 of 4 items passed
            PASS  macros       15 of 15 items passed
            PASS  grid         7 of 7 items passed
            N/A   antenna      the kit has no antenna rules
            FAIL  power        4 of 5 items passed
                  fail pending/*: nothing fails under the pending row grignan:power: remove the row
            OPEN  ir           0 of 2 items passed
                  fail drop/VDD: 3.7541 % (at most 2.4), 26.3 mV at u_calendar.g_sram[3].u_slot_sram.u_macro (198.71, 224.208)
                  fail drop/VSS: 4.6199 % (at most 2.4), 32.3 mV at u_calendar.g_sram[1].u_slot_sram.u_macro (198.71, 265.968)
   decks:   OPEN  lvs          6 of 7 items passed
                  fail shorts: 2543 shorts: VDD to VSS to _000076_ to _000080_, jtag_tdi to s_axil_wdata[7], ...

The power check passed its items on the workload; its only failure was the
pending row written for it before a routed database existed, which is now
removed. The static drop is over its limit on both rails, worst at the two
slot SRAMs of the stacked pair at the north arm's east end, next to the
notch. Each SRAM carries its Liberty power plus the specification's access
model (3.76 mW a slot SRAM in the IR run's instance powers). LVS traced
2,543 shorts through the GDS, the supplies among them, which follow the
route's violations.

The three runs were ended at 20:09, before their last checks finished, to
land inside the session: the routing check of the layout group, the DRC of
the decks group (191 of its windows done) and the timing group, which had
timed all three modes at their corners but not yet written its verdict. No
verdict, figure or report of those checks is used here.

Whole sign-off run
------------------

``make signoff`` (commit ``7e4f193``) then ran on this layout from 21:41,
its stages checked unchanged by their input hashes, with the whole
``signoff run`` on 8 threads, the single-point IR run and the own checks
side by side. The whole run printed::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   OPEN  size         1 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     12 of 12 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   OPEN  lvs          6 of 7 items passed
   OPEN  drc          3 of 23 items passed
   PASS  power        4 of 4 items passed
   PASS  placement    4 of 4 items passed
   FAIL  electrical   0 of 19 items passed
   FAIL  parasitics   3 of 4 items passed
   PASS  macros       15 of 15 items passed
   OPEN  slack        30 of 54 items passed
   PASS  corners      14 of 14 items passed
   OPEN  ir           0 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   FAIL  clocks       21 of 24 items passed
   PASS  sdc          30 of 30 items passed

The routing check was still running when this record was written (02:40),
so the verdicts of routing and of the groups after it are not yet in.

The FAIL lines are items without a pending row at the start: the slew and
capacitance limits (electrical), clock slew at TT (clocks), and the
parasitics row, under which nothing failed. The first two now have rows
and the third is removed.

The single-point IR run gave 4.05% on VDD (28.4 mV at the same slot SRAM)
and 20.4% on VSS (143 mV at bank 3's ring SRAM in the south-east corner).
Its VSS map reads at least 85 mV everywhere, so most of that figure is a
common offset between the feed points and the grid whose cause was not
found. DRC ran the deck on 203 of the die's 1,015 windows, as the command
does at this size.

Of the own checks, the floorplan rules, the four-state reset check and the
SLVT share (16.6% of 198,631 cells) passed, each with its damaged copy
failing. The scan shift and the power comparison failed to elaborate: they
read ``final.v``, whose taps, fill and decap cells have no simulation
model. They now read the hand-off netlist of the views stage (commit
``a66d097``) and were run again on this layout. The scan shift passed
through all 16 chains (1,729 flops in chains 0 to 13, 1,727 in chain 14, 87
on ``lite_clk`` in chain 15), and failed on the copy with a bypassed flop.
The power comparison passed, with the workload at 53.47 mW against
50.18 mW for ``reset_all``, the highest of the other runs, and failed on
the copy whose workload window holds an idle tile.

Second whole run
----------------

``make signoff`` ran again on this layout from 04:34 the next day, from
branch ``r08-signoff`` (commit ``0859136``: the open items and records of
``dd43d03`` with the power grid and feed points that r08 was built with, so
that no stage was redone), with the whole ``signoff run`` on 11 threads. The
views were written again, since their rule then went by file dates; the
flow now hashes their inputs' content (``40a5239``). The worktree stood
outside the project's parent folder, so the lock check found nothing to
compare (N/A); ``signoff lock`` from the project's checkout passed. By
09:40 the whole run had printed::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   OPEN  size         1 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     12 of 12 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   OPEN  drc          3 of 23 items passed
   OPEN  lvs          6 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  electrical   0 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        30 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  exceptions   3 of 3 items passed
   OPEN  clocks       21 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   PASS  macros       15 of 15 items passed

Its timing checks ended at 09:23, having worked through their audits one
mode and corner at a time. Its routing check had split the dense tiles of
the one-pass route into subtiles (18,739 markers in one of the first run's):
while the audits ran one subtile took about 50 minutes, afterwards 2 to 3
minutes. By 10:08 it had finished tiles 17 and 21 and started tile 13, the
third of the first run's, and how many dense tiles follow is not known. The
run therefore has no verdict at landing either. Every group that it printed has the items and figures of
the first run. Electrical and clocks are now OPEN under the rows written for
them after the first run, and parasitics passes, its row removed.

Three groups that follow routing were run on their own (``--only
bench,goals,levels,faults,record``, same branch): levels and faults have
nothing to judge, goals reads 973 and 976 against 1,000, and record stops
with an error, since ``runs/signoff.csv`` has no row for ``grignan``. The
whole run would therefore end in SIGNOFF FAIL until a run is recorded
(``make signoff SIGNOFF_RECORD=1``). The single-point IR run and the own
checks gave the figures of the first run: 4.05% on VDD and 20.4% on VSS,
and all ten own checks passed (scan shift through 16 chains; workload
53.47 mW).

The single-point VSS solution carries 14 mA along about 13 um of the M9
strap at x = 123 um, from the feed point at (123, 275) um towards the die's
top edge, while every VDD feed point spreads its current within a micron.
Why the VSS points join the grid so is still not known.
