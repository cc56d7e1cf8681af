# Hihi-VOQ

Hihi-VOQ is the ingress buffer manager of one fabric interface subsystem, in ASAP7 at 900 MHz. It takes 64-byte cells from eight 200 Gb/s line ports, stores each port's cells in a 256-cell buffer of its own, links them into one virtual output queue per fabric destination, requests them from the remote crossbar arbiter and sends one cell on the port's fabric lane for every grant. It is built as eight copies of one hardened partition, `voq_port` (instances `u_port0` to `u_port7`), under the top level `hihi_voq`. Each partition holds four `fakeram_256x128` and two `fakeregfile_128x64` macros. The pins, registers and cycle timing are given in the Hihi-VOQ interface specification, and the units, floorplan and budgets in the Hihi-VOQ specification.

**The design is not signed off.** The partition is routed and its second whole sign-off run ends SIGNOFF OPEN (25 checks passed; structure, IR drop, slew and the run record open). The top is placed and globally routed only. `NUM_QUEUES` is 30, the queue count whose partition synthesis comes nearest the 22,000 cells of the requirements (run record "Queue count at synthesis").

![voq_port after placement](runs/voq_port_place.png)
![hihi_voq after placement](runs/hihi_voq_place.png)

## Targets and results

Figures marked CI come from `make ci` in a fresh clone at commit 208d301 (9 steps passed in 8 minutes). Layout figures come from the runs named, each with a record in `runs/`. Placement and global-route timing uses estimated parasitics and an ideal clock, and the SRAM views are typical only, so every timing figure is an estimate.

| target | source | required | measured | run |
|---|---|---|---|---|
| clock, `func` and `shift` modes | requirements, limits | 1.111 ns at SS, 0.63 V, 100 C; 10 ns shift; setup and hold met | partition at sign-off, both modes and corners: setup +0.016 ns, hold +0.004 ns; top +0.009 ns placed, -0.656 ns after global route, hold not measured | partition second sign-off; top placement over the abstracts |
| clock uncertainty, derates | requirements, limits | 33 ps setup, 8 ps hold, 5% (10% on macros) | in both modes' constraints, held by the early runs | CI |
| line inputs, south edge | requirements, limits | input delay 400 ps, `line_ready` 450 ps | budgets held by the early runs; slack not measured at the pins | CI |
| fabric outputs, north edge | requirements, limits | output delay 450 ps | as above | CI |
| request and grant words, north edge | requirements, limits | 500 ps | as above | CI |
| AHB-Lite, west edge | requirements, limits | 610 ps | as above | CI |
| partition size | requirements | 22,000 cells (estimate) | 22,360 logic cells synthesized (24,600 with buffers), 24,188 placed without taps | queue count at synthesis; partition placement |
| top size, own cells | requirements | 15,000 cells (estimate) | 2,332 synthesized, 7,558 placed with port buffers and repair | top placement |
| SLVT share | requirements | at most 28% of cells at each level | 4.3% partition, 0.3% top, placed | partition and top placement |
| partition layout | requirements, limits | routed on M1 to M6, DRC and LVS clean | 0 router markers, no DRC rule beyond a stock block's, LVS passed, 34,421 cells, 62.4% utilization, 48.0 mW | partition second sign-off |
| partition outline | requirements | aspect 1:1 to 1.5:1, 52% utilization at RTL freeze | 130 x 134 um, aspect 1.03, 57.4% placed (the outline grows at RTL freeze) | partition placement |
| PLL keep-out | requirements | 45 x 45 um, 5 um halo, nothing inside | nothing inside, by the floorplan check on the top's placement | top placement |
| routing layers | requirements, limits | partitions M1 to M6, top M7, power M8 and M9 | partition M2 to M6; top M2 to M7 for signals, with M8 given zero capacity in its global route (pending) | partition and top placement |
| plain channels | requirements | at most 12 um | 8 um between columns, 6 um margins, 12 um row channel, by the floorplan | top placement |
| scan chains | requirements | at most 500 flip-flops (450 planned), within one level | 12 partition chains of 354 or 355, shifted in simulation; top chains of 300 and 299 | CI (scan shift check); top placement |
| static IR drop | requirements, limits | 2.5% per rail (0.8% partition, 1.7% top) | partition 1.97% on VDD and 4.26% on VSS, fed at the top's M9 crossings (missed); top not measured | partition second sign-off |
| line and lane fill, least-served port | requirements, limits | 100% | 100% and 100% (workload run) | CI |
| grant to first beat | requirements, limits | at most 12 cycles, equal on every port, constant | 8 cycles, spread 0, in every run that sends cells | CI |
| testbench coverage | requirements | 90% of lines and branches | 100% of lines (477) and branches (190) | CI |
| mutants | requirements | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 at the default draw; 29 of 30 and 20 of 20 at seed 2 | CI; verification document |

