.. ---------------------------------------------------------------------------
.. r11_clock_slew_and_route_repair.rst  Clock slew, repair at global route, shift-mode resets
.. ---------------------------------------------------------------------------

r11: clock slew, repair at global route and shift-mode resets
=============================================================

Three misses of the whole sign-off run on r08 were traced to their cause in
trials, and a fix for each went into the flow or the constraints: clock slew
at TT (2,069 register clock pins over 60 ps), signal slew (6,724 pins over
320 ps at SS) and the shift-mode reset paths (up to -2,140 ps). Run r11 then
built the frozen netlist (RTL ``5829e03``) with the new grid of r09 from
synthesis to the global route with all three. Placement ran without
timing-driven weighting (``GPL_TIMING_DRIVEN=0``), as in r09 and r10, on 4
threads. The trials used r10's databases; figures at SS are from OpenROAD.

Clock slew at the registers
---------------------------

Sign-off judges the slew at every register's clock pin against 60 ps at the
typical corner. A session with only the TT Liberty, on r10's database with
its global route redone and global-route parasitics, read every clock pin:

.. table:: Clock-pin slew at TT on r10's global route (27,233 clock pins)

   ================================= ======== ======= ======= ======= ========
   Gate that drives its registers    Median   90%     99%     Worst   Over 60
   ================================= ======== ======= ======= ======= ========
   ICGx1 (as built)                  17.5     66.2    84.2    249.4   4,675
   ICGx2, LVT                        17.6     30.6    41.1    298.7   116
   ICGx3, LVT                        17.5     23.3    34.3    400.8   128
   ================================= ======== ======= ======= ======= ========

Of the 4,675 pins over the limit, 4,559 were clocked by an ICGx1 with six
registers: the outer timer's 1,024 gates, which the clock-tree stage lets
drive their registers directly. The RTL's gate wrapper instantiates ICGx1,
the smallest gate. With ICGx2 none of those pins is over; ICGx3 gains
nothing at the tail. (The worst figure moves between the rows because each
session routed again.) The clock-tree stage now gives ICGx2 in LVT to every
gate with no tree buffer below it: 1,024 gates in r11.

Most of the remaining pins hang on a few leaf buffers that stand far from
their registers. The leaves of bank 3's state-buffer entries stood at x =
234.0 um while their 9 to 16 registers lay within 20 um of each other at
x = 291 to 301 um, and read up to 250 ps. Why the builder left them there
was not traced. A leaf buffer (one that drives no other tree buffer or gate)
more than 10 um from the centre of its loads' pins is now moved to that
centre before the stage's legalization: 176 leaves, 4,282 um in all, on
r10's tree, and 173 leaves, 4,211 um, in r11. A second kind is not treated:
the leaves of bank 1's ACK-queue entries drive 11 registers spread over
77 x 46 um.

Signal slew and repair at global route
--------------------------------------

On r10's global route, 3,635 pins broke the slew or capacitance limit at
SS. The worst were two-pin nets of about 160 um, from an OA22x2 at about
(236, 187) um to a NAND2x1 at (118, 140) um, with 1,897 ps. At placement
parasitics the repair stage had left 39 pins over, worst 348 ps, and none
of these among them; no stage after the global route repaired anything. A trial on r10's database repaired at global-route parasitics:

.. table:: Repair at global-route parasitics, trial on r10's database

   ====================================== ========== ========== =========== ==========
   Step                                    WNS (ps)   TNS (ns)   Hold (ps)   Slew/cap
   ====================================== ========== ========== =========== ==========
   global route (r10)                      -908       -5,303     -44.2       3,635
   repair_design (20 min, 1,869 buffers)   -821       -4,608     -44.2       15
   hold repair (15 min, 574 cells)         --         --         +10.0       --
   ====================================== ========== ========== =========== ==========

Setup repair at the same parasitics had not finished its first pass after
50 minutes, with every move breaking the route of the nets it touched, and
was stopped. A second CUGR route in the same session started from the first
route's usage (138,822 nets in overflow in its first stage against 59,800)
and was stopped too. The global-route stage is therefore two sessions: the
first routes, repairs slew, capacitance and hold, and legalizes
(``flow/grt.tcl``); the second routes the repaired design from scratch
(``flow/grt_final.tcl``).

Shift-mode resets
-----------------

In mode ``shift`` the reset ports reach every register through the reset
bypass. The constraints gave them the 1,111 ps bound of the asynchronous
inputs in every mode, though the interface gives every port the shift
budget of 3,000 ps there, and the paths missed by up to 2,140 ps
(``lite_rst_n`` to ``s_axil_rvalid``). In mode ``shift`` the two reset
ports are now inputs of their domain with the shift budget. Their paths to
the first stages of the reset synchronizers get no hold check there, since
in that mode every scan flop captures SI and no value at a D pin is taken.
OpenSTA on the r08 route with its SPEF at SS, mode ``shift``:

