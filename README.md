# Grignan-PTS

Grignan-PTS is the rate-paced transmit scheduler of a long-haul data transfer card. It paces up to 1,024
connections onto two 400GbE ports: ACK records update each connection's RTT and bandwidth estimate, which sets its
pacing gap and window, and a 1,024-slot calendar releases one connection per cycle as a segment descriptor to the
transmit framer. The block is one flat level, `grignan`, in ASAP7 at 900 MHz, with 12 SRAM macros. The design is
not signed off. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the card-level notes are in [doc/integration.rst](doc/integration.rst).

![Placed layout of run r02](runs/r02_placed.png)

*Run r02: placed design, 340.8 x 284.9 um with the framer's notch at the north-east corner. Banks 0 and 1 are
along the north edge, the slot SRAMs under the notch and banks 2 and 3 in the south-east.*

## Targets and results

The table gives every target of the statement of work against the latest measured figure, with the run and commit
that made it. Runs are recorded in [runs/](runs/runs.rst).

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock `clk` | 900 MHz (1.111 ns) | placed WNS -696 ps, TNS -3,345 ns at SS, ideal clocks, worst-path repair only | r02, `84aa15c` | open |
| `lite_clk` | 450 MHz, synchronous | placed, no violation on `lite_clk` paths | r02, `84aa15c` | open until routed |
| Scan shift | 100 MHz | not timed | | open |
| Corners | SS 0.63 V 100 C, hold also at FF | SS only so far | r02 | open |
| Uncertainty | setup 33 ps, hold 8 ps | in the mode SDCs | `constraints/` | done |
| I/O budgets | ACK 555, requests 500, descriptors 390, AXI4-Lite 1,000 ps | in the mode SDCs through `at_mean_arrival` | `constraints/` | not yet judged by sign-off |
| Throughput | 1,000 ACKs and 1,000 releases per 1,000 cycles | 918 ACKs, 921 releases | bench `+test=workload`, this commit's RTL | open |
| ACK to gap written back | 13 cycles | asserted in the RTL on every ACK, no failure in the bench | bench, `84aa15c` | met in simulation |
| Slot pop to descriptor | 6 cycles | 5 cycles by design, asserted on every descriptor | bench, `84aa15c` | met in simulation |
| Slot search | one cycle over 1,024 bits | one cycle; 901 ps unplaced (LVT) | unit synthesis | open with timing |
| SLVT share | at most 32% of cells | 15.0% of 180,616 synthesized cells (`make vt-share`) | synthesis of `b704336` | met so far |
| Outline | notched rectangle, 40% x 45% notch, 54% starting utilization | 54.0% of the notched core | r02 | met |
| Layers | signals M1 to M7, M8 and M9 power | placement and grid settings | r02 | met so far |
| Static IR drop | 3% at 1.25 x virus power (2.4% at virus power) | not run; vectorless virus power estimate 274 mW against the plan's 65 mW | r02 | open, at risk |
| Power virus above every other run | workload highest | workload 39.2 mW; highest other 4,096-cycle window 37.5 mW (`reset_all`), then `stall` 36.1 mW, at typical on the synthesized netlist without parasitics (`make power-runs`) | synthesis of `b704336` | met by 4%, estimate |
| Size | about 50,000 instances (limit file: 100,000 cells, 1.5x allowed) | 177,291 instances, 157,255 without buffers and ties | r02, `84aa15c` | open |
| BIST and scan shift in simulation on the final netlist | pass | BIST passes on RTL; all 16 chains shift as stitched on the placed netlist (`make scan-shift`) | bench `+test=bist`; placement of `b704336` | open until the final netlist |

## What is open

The design is placed at full size on its designed floorplan, but it does not meet timing and is not routed. The
open items are the following.

- **Timing.** After placement with electrical and worst-path repair, 14,522 endpoints fail at the slow corner, the
  worst by 696 ps: the calendar's insertion engines, the bank engines' SRAM address and insertion due time, the
  estimator's first stage behind the SRAM and the time base's tick shift. These need register stages in the RTL.
  Run r02 lists them. Timing-driven global placement did not finish in an hour at this size, so placement is not
  timing-driven yet.
- **Size.** The design came out at 3.5 times the planned instance count. The plan's estimate left out the outer timer
  that parks slow connections, the write buffers and the per-operation copies of the 256-bit ring word. The function
  was kept whole and `ESTIMATORS` was set to 2, the value nearest the target (run r01).
- **Throughput.** The workload reaches 921 releases and 918 ACKs per 1,000 cycles. The lost cycles come from the
  release parity: a bank reads releases only on every other cycle, so in any cycle only two of the four banks can
  take one, and the pop buffer then often holds entries of the other two.
- **Calendar stall under backlog.** With the base more than 958 slots behind the clock, insertions go to the horizon
  slots and a full horizon slot defers one slot at a time, so the pop buffer can freeze for hundreds of cycles (before the scanner change of this commit, 848
  cycles without a pop in the workload run; about 2,000 with a five-word pop buffer, which was tried and set aside).
  Nothing is lost, but the figure suffers. A one-step search for a free slot below the horizon is the next fix.
- **Bench.** The `stall` run fails its rate check for fast connections beside 900 parked ones (listed in
  `signoff/pending`). Coverage, mutants and gate-level simulation have not been run.
- **Project checks.** The scan shift, SLVT share and power-virus checks of [doc/checks.rst](doc/checks.rst) run on
  the outputs of `make signoff` and are not in CI. The scan shift passed on the placed netlist; the final netlist
  has not been built yet. The power virus leads the reset runs by only 4% (39.2 mW against 37.5 mW in `reset_all`),
  because those runs drive traffic at nearly the same SRAM rate; the check must be repeated on the final netlist.
- **Not yet built.** Clock trees, routing, GDS, the hand-off views and the IR analysis. RTL freeze is not declared. The four-state check (`make xcheck`, Icarus on the synthesized netlist)
  runs: no control output is unknown in the 400 cycles after reset, and the same run with the resets never asserted
  fails as it must.

## Tools

The project needs these tools, all installed on the build machine: the `signoff` command (the project's sign-off,
whose checks this project does not write or wrap), OpenROAD-flow-scripts with OpenROAD and Yosys (synthesis uses
`read_slang`), Verilator, Icarus Verilog, KLayout and Python 3. Only the ASAP7 kit of OpenROAD-flow-scripts is used,
read in place. Only a `signoff run` that ends in SIGNOFF PASS signs the design off.

## Test command

```
make ci
```

It runs `signoff run signoff/grignan.toml --only lock,design,bench` (mutants join once every bench run passes), the unit benches and the model's
self-test, the flow through placement, `signoff run --early` on the placed database and the floorplan and scan
rules of `scripts/check_floorplan.py`, which a copy with one pin moved must fail, and the four-state reset check. CI places without timing-driven
weighting. `build/` holds every result and is not committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | top-level testbench, unit benches, SRAM and clock-gate simulation models |
| `model/` | Python reference model of the estimator and the scheduling decisions, vector generators |
| `tests/cases/` | vectors that the model generated for the benches |
| `constraints/` | SDC for the modes `func`, `shift` and `bist` |
| `flow/` | ORFS synthesis settings and the project's own floorplan, grid, scan and placement stages |
| `signoff/` | sign-off configuration, the locked limits, open items |
| `scripts/` | floorplan rule check, project checks, bump sources, layout picture |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