## Status

Closed for the trial netlist: the specification and its reviews, both Murphi models (no error: 972,672 and 755,416 states), the RTL of both levels at full size, the testbench with every run passing, coverage and mutants, the constraints of both modes and levels with their early runs, the partition placed with setup met, the top placed over the partition abstracts with setup met, the floorplan and scan checks, and CI.

Open: the partition's sign-off leaves three checks open, each in `signoff/pending` with its figure: IR drop (4.26% on VSS against 0.8%, worst at the east link register file), slew (0.343 ns on three pins against 0.32 ns) and structure (the register port's constant and unread bits need entries or an RTL change). The top has no clock tree, routed database, GDS or whole sign-off run, and its checks stand in `signoff/pending` with their reasons. Flat timing, the bus plan's segment slacks and RTL freeze are not done. The top's global route misses setup by 0.656 ns on the register bus to port 6 and the read data return to the AHB-Lite slave, which need a register station near the far partitions. The top's global route runs with M8 at zero capacity, for a reason not yet found. The partition's utilization (57.4%) is above the 52% at which its outline is fixed at RTL freeze. The locked cell limits (44,000 and 30,000) are twice the requirements' estimates; the pending list records it.

## Tests

`make ci` is the test command, and `.ci/run` installs what it needs and calls it. Its steps are:

| step | what it does |
|---|---|
| `ci-signoff-hihi_voq`, `ci-signoff-voq_port` | `signoff run --only lock,design,bench,coverage,mutants` on each level, beside the other steps |
| `place-voq_port` | the partition's flow through global placement |
| `early-voq_port` | `signoff run --early` on the placed partition |
| `scan-shift-voq_port` | the scan shift simulation through every chain of the placed partition |
| `synth-hihi_voq`, `early-hihi_voq` | the top's synthesis and `signoff run --early` on its netlist |
| `check-floorplan` | the floorplan and scan check of the placed design and the flow's settings |
| `xcheck` | the four-state simulation: no control output unknown after reset |

A sign-off step passes on SIGNOFF PASS, or on OPEN or PARTIAL where every failure is on the pending list. The last line counts the steps that passed and failed. At 208d301 all nine steps passed in 8 minutes.

`make signoff` rebuilds both levels from a clean checkout and runs the sign-off command on `voq_port`, then on `hihi_voq`, and the project's own checks. It takes hours and runs outside CI. `make model` runs the Murphi models, also outside CI.

## Tools

| tool | used for |
|---|---|
| `signoff` (installed command) | the project's sign-off, where only SIGNOFF PASS is signed off |
| OpenROAD | floorplan, placement, clock tree, routing and the floorplan check |
| OpenSTA | timing |
| Yosys with `read_slang` | synthesis |
| Verilator | the testbench |
| Icarus Verilog | the four-state simulation and the scan shift simulation |
| KLayout | GDS and layout pictures |
| rumur | the Murphi models of `make model` |