.. table:: Mode shift on the r08 route at SS

   ====================================== ========== ===========
   Constraints                            Setup (ps) Hold (ps)
   ====================================== ========== ===========
   1,111 ps bound (r08 sign-off run)      -2,139.9   +27.6
   shift budget, every endpoint checked   +601.3     -71.0
   shift budget, synchronizer D exempt    +601.3     +27.6
   ====================================== ========== ===========

The -71.0 ps was ``lite_rst_n`` to ``u_lite_reset.stage1``. Sign-off's own
extraction of r08 read a scan hop in bank 3's state buffer at -56.6 ps of
hold at SS in modes ``func`` and ``shift``; this session, with the SPEF of
the views stage, read no hold miss at all, and the difference was not
traced. Mode ``bist``
keeps the 1,111 ps bound, and on the r08 route it misses by 843 ps
(``rst_n`` to ``u_desc_merge.desc_space``): the reset reaches its 55,000
registers through synthesis's own chain of BUFx2 and BUFx3 cells with
repair buffers between, one stage of which takes 446 ps. The same tree
carries the synchronized reset in mode ``func``. That miss stays open.

The flow's stages now hash only the ``func`` and common constraints that
they read, so a change in the other modes' files no longer redoes them.

Run r11
-------

Run r11 built the design from synthesis (flow ``753a8bc`` to the repair
stage, ``a1db285`` for the global route; ``GPL_TIMING_DRIVEN=0``, 4
threads). The clock-tree stage logged::

   Clock gates driving their sinks directly: 1024
   Clock gates driving registers resized to ICGx2: 1024
   Leaf buffers moved to the centre of their loads: 173, 4211 um in all
   Clock buffers moved away from the inner corner: 7
   lite_clk delay buffers: 20, mean arrival 585.6 ps against clk 586.5 ps

Setup skew stayed at 331 ps at SS, and the repair stage ended within 0.1 ps
of r10's setup figure:

.. table:: Run r11 against r10 (SS setup, FF hold)

   ============================== ============ ============ ============ ============
   Figure                         r10          r11          r11 first    r11 second
                                  repair       repair       global route global route
   ============================== ============ ============ ============ ============
   WNS (ps)                       -587.7       -587.7       -970.0       -920.8
   TNS (ns)                       -3,167       -3,254       -5,746       -4,747
   Hold (ps)                      -10.6        -20.2        -46.3        -15.5
   Slew and capacitance misses    --           --           3,687        838
   CUGR overflow                  --           --           31,520       31,151
   Cell area (um2)                48,475       48,489       --           48,992
   ============================== ============ ============ ============ ============

(r10's global route read -908 ps, -5,303 ns, -44.2 ps, 3,635 misses and
31,851 overflow.) The repair between the two routes inserted 1,857 buffers
in 867 nets and 411 hold cells. After the second route 838 pins were over
the slew limit, worst 1,143 ps, and none of them had been over after the
first: the nets took new detours. The -821 ps that the trial read after
repair_design was measured on routes that the repair had broken, and did
not survive the second route.

The clock-pin slew at TT, read as in the trial on r11's final global route,
has 9 of 27,233 pins over 60 ps (4,675 on r10), worst 185.4 ps, with a
median of 17.3 ps and 99% under 38.3 ps. Four of the nine hang on one leaf of
bank 2's stage-2 clock, the others on leaves of bank 2's post queues and bank
3, and one on a core leaf.

Repair with margins
-------------------

Since the misses after the second route were nets that the first had left
under the limits, the repair was given 30% of the slew limit and 20% of the capacitance
limit in hand (flow ``58cc31c``), and the global-route stage of r11 was run
again from its repair database. repair_design had not reported the end of
its first pass after 97 minutes, against 20 minutes without margins, and
was stopped; the margins were taken out again (``8d6a5b2``, whose flow
equals ``a1db285``). The global route of r11 recorded above stands, and its
database is the start of the next detailed route (``make
GPL_TIMING_DRIVEN=0 route`` in its build folder). Repairing the 838 remaining pins needs another
means: a margin on only the long nets, or a second repair and route.

Not run in this record
----------------------

Detailed routing, and with it sign-off's clock slew, slew, timing, IR drop
on the new grid, DRC and LVS. The detailed route of r08 needed a 16 GB swap
file beside the machine's 48 GiB, and r11's global route overflows as much
as r07's did (31,151 against 31,851), so the route stage was expected to
need it. The detailed route of r11 and the sign-off checks run on it are in
the record r11_detailed_route.rst.

.. figure:: r11_placed.png

   Run r11 after the repair at global-route parasitics and the second global
   route (flow ``a1db285``): all layers of the placed cells and macros, the
   notch at the north-east corner.
