# Hihi-VOQ

Hihi-VOQ is the ingress buffer manager of one fabric interface subsystem, in ASAP7 at 900 MHz. It takes 64-byte cells from eight 200 Gb/s line ports, stores each port's cells in a 256-cell buffer of its own, links them into one virtual output queue per fabric destination, requests them from the remote crossbar arbiter and sends one cell on the port's fabric lane for every grant. It is built as eight copies of one hardened partition, `voq_port` (instances `u_port0` to `u_port7`), under the top level `hihi_voq`. Each partition holds four `fakeram_256x128` and two `fakeregfile_128x64` macros. The pins, registers and cycle timing are given in the Hihi-VOQ interface specification, and the units, floorplan and budgets in the Hihi-VOQ specification.

**The design is not signed off.** Neither level has been routed, and no sign-off run has passed.

![voq_port after global placement](runs/voq_port_place.png)
![hihi_voq after global placement](runs/hihi_voq_place.png)

## Targets and results

The measured figures come from `make ci` in a fresh clone at commit b5c3b3e, with `NUM_QUEUES` = 30. Placement figures use estimated parasitics and an ideal clock, and the SRAM views are typical only, so every timing figure is an estimate.

| target | source | required | measured | run, commit |
|---|---|---|---|---|
| clock, `func` mode | requirements, limits | 1.111 ns at SS, 0.63 V, 100 C, setup and hold met | setup +0.089 ns after placement (estimate), hold not measured | `make ci`, b5c3b3e |
| clock, `shift` mode | requirements, limits | 10 ns | not measured yet | |
| clock uncertainty | requirements, limits | 33 ps setup, 8 ps hold | in both modes' constraints (early run) | `make ci`, b5c3b3e |
| line inputs, south edge | requirements, limits | input delay 400 ps, `line_ready` 450 ps | constraints hold the budget (early run), slack not measured | `make ci`, b5c3b3e |
| fabric outputs, north edge | requirements, limits | output delay 450 ps | constraints hold the budget (early run), slack not measured | `make ci`, b5c3b3e |
| request and grant words, north edge | requirements, limits | 500 ps | constraints hold the budget (early run), slack not measured | `make ci`, b5c3b3e |
| AHB-Lite, west edge | requirements, limits | 610 ps | constraints hold the budget (early run), slack not measured | `make ci`, b5c3b3e |
| partition size | requirements | 22,000 cells (estimate) | 24,600 synthesized, 24,188 placed without taps | `make ci`, b5c3b3e |
| top size, own cells | requirements | 15,000 cells (estimate) | 2,280 synthesized | `make ci`, b5c3b3e |
| synthesized cells, partition | limits | at most 1.5 x 44,000 | 24,600 | `make ci`, b5c3b3e |
| synthesized cells, top | limits | at most 1.5 x 30,000 | 2,280 | `make ci`, b5c3b3e |
| SLVT share | requirements | at most 28% of cells at each level | 4.2% partition, 0.2% top, synthesized | `make ci`, b5c3b3e |
| partition outline | requirements | aspect 1:1 to 1.5:1, 52% utilization at RTL freeze | 130 x 134 um, aspect 1.03, 57.4% after placement | `make ci`, b5c3b3e |
| PLL keep-out | requirements | 45 x 45 um with a 5 um halo, nothing inside | not measured yet (the top is not placed in CI) | |
| routing layers | requirements, limits | partitions M1 to M6, top M7, power M8 and M9 | flow settings M2 to M6 and M2 to M7, partition straps on M5 and M6 | `make ci`, b5c3b3e |
| plain channels | requirements | at most 12 um | not measured yet | |
| scan chains | requirements | at most 500 flip-flops (450 planned), within one level | 12 partition chains, longest 355 | `make ci`, b5c3b3e |
| static IR drop | requirements, limits | 2.5% per rail (0.8% partition, 1.7% top) | not measured yet | |
| line and lane fill, least-served port | requirements, limits | 100% (one cell in and out every two cycles) | 100% line and 100% lane fill (workload run) | `make ci`, b5c3b3e |
| grant to first beat | requirements, limits | at most 12 cycles, equal on every port and constant | 8 cycles, spread 0, in each of the 11 runs | `make ci`, b5c3b3e |

## Status

No whole sign-off run has been made yet. In CI at 822bdb3 both levels pass lock, design, every testbench run and mutants, and the early runs of their constraints.

Every other check is open and listed with its reason in `signoff/pending`, because nothing has been routed. The pending list also records that the locked cell limits (44,000 and 30,000) are twice the requirements' estimates, so the size bar allows three times the estimate.

## Tests

`make ci` is the test command, and `.ci/run` installs what it needs and calls it. Its steps are:

| step | what it does |
|---|---|
| `ci-signoff-hihi_voq`, `ci-signoff-voq_port` | `signoff run --only lock,design,bench,mutants` on each level, beside the other steps |
| `place-voq_port` | the partition's flow through global placement |
| `early-voq_port` | `signoff run --early` on the placed partition |
| `synth-hihi_voq`, `early-hihi_voq` | the top's synthesis and `signoff run --early` on its netlist |
| `check-floorplan` | the floorplan and scan check of the placed design and the flow's settings |

A sign-off step passes on SIGNOFF PASS, or on OPEN or PARTIAL where every failure is on the pending list. The last line counts the steps that passed and failed. At 822bdb3 all seven steps passed in 10 minutes, most of it the top's mutant run beside the flow.

`make signoff` rebuilds both levels from a clean checkout and runs the sign-off command on `voq_port`, then on `hihi_voq`, and the project's own checks. It takes hours and runs outside CI. `make model` runs the Murphi models, also outside CI.

## Tools

| tool | used for |
|---|---|
| `signoff` (installed command) | the project's sign-off, where only SIGNOFF PASS is signed off |
| OpenROAD | floorplan, placement, clock tree, routing and the floorplan check |
| OpenSTA | timing |
| Yosys with `read_slang` | synthesis |
| Verilator | the testbench |
| Icarus Verilog | the four-state simulation |
| KLayout | GDS and layout pictures |
| rumur | the Murphi models of `make model` |
