# Grignan-PTS

Grignan-PTS is the rate-paced transmit scheduler of a long-haul data transfer card. It paces up to 1,024
connections onto two 400GbE ports: ACK records update each connection's RTT and bandwidth estimate, which sets its
pacing gap and window, and a 1,024-slot calendar releases one connection per cycle as a segment descriptor to the
transmit framer. The block is one flat level, `grignan`, in ASAP7 at 900 MHz, with 12 SRAM macros. The design is
not signed off. Its detailed routes, each one pass of the router over a global route that still overflows, leave
about 124,000 routing violations (runs r08 and r11), and 101,555 on run r14's placed fanout trees. The first whole sign-off run to reach its verdict, `make
signoff` on the r11 layout, ends in SIGNOFF FAIL: its one failed check is the record, whose pending row the run
itself made stale by writing `runs/signoff.csv` (the row is now removed), and size, routing, DRC, LVS, slack,
clocks, electrical and the throughput goals are open ([record](runs/r11_whole_signoff.rst)). On the routed layout of r11, with the wider M8 and M9 mesh of r09, sign-off's static IR drop passes
(1.50% on VDD and 1.91% on VSS against 2.4%). Run r12 adds buffer trees for the reset nets, through the global
route. Run r14 replaces the buffer chains that synthesis builds on nets of more than ten loads by placed trees,
which cuts the global route's overflow by 46% and its wire length by 10%, and gains 247 ps of setup at the second
global route ([record](runs/r14_fanout_trees.rst)). The RTL was reopened for a change set that mends the
calendar under a backlog, the wake rate at line rate and two reset paths ([record](runs/r20_calendar_wake_and_reset_mends.rst)).
Run r22 lays it out with one more calendar mend, from synthesis through one detailed-route pass, fill, GDS and
views, and leaves 107,028 routing violations by the router's count; sign-off's checks were run on it in part
([record](runs/r22_held_write_mend_routed.rst)). The same change set now also keeps the calendar releasing under a
surge of due connections (commit `f24c7d0`). Run r23 lays that RTL out from an empty build folder through the
repair stage ([record](runs/r23_surge_mend.rst)), and run r24 takes it through both global routes, which overflow
by 29,979, and one detailed-route pass, which leaves 121,177 routing violations by the router's count
([record](runs/r24_grt_without_hold_repair.rst)). Commits `48f3672` and `d58979c` mend the calendar under a
lasting backlog, where exposed requests started at backlog frontiers near the base and were popped before their
due times, and run r25 lays that RTL out from an empty build folder ([record](runs/r25_paced_backlog_mend.rst)).
It takes that RTL through both global routes, which overflow by 21,741, and no further within its session. Commit
`ad15fe6` keeps lowered requests packed in the horizon slot and gives the pop buffer four slot words, so that a
lasting backlog of connections pacing at about 900 cycles no longer loses releases at most start phases, and run
r26 lays that RTL out from an empty build folder ([record](runs/r26_lowered_packing_mend.rst)): both global routes
overflow by 50,373 and setup after repair is -1,405 ps, a timing cost of the mend. Its one detailed-route pass
leaves 159,717 violations by the router's count, and it has a final database and GDS; no sign-off lane was run on
that layout, so r24 (`f24c7d0`) remains the last layout whose route sign-off judged. Commits `ffa9b0d` and
`60738b0` place lowered requests by a turn below the horizon slot and drop the claim chain of `ad15fe6`'s engine
arbitration; run r27 lays that RTL out from an empty build folder through the repair stage, its global route
unfinished when the records were written ([record](runs/r27_lowering_turn.rst)): synthesis times 48 failing endpoints and -61.8 ps at SS with ideal wires against
2,393 and -138.6 ps for `ad15fe6`, and after repair setup is -565 ps in func with `test_mode` at 0 (r25: -535 ps, read alike), worst in
estimator 0's first stage, and -1,142 ps with the test-mode cases unset as r26's -1,405 ps was read, worst from
`rst_n` through the test-mode bypass into the calendar. Load (b) of the paced backlog now holds its floors at every
first-post delay from 0 to 31, but not at 17 of the delays 32 to 127, and the workload lost 3 ACKs and 5 releases.
The last layout that finished is r26 (`ad15fe6`, one detailed-route pass, fill and GDS), and the last that sign-off
judged is r24 (`f24c7d0`). Sign-off figures below name the run that they come from. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the card-level notes are in [doc/integration.rst](doc/integration.rst) and
the project's own checks in [doc/checks.rst](doc/checks.rst).

![Routed layout of run r24, layers M4 to M7](runs/r24_route.png)

*Run r24: the routed design, 348.9 x 291.6 um with the framer's notch at the north-east corner, layers M4 to M7
only (M5 and M7 vertical, M4 and M6 horizontal). Banks 0 and 1 and, at the arm's east end, the four slot SRAMs
stand along the north edge; banks 2 and 3 stand along the south edge in the east. The one routing pass left its
violations densest at the west edge by the ACK pins and the mouth of the first north pin channel
([map](runs/r24_drc_map.png)).*

## Targets and results

The table gives every target of the statement of work against the latest measured figure, with the run and commit
that made it. Runs are recorded in [runs/](runs/runs.rst). Slack figures are from OpenROAD with placement
parasitics unless the row names sign-off: the whole run on r08 (`make signoff`, flow `d8e1285`) or `signoff run
--only` on r11 (flow `a1db285`), each of which timed a one-pass route with its violations.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock `clk` | 900 MHz (1.111 ns) | on the RTL of `60738b0` (r27, built from empty): synthesis at SS with ideal wires -61.8 ps, -0.95 ns, 48 failing endpoints (`ad15fe6`: -138.6 ps, -74.3 ns, 2,393; `d58979c`: -71.6 ps, -0.23 ns, 6), the calendar's occupancy bits +0.5 ps and slot SRAM addresses -6.9 ps (`d58979c`: +47.5 and +51.2 ps); after repair (one corner a session, placement parasitics) -564.7 ps and -2,768 ns in func with `test_mode` at 0, worst from bank 2's first stage into estimator 0's `s1_rtt` (r25 read alike: -534.8 ps), and -1,142.1 ps and -11,198 ns with the test-mode cases unset as the flow's stages time it, worst from `rst_n` through the bypass into the calendar's `return_forward_word` (r26 read alike: -1,404.75 ps), hold -2.7 ps at FF; the global route had not finished when the records were written; on the RTL of `ad15fe6` after repair (r26, built from empty, one corner a session): setup -1,405 ps and -11,718 ns, hold -85.5 ps at FF, the thirty worst endpoints all occupancy bits of the calendar behind the release unit's choice over four pop-buffer words, the read-ahead issue and the engine start (r25 on `d58979c`: -535 ps, -2,452 ns); sign-off on r24's one-pass route: setup -933 ps at SS in func (16,777 of 57,765 endpoints, -5,214 ns), -722 ps at TT, -588 ps at FF, hold -48.8 ps at FF (431 endpoints); on the surge-mended RTL at the second global route (r24, flow `45a03f8`, no hold repair in that stage) -930 ps and -4,202 ns, hold -58.4 ps, worst at the descriptor merge's output register and bank 0's ring-buffer entries; after repair (r23, built from empty) -533 ps and -2,973 ns, hold -23.5 ps, worst in estimator 1's first stage and the slot search; sign-off on r22's one-pass route: setup -680 ps at SS in func (10,583 of 57,428 endpoints, -2,508 ns), -274 ps at TT, -61 ps at FF, worst inside the slot search; hold -49.3 ps at FF (62 endpoints, scan hops in bank 2); on the reopened RTL with the held-word mend (r22, built from empty), -444 ps and -2,119 ns after repair and -596 ps and -2,224 ns at the second global route, worst from bank 2's park decision into `park_word`, with 96 ps of clock skew against it; lite_clk -147 ps there, from `core_ready` into the AXI4-Lite write logic; on the reopened RTL (r20b, setup repaired in func alone, flow `3f6034c`), -460 ps and -1,792 ns after repair and -613 ps and -2,087 ns at the second global route, worst from bank 2's state SRAM into an estimator with 186 ps of clock skew; with the test modes merged in the repair (r20, flow `1afe90e`) -594 ps after repair; with the SDFH twins free and a sizing pass in the repair stage (r19b, on r17's clock trees), -402 ps and -1,646 ns after repair at placement parasitics, the best of any run, but -624 ps and -2,131 ns at the second global route (r17: -609 ps, -2,135 ns); with a sizing pass in the global-route stage as well (r19c), -449 ps and -1,852 ns at the second global route; sign-off on the one-pass route of r11: WNS -1,104 ps at SS, 20,494 of 55,122 endpoints missing (r08: -1,263 ps); on r18's one-pass route (r17's repair, half of M2 withheld from the global route, not in the flow) -851 ps, 10,566 endpoints, -3,064 ns; with the placed fanout trees of r14, -510 ps and -1,772 ns after clock trees and repair at placement parasitics (r12: -588 ps, -2,486 ns) and -577 ps, -2,015 ns at the second global route (r12: -824 ps, -3,274 ns); with the register tree's delay trimmed (r17), -510 ps and -1,695 ns after repair, -609 ps and -2,135 ns at the second global route; -467 ps after repair with a 300-pass setup repair that is not in the flow (r13) | r27 `60738b0` (OpenSTA on `synth.v`, repair log); r26 `ad15fe6`; r25 `d58979c`; r24 `f24c7d0`, flow `45a03f8`; r23 `f24c7d0`; r22 `e3f424a`, sign-off at `cc0d1a1`; r20 and r20b `1afe90e`; r11 `5829e03`, flow `a1db285`; r14 flow `c30505b`; r17 flow `22f1923`; r18 branch `flow-l` `9b2ab6a`; r13 branch `flow-h` `f868103`; r19b flow `4f48dd4`; r19c flow `f063bfb` | open |
| `lite_clk` | 450 MHz, synchronous | tree balanced to `clk` (mean arrival 638.9 against 639.5 ps at SS); crossings check passes | r03 | open until routed |
| Scan shift | 100 MHz | sign-off on r22's route: hold -49.3 ps at FF in mode `shift` (62 endpoints, scan hops from bank 2's ring buffer), no setup miss in mode `shift` among the 12 misses that the lane printed (3 more were lost with its report when the disk filled); sign-off on the r11 route: setup met in mode `shift` at every corner (the reset ports missed by up to 2,140 ps on r08, before the shift budget); hold -13.8 ps at FF on one scan hop in bank 3 (11 endpoints) | r22 at `cc0d1a1`; r11, constraints `02e1a22` | open |
| Corners | SS 0.63 V 100 C, hold also at FF | sign-off's corner check passes on r22 (14 of 14) and r08; hold -13.8 ps at FF (11 endpoints) on the r11 route (r08: -69.5 ps, 147 endpoints) | r22, r08, r11 | open |
| Uncertainty | setup 33 ps, hold 8 ps | in the mode SDCs | `constraints/` | done |
| I/O budgets | ACK 555, requests 500, descriptors 390, AXI4-Lite 1,000 ps; resets and JTAG inputs 556 ps on `clk`, `lite_rst_n` 1,111 ps on `lite_clk` | in the mode SDCs through `at_mean_arrival`, the reset and JTAG ports setup and hold in every mode (constraints `2d5ef9e`); sign-off's early run on r20's placement passes the constrained, SDC and exceptions checks; in mode `bist` `rst_n` misses by up to 1,060 ps through the bypass into the calendar's reset cone and the core reset reaches `s_axil_rdata` 110 ps late (r22 after repair, placement parasitics; r20b: 1,071 and 133 ps); no path leads from a reset port to an output in mode `bist` (r20b); the whole sign-off run on r11 found `lite_rst_n` to `s_axil_rvalid` 146 ps short there, before the registered mask | early sign-off on r20, `2d5ef9e`, and in CI on r22's placement, `cc0d1a1`; OpenSTA on r20b and r22 | open |
| Throughput | 1,000 ACKs and 1,000 releases per 1,000 cycles | 975 ACKs, 980 releases on the workload (RTL of `ad15fe6`: 978 and 985; of `d58979c`: 967 and 966; before the surge mend: 975 and 972, same seed; r19 RTL: 973 and 976); under a lasting backlog of paced connections, 996 and 996 (load (a)), 992 and 992 (load (b), gaps of about 900 cycles, over 20,000 cycles, first posts one cycle after the configuration), 989 and 990 at first-post delays 3, 7 and 23 (972 and 977 on the RTL of `ad15fe6`) and 1,000 and 993 (load (c), duplicate ACKs in free turns), against the paced-backlog phase's floors of 973 and 976; load (b) probed with the bench's `paced` test gives 989 to 992 ACKs at every first-post delay from 0 to 31, but 952 to 977 at 17 of the delays 32 to 127 (`ad15fe6`: 950 to 972 at 10 of them), so the floor does not hold at every start phase (run record r27); at line rate over 1,024 parked connections (gaps of about 1,186 cycles), 847.1 releases against 857.6 offered, sends 18.5 cycles after their due times on average (the parked-load phase of `pacing`); under a surge of 1,000 connections with ACKs 200 cycles after each descriptor, 928 descriptors or more in each of 18 judged 1,000-cycle windows with at least 64 connections due in every bank (the surge phase of `stall`; 373 in the worst window on the RTL of `f531a9a`) | Verilator bench of `60738b0` (the sign-off runs at seed 1, as sign-off runs them); phases by the `paced` test | open |
| ACK to gap written back | 13 cycles | asserted in the RTL on every ACK, no failure in the bench | bench, `5829e03` | met in simulation |
| Slot pop to descriptor | 6 cycles | 5 cycles by design, asserted on every descriptor | bench, `5829e03` | met in simulation |
| Slot search | one cycle over 1,024 bits | one cycle; worst paths end there (-510 ps after repair in r14; -588 ps in r07 to r12); after r19b's sizing the worst placed path ends at a calendar clock gate's enable (-402 ps) | r14, r19b | open with timing |
| SLVT share | at most 32% of cells | 13.1% of 204,993 cells of the final netlist (r08: 16.6% of 198,631) | `make vt-share` on r22 `final.v` (r08 `final.v`) | met |
| Outline | notched rectangle, 40% x 45% notch, 54% starting utilization | 348.894 x 291.600 um die, notch 139.590 x 131.220 um (40.01% x 45.00% of the die, checked by `make check-floorplan`; r20: 348.408 x 291.060 um, 40.00% x 45.08%), 54.3% of the notched core, in section 11.1 of the specification; runs r04 to r19 had a notch of 39.50% x 44.31%, from shares of the core | r22 `e3f424a` (`make check-floorplan` in CI at `cc0d1a1` on the same placement); r20, flow `910a317` | met |
| Layers | signals M1 to M7, M8 and M9 power | signals routed on M2 to M7 (no wire on M1, M8 or M9), one pass each: 159,717 violations by the router's count on the RTL of `ad15fe6` (r26, over a second global route with 50,373 of overflow); 107,028 violations on the reopened RTL (r22, over a second global route with 17,140 of overflow), 16,670 of them shorts, densest at the south mouth of the channel between the first two north SRAMs; 123,545 violations (r08), 124,282 (r11), 101,555 (r14, fanout trees) by the router's count; sign-off on r11: 83,236 by its routing check, 16,193 shorts, no open net; on r14: 63,426, 13,306 shorts, no open net; the DRC deck finds 7,879 markers in 203 of 1,015 windows; LVS 2,603 shorts; with half of M2 withheld from the global route (r18, not in the flow) 99,926 by the router's count, 14,336 shorts | r26 `ad15fe6`; r22 `e3f424a`; r08, r11, flow `a1db285`; r14, flow `c30505b`; r18, branch `flow-l` `9b2ab6a`; whole sign-off run on r11 | open |
| Static IR drop | 3% at 1.25 x virus power (2.4% at virus power) | sign-off on the routed layout of r22: 1.45% on VDD and 1.94% on VSS at the workload's power (101.2 mW by the analysis), worst at the slot SRAMs by the notch; r11: 1.50% and 1.91%; the r08 grid read 3.75% and 4.62%; with one feed point a bump r11 reads 1.93% and 2.48% | `signoff run --only ir` on r22, `cc0d1a1`; r11, flow `a1db285` | met on r22 |
| Power virus above every other run | workload highest | not met on r27's synthesized netlist (bench of `60738b0`): the workload draws 39.91 mW and seven runs exceed it, 42.01 mW in `regs` (load (c)), 41.84 mW in `smallgain`, 41.50 mW in `reset_lite`, 40.92 mW in `collide` and `reset_core`, 40.89 mW in `unspread` and 40.18 mW in `pacing`, 5.3% at most, and every bench run passes at gate level; not met on r26's synthesized netlist (bench of `d6882b0`): the workload draws 41.50 mW and the paced-backlog loads exceed it, 42.86 mW in `regs` (load (c)), 42.64 mW in `smallgain` and 42.23 mW in `reset_lite`, 3.3% at most; every other run stays below it (`pacing` 41.37 mW), and every bench run passes at gate level; on r25's synthesized netlist 41.58 mW in `smallgain` against 40.53 mW, 2.6%; on r23's synthesized netlist (bench of `0e32551`) 40.61 mW against 40.15 mW for the highest window of `pacing` (its parked-load phase), a margin of 1.1%; on r22's synthesized netlist 40.33 mW against 40.08 mW; on the r11 hand-off netlist 54.03 mW against 50.73 mW (reset_all), before the parked-load phase; sign-off's power check passes on the workload (r11) | `make power-runs` on r27 `synth.v` (`60738b0` tree), on r26 `synth.v` (`d6882b0` tree), on r25 `synth.v` (`05dd249` tree), on r23 `synth.v` (`0e32551` bench), on r22 `synth.v` (`cc0d1a1` bench) and on the r11 hand-off netlist | open |
| Size | about 50,000 instances (limit file: 100,000 cells, 1.5x allowed) | 162,690 cells without buffers and ties (sign-off size check on r27's synthesis, printed as 1.6269e+05; r26: 169,400; r25: 162,750; r23: 163,950; r22: 163,910; r20: 162,950; r08 and r11: 159,760) | r27, `60738b0`; r26, `ad15fe6`; r25, `d58979c` | open |
| Whole sign-off | SIGNOFF PASS | no whole run on r24 (surge-mended RTL, one route pass): its `--only` lanes pass lock, gatesim, equiv, rtl, structure, crossings, placement, grid and power; open: size, slack (-933 ps at SS), electrical (3,699 slew misses) and LVS (2,167 shorts); IR with one feed point a bump fails at 2.51%; macros, IR, parasitics, corners, clocks, routing, DRC, sdc, constrained and exceptions had not finished when the records were written ([record](runs/r24_grt_without_hold_repair.rst)); no whole run on r22: its `--only` lanes pass lock, design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, power, IR drop, parasitics and corners; open: size, slack, electrical, LVS and routing; clocks, DRC, sdc, constrained and exceptions stopped without a result when the disk filled. On r11, SIGNOFF FAIL: 20 checks pass; the record check fails on its own stale pending row, now removed; size, routing, DRC, LVS, slack, clocks, electrical and goals open | `signoff run --only` lanes on r22 at `cc0d1a1`; `make signoff SIGNOFF_RECORD=1` on r11, `f644be5` | open |
| Coverage | 90% of lines and branches | 99.91% of lines (2,218 of 2,220), 99.68% of branches (931 of 934) | `signoff --only coverage`, `d6882b0` | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%) and 15 of 20 (75%) caught on the RTL of `60738b0`, whose changed calendar changes the draw (survivors: a wrapped-index bit of the slot search, the outer timer's reset seen from the request ingress, a bank request's deferral direction taken from the neighbouring bank's lane flag and a bandwidth compare bit of estimator 0); on the RTL of `ffa9b0d`, whose logic loop kept the check from building its equivalence model, 25 of 30, so that commit fails the check; on the RTL of `ad15fe6` 27 of 30 and 17 of 20; on the RTL of `d58979c` 26 of 30 and 15 of 20; on r22's RTL 26 of 30 and 15 of 20, two survivors equivalent (the held word's move to the newer queue entry, which cannot happen) | `signoff --only mutants` in CI at `60738b0`, `ffa9b0d`, `d6882b0`, `05dd249` and `cc0d1a1` | met |
| BIST and scan shift in simulation on the final netlist | pass | sign-off's gate simulation passes every bench run on r22's synthesized and final netlists from three random starts and from all ones (24 of 24 items), BIST with a planted fault in each SRAM among them; scan shift passes through all 16 chains of r22's hand-off netlist (2,078 shift cycles) | `signoff run --only gatesim` and `make scan-shift` on r22, `cc0d1a1` | met |

## What is open

The full-size design has been taken through clock trees, repair, global routing and one detailed-route pass on
the rearranged floorplan of run r07, to a final database, GDS and hand-off views, twice: run r08, and run r11 with
the wider power mesh and the clock-slew and slew repairs. The RTL reopened for one change set (below) has been
laid out as run r22 from synthesis through one detailed-route pass to a final database, GDS and views. The open
items are the following.

- **Routing.** CUGR leaves 31,851 units of wire overflow in run r07, half of run r06's on the earlier floorplan.
  The overflow is in the horizontal layers over the hub west of the notch's inner corner, where the calendar,
  crossbar and release unit meet: M4 carries 1.27 times its tracks in the 99th-percentile 5 um bin, while M7
  carries 0.06 of its tracks at the median. Three attempts have not removed it: hold cells cut from 21,952 to
  7,263 (r06, r07), routability-driven placement (r06), and the slot SRAMs moved out from under the notch with
  wider pin channels (r07). A fourth, a placement density limit of 45% over the hub, made in the placement stage and
  removed before legalization, placed cleanly but raised CUGR's overflow at placement from 32,712 to 57,102 and the
  wire length by 9%, since the cells pushed out of the hub lengthened the wires across it (run r09); it is not taken
  into the flow. Routing congestion therefore stays pending. Three detailed routes have been run, each one pass of
  the router over a global route that still overflows: r08 over r07's (31,851) left 123,545 violations, and r11
  over its own (31,151) left 124,282, 21,954 of them shorts, densest at the south mouth of the channel between the
  first two north SRAMs, in a column below the notch's inner corner and at the east edge under the notch (run
  r11 record, detailed route). Run r12's global route, with the reset trees, overflows by 28,710. Run r14, whose
  placement stage replaces synthesis's buffer chains by placed trees, overflows by 15,466 over 2,619,179 um of wire
  (r12: 28,710 over 2,909,184 um), since a chain's buffers each stood by their nine loads and so wandered across the
  die (run r14 record). It is the first change that cuts the overflow without moving cells out of the hub. One
  detailed-route pass over it leaves 101,555 violations, 15,326 of them shorts (r11: 124,282 and 21,954), and
  sign-off's LVS check finds 2,471 shorts in its GDS (r11: 2,603) and no open net. Sign-off's routing check counts
  63,426 violations on it, 13,306 of them shorts (r11: 83,236 and 16,193), and no open net. The router keeps
  each batch of up to 1,024 workers in memory: with workers of 5 x 5 global cells the r08 pass peaked at 47.7 GB
  and the r11 pass at 46.9 GB by the router's own count (3 h 05 min on 8 threads), so both ran with a swap file added to the machine's
  48 GiB for the run and removed after it (16 GB for r08, 20 GB for r11, of which about 1 GB was used). The r14
  pass took 2 h 33 min and peaked at 47.1 GB with the same 20 GB swap file, of which 0.8 GB was used. The route
  stage as committed is therefore not repeatable on this machine without swap until the global route is clean.
  Router repair passes run as an ECO on r14's routed database do not help (run r15, [record](runs/r15_route_repair_trial.rst)).
  The router keeps the database's wires but none of its violation markers. The pass that must come first and
  re-route every worker had reached 10% of its workers after 38 minutes with 25,746 violations, against 6 minutes
  and 7,895 for the route stage's pass, so it was stopped. The repair iterations belong in the route stage's own
  session, once the global route is clean. Withholding half of M2 from CUGR, in place of a third, halves its
  overflow on r17's repaired database (7,512 against 15,413) and moves load from M4 and M6 to M5 and M7, but one
  detailed-route pass over that route still leaves 99,926 violations (r14: 101,555), 14,336 of them shorts, and
  the second route's WNS falls from -609 to -774 ps, so the change is not in the flow (run r18,
  [record](runs/r18_m2_pin_access_share.rst)). On both routes the router's violations are densest at the south
  mouth of the channel between the first two north SRAMs, and the most frequent kind is M2's end-of-line
  keep-out at the cells' pins: pin access and the single pass, not the global route's overflow, set the count.
  On the surge-mended RTL the second global route overflows by 29,979 (run r24; r22: 17,140). `make congestion-map`
  draws each layer's guide demand against its tracks ([record](runs/r24_grt_without_hold_repair.rst)). The demand
  above the tracks lies on M3, M4 and M6, from the notch's inner corner westward under the slot SRAMs and south
  into the mouth of the east arm, up to 1.64 times M4's tracks, while M5 and M7 carry less than a quarter of theirs
  on average. Against r22 the rise lies mostly in the east arm and was not traced to particular nets.
- **Timing.** After clock trees and repair, WNS was -588 ps at SS in every run from r07 to r12; TNS was -3,254 ns
  in r11 and -2,486 ns in r12, whose reset trees halve the endpoints that the reset reaches late. At the second
  global route r12 read -824 ps and -3,274 ns (r11: -921 ps, -4,747 ns). Synthesis buffered every net of more than
  ten loads as a chain, up to 19 buffers deep, which put up to 1,100 ps of buffers in front of the first logic
  gate of the worst bank paths. With placed trees in their place (run r14) the repair stage leaves -510 ps and
  -1,772 ns, and the second global route reads -577 ps and -2,015 ns. A second fanout-tree pass in the repair
  stage, for the chains that the placement stage's repair leaves, made the second global route worse (-720 ps,
  -2,491 ns, overflow 16,198; run r16, [record](runs/r16_second_fanout_pass.rst)) and is not in the flow. The worst paths still end in the one-cycle
  slot search. The 331 ps of setup skew that the repair stage reports is a gating check, from a register at
  669 ps to a clock gate's clock pin at 357 ps, where the gate stands upstream of its registers by construction;
  between registers the clock arrives from 536 to 686 ps (r11, SS, placement parasitics), and the gated registers
  now arrive earlier than the free ones, not later as on the r06 tree. The core reset reached its 55,000 registers
  through synthesis's own chain of small buffers, 24 levels deep: in mode `bist`, where the reset port drives it
  through the bypass, it missed the 1,111 ps bound by 843 ps on r08. The repair stage now builds placed buffer
  trees for the reset nets (`flow/reset_tree.tcl`, run r12). They halve the reset paths over the bound, but the
  worst stays, at -528 ps at placement parasitics: it leaves the tree at 575 ps and runs through about 1,000 ps of
  the calendar's logic, where the reset is a term of a deep cone, so it needs the reset registered in front of
  that cone, an RTL change. Every mode now times the reset and JTAG ports against their clocks with the interface's
  budgets, setup and hold, in place of that bound; in func they reach only their synchronizers. `rst_n` then arrives 556 ps into the `clk` cycle, which leaves
  about 520 ps to every core register, less than the 575 ps to the tree's leaves, so these paths will miss by more
  than the figures above: r20b misses by up to 1,071 ps after repair.
  Run r19 ([record](runs/r19_sizing_and_synthesis_script.rst)) measured where the placed gap lies. With no wires and
  ideal clocks, r14's synthesized netlist has +98.7 ps of setup slack at SS, its worst path taking 970.5 of the
  1,069.2 ps left after uncertainty and setup, and 6,701 endpoints have less than 300 ps: the logic fits, with little
  room, and the rest is lost in the layout. On r17's worst paths the clock arrives 76 to 119 ps later at the launching
  register or SRAM than at the capturing register, the scan flops are all SDFHx1 (the scan swap keeps synthesis's
  drive and every stage barred `SDF*` from sizing), x1 and x2 gates drive 12 to 19 fF at 108 to 148 ps of slew, and the
  estimator's adders are ripple chains of MAJx2 cells. The repair stage now frees SDFHx2 to x4 for sizing and ends
  with a sizing-only setup pass (run r19b): -402 ps and -1,646 ns after repair, for no cell area, but the second
  global route reads -624 ps and -2,131 ns, as r17's, since its worst paths (bank 3's ring buffer, the calendar's
  return word) are not the worst at placement parasitics. Sizing alone runs in minutes at global-route parasitics,
  where repair with buffer moves did not finish, so the global-route stage now has the same pass (run r19c): the second route reads -449 ps and -1,852 ns, the best global route of the flow, with 706 hold
  cells as before, hold -19.0 ps at FF and 15,450 units of overflow (r19b: 15,256). The worst
  placed endpoint is now a calendar clock gate's enable, a gating check whose clock arrives 236 ps before the
  launching register's. ABC's area script, which maps against the clock period, gave a netlist 49 ps faster with no
  wires but 13% more cells (181,182 without buffers and ties) that placed 83 ps worse (-720 ps at the placement
  stage against r14's -637 ps), and is not taken. Six attempts on the placed target (r04, r05, r07, r13, r14,
  r19b) have left it missed; by these figures it needs the RTL (a register stage ahead of the reset cone and on the
  estimator's SRAM reads, carry-lookahead adders) or a clock tree with the gated and ungated branches balanced.
- **Slew.** Sign-off counted 6,724 pins over the 320 ps slew limit at SS on r08, worst 2,235 ps, since nothing was
  repaired after the global route. The global-route stage now repairs slew and capacitance at global-route
  parasitics and routes again in a session of its own (run r11): 3,687 misses after the first route, 838 after the
  second, worst 1,143 ps, none of which had been over after the first route. Sign-off on the detailed route of r11
  counts 3,329 pins over at SS, worst 1,419 ps, and 9 over the capacitance limit (r08: 29). After r14's second
  global route 505 pins are over (r12: 820), worst 1,207 ps.
- **Clock slew.** Sign-off's bar is 60 ps at the registers' clock pins at TT; r08 had 2,069 pins over, worst
  295 ps. The outer timer's 1,024 clock gates drove six registers each as ICGx1, and some leaf buffers stood up to
  57 um from their registers. With the gates resized to ICGx2 and far leaves moved to their loads (run r11), 9 of
  27,233 clock pins are over 60 ps at global-route parasitics (4,675 on r10), worst 185 ps. On the detailed route of
  r11, sign-off's clocks check counts 13 pins over, worst 206.3 ps, on second-level buffers below bank 2's and
  bank 3's clock gates that drive registers directly (by an OpenSTA reading of the same layout). It also finds the
  port registers of `clk` spread by 62.6 ps at SS against 55.6 ps in modes `func` and `bist` (39 of 272 over),
  which r08 met (whole sign-off run on r11). The cause is the register tree's delay: the builder delays the
  ungated register tree to the latest gated branch, whose buffers the clock-tree stage then removes, so the
  register tree, with nearly every port register on it, arrives about 30 ps after the mean. The stage now removes
  delay buffers ahead of that tree's root while it is more than half a buffer late (run r17,
  [record](runs/r17_register_tree_delay.rst)). At SS the port registers then lie within 38.7 ps of the mean after
  repair (r14: 3 over, up to 56.5 ps), and with global-route parasitics none is late (r14: 15) and two scan-chain
  ends of bank 3 read early, on a branch whose estimate is in doubt. The repair stage needed 1,065 fewer hold cells
  and its TNS fell from -1,772 to -1,695 ns, but the second global route reads -609 ps and -2,135 ns against
  r14's -577 ps and -2,015 ns. No sign-off run has been made on r17.
- **Shift mode.** The reset ports reach every register through the bypass in mode `shift`, and sign-off on r08
  had them miss the 1,111 ps bound of the asynchronous inputs by up to 2,140 ps. In mode `shift` they now have the
  port budget that the interface gives every port there, and sign-off on the r11 route reads no setup miss in
  mode `shift`. Its one hold miss there is the scan hop of bank 3's ring buffer that also misses in mode `func`
  (-13.8 ps at FF). The scan hop of r08 that missed hold by 56.6 ps, in bank 3's state buffer, is gone: its
  capture clock pin had 295 ps of slew on r08.
- **Hold.** Regrouping each scan chain by clock leaf after the tree cut the shift hops between leaf nets from
  about 23,000 to 3,900, and the delay cells now allowed in hold repair take about three BUFx2 each. Run r07
  inserted 7,263 hold cells and left -10.6 ps at FF, and -44 ps at global-route parasitics. The SRAMs of bank 0
  are clocked from a register leaf up to 115 um away, which leaves them clocked late. The global-route stage no
  longer repairs hold: each hold buffer reroutes its nets through FastRoute's maze stage over the whole congested
  grid, and on r23 the repair ran 39 minutes without finishing a pass. At r24's second global route, hold is
  -58.4 ps in func (r22, with that repair: -44.2 ps), which no later stage of the flow repairs.
- **Size.** The sign-off size check counts 162,690 cells without buffers and ties against at most 150,000 on r27's
  synthesis (r26: 169,400; r25: 162,750). The occupancy lookups of the slots below the horizon slot that `ad15fe6`
  added are gone again; the fourth pop-buffer word and the release unit's wider choice stay. The
  plan's estimate left out the outer timer that parks slow connections, the write buffers and the per-operation
  copies of the 256-bit ring word. The function is kept whole and `ESTIMATORS` is 2, the value nearest the target.
  ABC's area script would raise the count to 181,182 by synthesis's netlist (run r19), and is not used.
- **Throughput.** The workload reaches 975 ACKs and 980 releases per 1,000 cycles against 1,000 (sign-off bench at
  `60738b0`), below the 978 and 985 of the RTL of `ad15fe6`: the change of placement that mends the paced-backlog
  phases cost the workload's seed-1 window 3 ACKs and 5 releases (over seeds 1 to 6 the two RTLs give 968 to 982 and
  959 to 978 ACKs; run record r27). The review of
  the port schedule (design review row C4) shows that a run of same-bank connections in consecutive slots leaves
  cycles without a release read. Under a lasting backlog, with one ACK offered per cycle to the banks in turn, the
  paced-backlog phase gives 996 ACKs and 996 releases per 1,000 cycles with each connection pacing at about 500
  cycles (load (a), run `smallgain`), 992 and 992 over 20,000 cycles with gaps of about 900 cycles (load (b),
  `reset_lite`), 989 and 990 for load (b) with its first posts 3, 7 and 23 cycles after the configuration (runs
  `collide`, `unspread` and `reset_core`; each fails on the RTL of `ad15fe6` with 972 and 977) and 1,000 and 993
  with duplicate ACKs in every free ACK turn (load (c), `regs`), each against a floor of 973 and 976. Load (b) is
  bistable, and the floor does not hold at every start phase: with the bench's `paced` test
  (`+test=paced +paced_delay=N`, outside sign-off's bench runs) it holds at every delay from 0 to 31, but at 17 of
  the delays 32 to 127 the block falls into the loop of gaps past the horizon, parks and late wakes and gives 952
  to 977 ACKs (on the RTL of `ad15fe6`, 3 of the delays 0 to 31 and 10 of 32 to 127). That miss stays open
  (run record r27).
  The `stall` run passes (830 fast descriptors per 1,000 cycles in its mixed-gap phase). At line rate over 1,024 connections,
  where every gap lies beyond the horizon and every release parks, the parked-load phase of `pacing` reaches 850
  of 858 offered releases per 1,000 cycles with sends 16 cycles after their due times on average (same bench run).
  Some sends are still woken late, because wakes are served one at a time in scan order in free cycles. With
  posts at random in place of a kept supply, a trial load outside the bench on an earlier RTL reached only 729
  releases per 1,000 cycles, since posts and wakes share the cycles with both write buffers empty.
- **Power virus.** The paced-backlog loads keep every bank busy with an ACK or a release in nearly every cycle,
  and on r27's synthesized netlist they draw up to 42.01 mW against the workload's 39.91 mW (`make power-runs`;
  r26: 42.86 against 41.50 mW), so the workload is not the highest run and the own check fails. Sign-off's power
  and IR checks still take the workload's window, so they understate the highest load seen by up to 5.3%. The bench was not changed to hide it,
  and the workload was not replaced, because its window also gives the throughput figures.
- **Review of the port schedule.** Rows C2, C3, C5 and C6 of the design review are closed. The plan now states the
  bank's rules for them, and a bench phase drives each case. Row C4 stays open with the throughput figure above. Its
  directed case in `unspread` sees four release reads back to back and then three cycles without one. In the C5 case
  of `pacing`, 128 connections of bank 0 parked within 11 cycles of one due time under an ACK stream were sent up to
  435 cycles late and never early. Two weaknesses remain in the design: a wake has no fixed latest time, and a full
  insertion queue is guarded only by an assertion.
- **Calendar under a backlog.** An insertion whose target is a slot queued for read-ahead or returning defers as
  from a full slot, and a held insertion write whose slot the search has taken moves to that slot's read-ahead
  queue entry and frees its engine. The `taken_slot` and `held_write` tests of `calendar_tb` and the backlog phase
  of `stall` cover these (`taken_slot` and the backlog phase failed on the r19 RTL, `held_write` saw no pop for
  4,000 cycles on the RTL of `47f57c8`). The backlog phase catches its old fault only with its chosen seed (6 of
  seeds 1 to 6 on the r19 RTL), so `taken_slot` is the dependable regression for it. A bank request waits only
  while four insertions are deferred or in flight. An exposed bank request takes the horizon slot less its bank
  number; a lowered one takes the horizon slot less a step of 0 to 3: while the base moves, the number of lowered
  requests before its bank in a turn that starts at bank `now[1:0] + 2`, and while the base stands still its bank
  number, which keeps the slot words full for the release unit and lets the surge drain (`60738b0`); a backward deferral jumps to its engine's backlog frontier below the slots that exposed
  requests filled, and it wraps at the slot after the base (specification, section 7.3). An exposed request never
  starts at a frontier, so it is popped early only when the lag falls before its pop by more than 960 cycles less
  its bank number and its gap. The surge phase of `stall` (1,000 connections, ACKs 200 cycles after each descriptor) judges 18
  windows of 1,000 cycles with at least 64 connections due in every bank and passes with 928 descriptors or more
  in each (`60738b0`; `ad15fe6`: 906 in each of 18; on the RTL of `f531a9a` 6 of 25 windows fall below 800, the worst at 373).
  `calendar_tb deferral_loop` pops 94,297 connections with 7,474 deferrals, and its longest stretches without a
  descriptor while connections wait are 36, 7 and 16 cycles (`f531a9a`: 46,360 pops with 109,906 deferrals, and
  281, 315 and 14 cycles). The paced-backlog phase (above) fails on the RTL of `d705b56`, whose exposed requests
  started at the frontiers and popped early. Weaknesses that stay: load (b) falls into the park loop at 17 of the first-post
  delays 32 to 127 (above), and the turn's start, `now[1:0] + 2`, was chosen among four by these measurements, not
  derived; a deferral that jumps to a frontier lies below the horizon and can pop early; the frontier fills slots
  downward from the horizon, so an overdue connection inserted later can leave before one inserted earlier; the
  bound of 173 deferrals after a wrap is derived only while the base stands still. The surge phase judges no
  window with more than four parks, because wakes have no fixed latest time, and its fault depends on its set-up:
  of the neighbouring set-ups tried on the RTL of `f531a9a`, one (750 connections at once, joins every 250 cycles)
  stayed in the good state. The `held_write` and `base_turn` tests watch internal calendar signals to confirm
  that the state was reached, and `held_write` holds the release side through the unit bench's bank model rather
  than through `m_desc_tready`. With the paced loads, load (b) at three more start phases and the BIST done clears the bench's twelve runs
  take 67 s together by sign-off's count in CI at `60738b0` (62 s at `a2fe45e`; 57 s at `d6882b0`, on an earlier
  build machine), over the 40 s that
  sign-off's function help asks for; no check was shortened to meet it.
- **Bench drive timing.** Verilator runs every assignment of an initial block as blocking, so a flop can take an
  input that a bench task drives at a clock edge at that same edge, and which flops do depends on how Verilator
  orders the model. On the synthesized netlist of r21 every AXI4-Lite read returned the previous read's word in
  the zero-delay gate simulation of `make power-runs`, while the RTL passed. The bench's AXI4-Lite drives now
  reach the design 0.1 ns after their edge, and the same netlist then gives the RTL's register reads. The
  read-data phase of `reset_core` drives its inputs half a period ahead. The reset, JTAG and test-mode drives at
  an exact edge keep the race, and the RTL and the netlist resolve them alike only by Verilator's ordering.
- **Mutants.** The signoff mutants check runs in CI. At `60738b0` it catches 26 of 30 (86.7%, against at least 85%)
  and 15 of 20 in control logic, and sets aside one scan-mode mutant by its rule. Its survivors there are a
  wrapped-index bit of the slot search, the outer timer's reset seen from the request ingress, survivor 28 below and
  a bandwidth compare bit of estimator 0, and in control a barrier bit, a bank's scheduled-group enable, the spare
  grant's exposed test, a high bit of `now` and the held word's move to the newer queue entry. At `ffa9b0d` it caught
  25 of 30 and failed: that RTL's logic loop (run record r27) kept the check from building its equivalence model, so
  it set nothing aside, and one survivor there, the read-ahead's occupancy bit inverted while no read issues, is
  unobservable, because the bit is read only in the cycle after an issue, which loads it. None of the survivors was
  traced further this session. At `d6882b0` it caught 27 of 30 (90%)
  and 17 of 20 in control logic. Its survivors there are a wrapped-index bit of the slot search, the outer timer's
  reset seen from the request ingress, a bandwidth compare bit of estimator 0, a bank's scheduled-group enable, a
  high bit of `now` and the held word's move to the newer queue entry (the equivalent mutant below); none was
  traced further this session. At `05dd249` it caught 26 of 30 and 15 of 20, with the same survivors as at
  `0e32551`. Its draw follows the RTL, and at `a31830b` it caught 25 of 30.
  Survivor 2 there inverted bit 3 of the second spare's target in engine 2's start. It moves a deferral eight slots,
  and in the same-due phases the slots it reaches were full, so it only cost deferrals. The `pacing` run now adds
  four clusters of 72 parked connections, aimed at three slots each, whose deferrals fill only a few slots, and the
  early-pop check fails on that mutant in the third cluster. Survivor 28, a bank request's deferral direction taken
  from the neighbouring bank's lane flag, still survives. It needs a normal request meeting a full slot while the
  neighbouring bank's last request lies past the horizon, and under a lagging base a backward step is not early.
  The assertions of the RTL do not count, because sign-off's mutants run the RTL as Yosys reads it.
  The `bist` bench run sets done by a completed run before each of an abort, a TAP reset, a core reset and
  `test_mode` at 0, and reads the BIST status register through the TAP after each: done and busy must both be 0
  (interface, BIST status register). On a copy of the RTL whose BIST sequencer leaves done unchanged in its reset
  and stop branch, that run fails with five errors, one after each clear and one after `test_mode` returns to 1.
  The run passes on the RTL of `a2fe45e` and, in a Verilator gate simulation from one start, on that commit's
  synthesized netlist; sign-off's gate simulation was not run on it. The mutants check in CI at `a2fe45e` catches
  the same 27 of 30 and 17 of 20, with the same survivors.
  On r22's RTL the check caught 26 of 30 and 15 of 20 at `cc0d1a1`.
  There, two survivors lie in the move of a held word to the newer read-ahead queue entry (the entry's index bound and
  the compare that selects it), and that move cannot happen: a held word outlasts a cycle only while a read-ahead
  issues on its port, and the search takes no slot while two are queued, so a held word always meets at most one
  queued slot. A k-induction proof on a copy of the calendar (assertions removed, clock gate as a wire, search,
  SRAM data and pop takes free) and a directed unit test that tries 16 timings and never reaches the state (branch
  `held-newer`, outside the unit target) agree, so both are equivalent mutants, and the
  newer entry's word and flag (64 flops) are dead logic. Coverage finds that branch of the entry index never taken.
  The other survivors (wrapped slot search, barrier bit, spare grant, a reset that no port shows, a long counter
  bit, an estimator compare and a group enable) need a targeted backlog test. The bench runs took
  67 s together in CI at `60738b0` while a layout ran beside it, and
  62 s in a sign-off bench run at `a2fe45e` on an idle machine, the `bist` run 4.5 s of it (57 s at
  `d6882b0`, with the paced-backlog phase and load (b) over 20,000 cycles; 53 s at `05dd249`, 37 s at `0e32551`),
  against the 40 s that keeps gate simulation and mutants quick.
- **Synthesis reading of the RTL.** Yosys misread a part-select at a variable base in the bank's send-record write,
  so the r03 netlist does not match the RTL in that respect. The RTL uses constant part-selects from commit
  `5829e03` on, and every run from r04 on is built from it.
- **IR drop.** On the r08 grid the static drop was 3.75% on VDD and 4.62% on VSS against 2.4%, worst at the slot
  SRAMs by the notch; by a hand estimate most of it was in the M8 and M9 mesh, one 1.6 um strap a net and bump
  line at 0.4 ohm a square. The grid now has three 1.8 um straps a net under every bump line and a pair halfway
  between (run r09), and sign-off on the routed layout of r11 reads 1.50% on VDD and 1.91% on VSS, still worst at
  the slot SRAMs by the notch: the target is met there. With one feed point a bump (17 on VDD, 16 on VSS) the
  same layout reads 1.93% on VDD and 2.48% on VSS. The 20.4% that r08's single-point run read on VSS is gone; since r09
  the single-point file takes the own-net strap nearest each bump's centre, and the cause on r08 was not traced
  further.
- **Whole sign-off run.** `make signoff SIGNOFF_RECORD=1` ran to its end on r11's layout, from branch
  `r11-signoff` (commit `f644be5`: the flow files that built r11 with the open items of `ce61173`), in 4 h 42 min
  with the stages reused by their hashes ([record](runs/r11_whole_signoff.rst)). The verdict is SIGNOFF FAIL. The
  one failed check is the record: its pending row said that `runs/signoff.csv` had no row, and the run wrote it, so
  sign-off asked for the row to be removed, and it is removed; no whole run has been made since. 20 checks
  pass, among them lock, bench, equivalence, gate simulation, mutants, crossings, grid, power, IR drop, corners and
  exceptions. Open: size, routing (83,236 violations by sign-off's count, 16,193 shorts, no open net), DRC (7,879
  markers in 203 of 1,015 windows), LVS (2,603 shorts), slack, clocks, electrical and the two throughput goals. Of
  the own checks, eight passed in that run; the power comparison and its bad-input companion failed there because
  the shell that started the run carried a `MAKEFLAGS` from another make, which sent Verilator's C++ build to a
  foreign goal. Run again alone, the power comparison passes on r11's hand-off netlist (54.03 mW against 50.73 mW)
  and its bad-input companion fails as it should. The earlier runs on r08 did not reach a verdict: their routing
  check waited for the timing audits, as this one did (strips waited up to 98 minutes to start and took 2 to 3
  minutes each).
- **Bist-mode output path.** The AXI4-Lite ready and valid outputs are masked by the second stage of the
  `lite_rst_n` synchronizer in every mode, and the register file takes the lite reset from the same register. In
  test mode, where the bypass makes `lite_rst_n` the reset itself, no output and no core register follows that
  port without a clock edge (interface, section 1). OpenSTA finds no path from a reset port to an output in mode
  `bist` on r20b's repaired database. The r11 layout, built before the mask, had its path from `lite_rst_n` to
  `s_axil_rvalid` 146 ps short at SS by sign-off.
- **Reset ports in mode `bist`.** With the interface's budgets, `rst_n` arrives 556 ps into the `clk` cycle and
  reaches the calendar's reset cone through the bypass: r20b misses by up to 1,071 ps there after repair. The read
  data's clear by the core reset makes a path from `rst_n` into `s_axil_rdata` in that mode, 133 ps late. Sizing
  cannot close either, so the repair and global-route stages repair setup in func alone (run r20); the reset
  needs a register stage ahead of the calendar's cone, an RTL change not yet made.
- **Longer setup repair (r13).** 300 passes of setup repair on the worst endpoint take WNS after repair from -588 to
  -467 ps (the repair stage took 42 minutes), but at the first global route WNS is -1,030 ps against r12's
  -920 ps. A slew and capacitance margin of 20% in the global-route repair made no reported progress in 49 minutes and was
  dropped. Neither is in the flow; branch `flow-h` keeps the repair change ([record](runs/r13_setup_repair.rst)).
- **Abstract.** The hand-off LEF is the bounding rectangle of the block, with obstructions over the whole of it,
  notch included, on every layer that the block occupies. The card top therefore cannot place the framer in the
  notch from it (integration notes, section 2).

## RTL freeze

RTL freeze was declared on the RTL of commit `5829e03`, which runs r04 to r19 built. It was reopened for one change
set, laid out as run r20 from commit `1afe90e` ([record](runs/r20_calendar_wake_and_reset_mends.rst)):
insertions are kept off slots whose word the calendar search holds, every deferral reaches a new slot while the
base stands still, parked connections are woken in 256-cycle epochs 704 to 959 cycles ahead of their due time and
far releases park from their decision, the read data is cleared by the core reset in the cycle it takes hold, and
the AXI4-Lite outputs are masked by the registered lite reset in every mode. The same change set times the reset
and JTAG ports at their budgets in every mode and widens the notch to 40% x 45% of the die. Commit `e3f424a` adds
one more calendar mend to it, so that a held insertion write whose slot the search takes no longer keeps its
engine, and run r22 lays out that RTL from synthesis through detailed route
([record](runs/r22_held_write_mend_routed.rst)). Commits `69652fc` and `f24c7d0` add the last calendar mend of the
change set, so that no release waits for a deferral that is walking across full slots, and run r23 lays out that
RTL from an empty build folder through the repair stage ([record](runs/r23_surge_mend.rst)). Run r24 takes it
through both global routes with the flow of `45a03f8`, which overflow by 29,979 and miss setup by 930 ps in func,
and through one detailed-route pass with fill and GDS ([record](runs/r24_grt_without_hold_repair.rst)). Commits
`48f3672` and `d58979c` change where exposed and lowered bank requests are placed under a lasting backlog
(specification, section 7.3), and run r25 lays out that RTL from an empty build folder
([record](runs/r25_paced_backlog_mend.rst)). It reached both global routes (overflow 21,741, setup -535 ps after repair), and its detailed route
was not finished. Commit `ad15fe6` changes the placement of lowered bank requests and the pop buffer's size
(specification, sections 7.2 and 7.3), and run r26 lays out that RTL from an empty build folder
([record](runs/r26_lowered_packing_mend.rst)). It reached both global routes (overflow 50,373, setup -1,405 ps
after repair), and one detailed-route pass, which leaves 159,717 violations by the router's count, with fill and
GDS. Sign-off's layout lanes were not run on r26 within its session; r24 of `f24c7d0` is the last layout that
they judged. Commits `ffa9b0d` and `60738b0` change the placement of lowered bank requests again (specification,
section 7.3), and run r27 lays out that RTL from an empty build folder ([record](runs/r27_lowering_turn.rst)):
it reached the repair stage (setup -565 ps in func, -1,142 ps with the test-mode cases unset),
and its global route had not finished when the records were written. It was not routed in detail within its session, so r26 stays the last layout that finished. The route of r24
was made against the flow's rule for a clean global route, because routing and setup stay open after more than
three attempts and the hand-off goes on from the best routed database of the final RTL. No ECO script or
patch was made on the frozen database, so none is kept. The trial scripts kept in `runs/` (r11, r12 and r13) read
the databases of the flow commits that their records name. The outline of r22 is given in section 11.1 of the
specification (die 348.894 x 291.600 um, notch from (209.304, 160.380) um, 54.3% of the notched core).

## Tools

The project needs these tools, all installed on the build machine: the `signoff` command (the project's sign-off,
whose checks this project does not write or wrap), OpenROAD-flow-scripts with OpenROAD and Yosys (synthesis uses
`read_slang`), Verilator, Icarus Verilog, KLayout and Python 3. Only the ASAP7 kit of OpenROAD-flow-scripts is used,
read in place. Only a `signoff run` that ends in SIGNOFF PASS signs the design off.

## Test command

```
make ci
```

It runs `signoff run signoff/grignan.toml --only lock,design,bench,coverage,mutants`, the unit benches and the model's
self-test, the flow through placement (without timing-driven weighting), `signoff run --early` on the placed
database, the floorplan rules of `scripts/check_floorplan.py` with a copy that has one pin moved, a copy with a
sixth of its cells removed and a copy with the notch one micron narrower, which must all fail, the SLVT share and the scan shift through all 16 chains of the
placed netlist, each with a damaged copy that must fail, and the four-state reset check. `build/` holds every
result and is not committed.

`make signoff` runs outside CI. It builds every stage from synthesis to the final database, GDS and hand-off views
(LEF, Liberty at SS, TT and FF each in a session of its own, SPEF, SDC and netlist), then runs three lanes side by
side: `signoff run` whole, `signoff run` once more for IR drop with one feed point a bump, and the own checks of
[doc/checks.rst](doc/checks.rst) one after another. It prints each step's result and fails if any step failed or
left no result. Sign-off's record check holds a whole run's main figures to `runs/signoff.csv`, which the whole run on r11 wrote
through `make signoff SIGNOFF_RECORD=1`; it is committed as written, and is to be written again after a run that
moves the figures.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | top-level testbench, unit benches, SRAM, clock-gate and cell simulation models |
| `model/` | Python reference model of the estimator and the scheduling decisions, vector generators, port schedule search |
| `tests/cases/` | vectors that the model generated for the benches |
| `constraints/` | SDC for the modes `func`, `shift` and `bist` |
| `flow/` | ORFS synthesis settings and the project's own floorplan, grid, scan, placement, clock tree, repair, routing, final and view stages |
| `signoff/` | sign-off configuration, the locked limits, bump feed points, coverage exclusions, open items |
| `scripts/` | floorplan, SLVT, scan shift and power checks, bump sources, cell models, layout picture, congestion map |
| `doc/` | specification, interface, integration notes, design review, own checks |
| `runs/` | run table and records |
