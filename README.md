# Hihi-VOQ

Hihi-VOQ is the ingress buffer manager of one fabric interface subsystem, in ASAP7 at 900 MHz. It takes 64-byte cells from eight 200 Gb/s line ports, stores each port's cells in a 256-cell buffer of its own, links them into one virtual output queue per fabric destination, requests them from the remote crossbar arbiter and sends one cell on the port's fabric lane for every grant. It is built as eight copies of one hardened partition, `voq_port` (instances `u_port0` to `u_port7`), under the top level `hihi_voq`. Each partition holds four `fakeram_256x128` and two `fakeregfile_128x64` macros. The pins, registers and cycle timing are given in the Hihi-VOQ interface specification, and the units, floorplan and budgets in the Hihi-VOQ specification.

**Release 1.2 (saturating error counters, an eco on release 1.1, commit 139d077) is signed off at both eco levels, `voq_port_eco` and `hihi_voq_eco`, with flat timing met, in one whole `make signoff` from a clean checkout that passed all 22 steps in 3 h 3 min; see "Release 1.2" for the runs and what is open.** Release 1.1 was signed off the same way: **both levels end SIGNOFF PASS, and every one of the project's own checks passes,** in one whole `make signoff` from a clean checkout at 23ecb57 (2 h 38 min, 13 of 13 steps, run record "Whole make signoff from a clean checkout at 23ecb57, flat timing closed"). Flat timing over the top and all eight partitions meets setup (+0.0184 ns at SS) and hold (+0.0120 ns at FF) in both modes, and every partition's registers lie within 12.1 ps of the top's at SS and FF. The partition's constraints now carry the transitions that the top's long wires deliver at its input pins, and time the line inputs and reset as late as the top delivers them (the budgets document, section "Input transitions of the partition"). Release 1.1 (commit a424cd6) is built from that run and passed `signoff run --release` on both levels. The RTL is frozen (commit a0919f0) and the partition outline follows from it at 52.1% utilization. `NUM_QUEUES` is 30, the queue count whose partition synthesis comes nearest the 22,000 cells of the requirements (run record "Queue count at synthesis").

![voq_port after routing and fill](runs/voq_port_final.png)
![hihi_voq after routing and fill](runs/hihi_voq_final.png)

## Releases

Each release is named by its commit. The tags `v1.0` (d801707), `v1.1` (a424cd6) and `v1.2` (139d077) are applied to those commits where the repository takes tags; the repository as it lands holds the branch main alone, without tags.

Commits after 139d077 change documents, run records and the build's stamp recipes, and no RTL, constraint, test or layout. The specification corrections that followed release 1.2 describe what release 1.2 already does: the request FIFO's reach (a round trip of up to 25 cycles with one backlogged queue), the edge at which a cell joins its queue, the conditions on `rst_n` (the clock running, and at least three rising edges low), an ERROR response open at the slave's first reset edge, the width of `IRQ_ENABLE`, the access code RC, that an access answered with ERROR has no effect, and where the round-robin search starts after reset.

## Release 1.2

Release 1.2 makes the five error counters (`GNT_CRC_ERRORS`, `BEATS_DROPPED`, `HEADERS_DROPPED`, `GRANTS_IGNORED`, `RESYNCS`) hold at 0xFFFF instead of wrapping, as the interface specification's register map gives it; `CELLS_IN` and `CELLS_OUT` still wrap. It is an eco on the signed-off databases of release 1.1: `rtl/` and `tb/` stay the frozen design, so `make` still rebuilds release 1.1, and the RTL and testbench changes are `eco/rtl.patch` and `eco/tb.patch`, applied to a copy under build/eco/src. The eco stages in `flow/eco/` add 28 cells on 100 nets to the partition and 12 cells on 42 nets to the top, beside the counters' registers, and move, remove or resize no cell of release 1.1 (run record "Release 1.2 eco: saturating error counters"). Each eco level has its own sign-off configuration, `signoff/voq_port_eco.toml` and `signoff/hihi_voq_eco.toml`, with the same locked limits, a `[frozen]` table whose start is the release 1.1 database (ports, pins, pin order, outline, clock tree and placement kept) and goals from the eco's plan. Nothing changes at the pins: the LEF views, pin tables, port budgets and constraints of release 1.2 equal release 1.1's.

Release 1.2 is commit 139d077. On a clean clone of it, `make signoff` passed all 22 of its steps in 3 h 3 min (run record "Whole make signoff at 139d077, every step passed"): it rebuilt release 1.1 and signed it off, ran both eco stages on the rebuilt databases, signed off both eco levels, shifted the chains of both releases, and passed flat timing of both releases, the layout figures, the floorplan check and the four-state simulation of both. All four sign-off runs ended SIGNOFF PASS and wrote `runs/signoff.csv` again with the same figures. `make release` on the same databases then built the views of release 1.2 (build/views_eco) and ran `signoff run --release` on both eco levels side by side, from 15:57 to 16:41 UTC: SIGNOFF PASS, 30 checks on `voq_port_eco` and 31 on `hihi_voq_eco`, the record check included. Commit 139d077 differs from 299b397, the first build of release 1.2, only in run records and pictures; 299b397's databases came from the whole run at 7cdfc53, which passed 20 of its 22 steps and whose rebuilt top differed from release 1.1's in two flipped cells, and its eco top was signed off outside that run (run record "Whole make signoff at 7cdfc53, the first with the release 1.2 eco"). The views are built, not committed: `make signoff` and `make release` rebuild them from commit 139d077. A whole `make signoff` at 8b5bc5d, which changes only the stamp recipes and run records, was stopped unfinished after 14 of its 22 steps on a machine about twice as slow: the frozen levels and the eco partition ended SIGNOFF PASS with release 1.2's figures, both eco stages did what they planned, the scan shift simulations passed, and the top came out in the second of its two known layouts (run record "Whole make signoff at 8b5bc5d, stopped unfinished; the top repeats on one machine"). A whole `make signoff` at 2c0c014, whose layout and sign-off inputs are those of release 1.2, passed all 22 steps in 2 h 35 min on a clean clone, with every figure of the run at 139d077 and the top again in its second layout, and `make release` after it ended SIGNOFF PASS on both eco levels with the record check passed (run record "Whole make signoff at 2c0c014, every step passed; the top in its second layout"). In that clone the lock check had nothing to compare and is not applicable, so each level counts one check fewer; `signoff lock` in the working checkout ended LOCK PASS the same day. A whole run at 2e63f32 was lost when its machine was shut down, before any verdict of it was read.

| level | release 1.1 | release 1.2 | frozen figures against the plan |
|---|---|---|---|
| `voq_port` | SIGNOFF PASS, 29 checks (rebuilt at 139d077) | SIGNOFF PASS, 29 checks | 28 cells added (plan 28), 0 removed, 0 moved, 0 resized, 106 nets rerouted (plan 100, goal 110) |
| `hihi_voq` | SIGNOFF PASS, 29 checks (rebuilt at 139d077) | SIGNOFF PASS, 30 checks | 12 cells added (plan 12), 0 removed, 0 moved, 0 resized, 42 nets rerouted (plan 42, goal 46) |

Flat timing over the eco top and all eight eco partitions (`make flat-timing-eco` in the whole run at 139d077) meets setup and hold in both modes at SS and FF with no unconstrained endpoint: `func` setup +0.0163 ns at SS (the AHB-Lite address input to `u_ahb_slave.top_pending_reg`, +0.0184 ns in release 1.1, where new wires beside the path add coupling), hold +0.0103 ns at FF (+0.0120), `shift` setup +6.20 ns and hold +0.0103 ns, and every partition's registers within -9.1 to +11.9 ps of the top's at SS and -2.4 to +8.2 ps at FF.

![voq_port of release 1.2, the eco cells drawn large in magenta](runs/voq_port_eco_final.png)
![hihi_voq of release 1.2, the eco cells drawn large in magenta](runs/hihi_voq_eco_final.png)

Open at release 1.2: DRC over the whole GDS, as for release 1.1 (see Status), where the eco DRC probe of the changed places found one new V1.S.4 marker in the partition and two new M4.S.5 markers in the top, both rules that stock blocks break too and that the probe lists rather than fails; a rebuild of the top does not always give release 1.1's layout: the runs at 7cdfc53, 8b5bc5d and 2c0c014 gave a top with two cells flipped and 129,734 wires against release 1.1's 129,737, with the same netlist and sign-off figures in the run at 7cdfc53. On one machine every stage of the top repeats exactly, so the cause is not the thread count, and where the two outcomes part was not found (run record "Whole make signoff at 8b5bc5d, stopped unfinished; the top repeats on one machine").

## Release 1.1

Release 1.1 is commit a424cd6; it supersedes release 1.0 and is superseded by release 1.2. Its layouts come from `make signoff` on a clean checkout of 23ecb57, which ended with all 13 steps passed in 2 h 38 min: SIGNOFF PASS on `voq_port` and on `hihi_voq` (29 checks each) with both sign-off runs recorded, and every own check passed, flat timing included. Commit a424cd6 changes from 23ecb57 only the parser of the port budgets view, so every input of the flow and of the sign-off runs is the same at both commits; `make signoff` was not run again at a424cd6. `make release` at a424cd6 on those databases built every hand-off view with `make views` (GDS of both levels and of the top alone, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, SDC of both modes, the partition's port budgets and the pin tables) and ran `signoff run --release` on both levels: SIGNOFF PASS, 30 checks each, the record check included, in 42 min (run record "Whole make signoff from a clean checkout at 23ecb57, flat timing closed"). The views are built, not committed: `make signoff` and `make release-1.1` rebuild them from that commit.

Open at release: DRC over the whole GDS is judged by the sign-off in its windows only; the deck's M6 to V9 rules over the whole top GDS and a clipped probe of its V0 to M5 rules found markers only in rules that stock blocks break too, and so did a probe of its front-end rules over the partition's GDS and the top's outside the partitions' interiors, rebuilt at 2c0c014 (see Status).

## Release 1.0

Release 1.0 is commit d801707, superseded by release 1.1. On a clean checkout of it, `make signoff` ended SIGNOFF PASS on `voq_port` (29 checks) and on `hihi_voq` (29 checks) with both sign-off runs recorded, in 3 h 10 min; `make release` on the same databases then built every hand-off view with `make views` (GDS of both levels and of the top alone, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, SDC of both modes, the partition's port budgets and the pin tables) and ran `signoff run --release` on both levels: SIGNOFF PASS, 30 checks each, the record check included (run record "Whole make signoff from a clean checkout at d801707, the release run"). The views are built, not committed: `make signoff` and `make release` rebuild them from that commit.

Open at release 1.0, each then in `signoff/pending` or under Status (the first three are closed in release 1.1):
- flat timing, setup at SS: -0.0048 ns (reset of `u_port0`) and -0.0026 ns (line input of `u_port1`), with hold met;
- flat timing, clock balance at FF: `u_port7` +21.2 ps against 20 ps;
- the partition's constraints still take its input transitions and port loads as a `BUFx4` and 5 fF, not the top's real wires, which is the cause of the flat setup miss;
- DRC over the whole GDS beyond the upper-metal rules was not run.

## Targets and results

The figures below are those of release 1.2. They come from the whole `make signoff` at 139d077 (run record "Whole make signoff at 139d077, every step passed"): each level's from its eco level's sign-off in that run, flat timing from its `make flat-timing-eco`, cell shares from its `make layout-figures-eco`; the run column names each. They equal the figures of the first build of release 1.2 (the run at 7cdfc53 and the eco top's sign-off at 299b397). Release 1.1's figures are in the run record "Whole make signoff from a clean checkout at 23ecb57, flat timing closed", and the runs at 7cdfc53, 139d077 and 2c0c014 reproduced them; the run at 2c0c014 also reproduced every figure of release 1.2. Figures marked CI come from `.ci/run` (`make ci`) in a fresh clone at 8b5bc5d with an empty HOME. The SRAM views are typical only, so every timing figure that involves a macro is an estimate.

| target | source | required | measured | run |
|---|---|---|---|---|
| clock, `func` mode | requirements, limits | 1.111 ns at SS, 0.63 V, 100 C; setup and hold met | partition setup +0.037 ns, hold +0.013 ns; top setup +0.016 ns, hold +0.010 ns; flat setup +0.016 ns at SS, hold +0.010 ns at FF | eco levels and flat, run at 139d077 |
| clock, `shift` mode | requirements, limits | 10 ns, setup and hold met | partition setup +6.10 ns, hold +0.013 ns; top setup +6.20 ns, hold +0.010 ns; flat setup +6.20 ns, hold +0.010 ns | as above |
| clock uncertainty, derates | requirements, limits | 33 ps setup, 8 ps hold, 5% (10% on macros) | in both modes' constraints of both levels; the top adds 45 ps of setup and 12 ps of hold at the partitions' clock pins for the derate that the partition's views leave out | CI |
| port budgets (line 400/450 ps, fabric 450 ps, request and grant 500 ps, AHB-Lite 610 ps) | requirements, limits | met at the die pins | top sign-off and flat timing: every die-pin path met (flat: AHB-Lite address +0.016 ns, odd ports' line inputs +0.039 ns) | eco top and flat, run at 139d077 |
| partition size | requirements | 22,000 cells (estimate) | 24,554 mapped cells in the synthesis of the patched RTL, 22,328 logic cells by the sign-off's count; 24,338 in release 1.1 | eco partition, run at 139d077 |
| top size, own cells | requirements | 15,000 cells (estimate) | 2,299 mapped cells with 610 flip-flops in the eco top's reference; 11,331 placed with port, crossing and repair buffers | eco top, run at 139d077 |
| SLVT share | requirements | at most 28% of cells at each level | partition 1.8% (595 of 32,944), top 0.8% (96 of 11,331) | layout figures of the eco levels, run at 139d077 |
| partition layout | requirements, limits | routed on M1 to M6, DRC and LVS clean | DRC passed in the 40 of 196 windows that the sign-off draws, LVS 7 of 7, worst slew 0.270 ns | eco partition, run at 139d077 |
| top layout | requirements, limits | routed, DRC and LVS clean | DRC passed in 425 of 2124 windows, LVS 7 of 7, worst slew 0.284 ns | eco top, run at 139d077 |
| partition outline | requirements | aspect 1:1 to 1.5:1, 52% utilization at RTL freeze | 138.024 x 139.84 um, aspect 1.01, 52.1% (cells with scan, taps and macros over the core, `make freeze-utilization`); 56.0% routed | partition at RTL freeze, eco partition, run at 139d077 |
| die | requirements | two rows of four partitions under a strip | 588.216 x 359.68 um (211,570 um2), 74.7% of the top's core used, fill aside | eco top, run at 139d077 |
| PLL keep-out | requirements, limits | 45 x 45 um, 5 um halo, nothing inside | at x = 124.554 to 169.554 um on the north edge, nothing inside by the floorplan check; the eco adds no cell there | run at 139d077 |
| routing layers | requirements, limits | partitions M1 to M6, top M7, power M8 and M9 | partition M2 to M6, top M2 to M7 (367 mm of its 638 mm on M7), grid M8 and M9 | eco levels, run at 139d077 |
| plain channels | requirements | at most 12 um | 8.04 um between columns, 6 um margins, 12 um row channel | specification |
| scan chains | requirements | at most 500 flip-flops (450 planned), within one level | 98 chains: 12 of 354 or 355 flops in each partition, two of 305 in the top; all shifted in simulation on the routed netlists of both eco levels | run at 139d077 |
| clock tree | specification | partitions' registers within 20 ps of the top's | -9.1 to +11.9 ps at SS; -2.4 to +8.2 ps at FF | flat, run at 139d077 |
| static IR drop | requirements, limits | 2.5% per rail (0.8% partition, 1.7% top) | partition 0.777% on VDD and 0.309% on VSS; top 0.898% and 0.982%; together 1.68% and 1.29% | eco levels, run at 139d077 |
| line and lane fill, least-served port | requirements, limits | 100% | 100% and 100% | eco levels, bench, run at 139d077 |
| grant to first beat | requirements, limits | at most 12 cycles, equal on every port, constant | 8 cycles, spread 0 | eco levels, bench, run at 139d077 |
| testbench coverage | requirements | 90% of lines and branches | top 100% of lines (483) and branches (194), partition 100% (359, 152), on the patched RTL | eco levels, run at 139d077 |
| mutants | requirements | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 at both eco levels | eco levels, run at 139d077 |
| eco footprint | release 1.2 plan | partition 28 cells on 100 nets, top 12 cells on 42 nets, no cell moved | partition 28 cells, 106 nets rerouted (goal 110), top 12 cells, 42 nets; 0 removed, moved or resized | eco levels, run at 139d077 |

## Status

Release 1.2, closed, with the figures of the whole run at 139d077, which passed all 22 steps: both eco levels SIGNOFF PASS with their `[frozen]` checks and goals; both frozen levels SIGNOFF PASS again in the same run; flat timing over the eco top and its eight eco partitions in both modes at SS and FF with the 20 ps balance; the scan shift simulation of all 98 chains and the four-state simulation on the eco levels; the eco bench with coverage and mutants on the patched RTL, seen to fail on the frozen RTL and on four faulty copies of it; `make release` with `signoff run --release` on both eco levels. Open for release 1.2: DRC over the whole GDS, as for release 1.1 (below), and the eco DRC probe of the top (`make eco-drc`, run by hand on the databases of the run at 139d077): the flow's deck on the places that the eco changed found two new markers of M4.S.5 at one place, a wire rule that the technology LEF does not give the router and that the frozen window breaks 332 times, and five such places gone; with V1.S.4 and M4.S.5 listed, as `make eco-drc` now does, its second run passed. The partition's probe passed with one new V1.S.4 marker listed (run record "Whole make signoff at 139d077, every step passed"). A rebuild of the top does not always repeat release 1.1's layout: the runs at fb883c3 and 139d077 extracted its 129,737 wires, the runs at 7cdfc53, 8b5bc5d and 2c0c014 129,734 with two cells flipped (`hold7060` and `input1603`, both from the clock tree stage), and the runs at 7cdfc53 and 2c0c014 gave the same netlist and sign-off figures. The routing stage places no cell. In the run at 8b5bc5d every stage of the top, from synthesis to routing, was run again from that run's own databases, beside other jobs, and gave the same database byte for byte, also with the math library's AVX-512, AVX2 and FMA routines turned off for placement and the clock tree. So the stages repeat on one machine at their pinned thread counts, and a difference between the machines that the runs used is the likely cause, which was not shown. The run at 2c0c014 used an AMD EPYC processor without AVX-512; the earlier records do not name their processors, and its record lists the MD5 sums of every stage's database for a comparison with a later run.

Release 1.1, closed, with the figures of the run at 23ecb57: both levels' sign-off, SIGNOFF PASS on `voq_port` and on `hihi_voq`; flat timing over the top and all eight partitions in both modes at SS and FF, setup, hold and the 20 ps clock balance between the levels; the specification and its reviews; both Murphi models (no error: 972,672 and 755,416 states); the RTL of both levels (frozen at a0919f0); the testbench, coverage and mutants; the constraints of both modes and levels, with the partition's input transitions and late deliveries taken from flat timing of the release layout; the partition's outline; the IR drop of both levels and their sum; setup, hold and slew of each level on its own, with the partition's eco stage and the top's eco and split stages on the routed databases; `make views` for the hand-off views; the floorplan check; the four-state simulation; and the scan shift simulation of all 98 chains on the routed netlists.

How flat timing was closed, in four attempts: the partition's minimum input delays from what the top guarantees, which took hold buffers off the line inputs; the strip registers balanced to the partitions' registers as flat timing measures them (-0.083 to -0.036 ns); 45 ps of setup uncertainty at the partitions' clock pins for the derate that the views leave out (-0.033 to -0.0048 ns, the release run at d801707); and, at 23ecb57, the transitions that the top's wires deliver at the partition's inputs (up to 295 ps, against the 30 ps of the `BUFx4` that the constraints drive them with), taken by the flow and the partition's timing views on the late edge, with the line inputs and reset timed as late as flat timing found them (+0.018 ns, every path through a partition pin at least +0.029 ns). The top's branch balance now also weighs the better corner's spread, which brought `u_port7` from +21.2 ps to +4.9 ps at FF.

Open:
- DRC is judged by the sign-off in the windows that it draws (40 of 196 in the partition, 425 of 2124 in the top). Over the whole top GDS of release 1.1, as of release 1.0, the deck's M6 to V9 rules found no width or spacing marker (M7.W.2 included), only the via alignment rules that stock blocks break too. The deck's lower sections gave no result as whole-GDS runs: in deep mode and in tiled flat mode they were stopped after 20 to 92 minutes inside single rules (ACTIVE.W.2, ACTIVE.W.3, V1.M1.EN.1). A probe outside `make` then ran the V0 to V5 and M1 to M5 sections in 20 um squares over the whole partition GDS and over the top's GDS outside the partitions' interiors: every marker lies in a rule that the sign-off lists among those that stock blocks break too, and no width, area or enclosure rule has one; markers in cells that a square's window cuts were left out (run record "Whole make signoff from a clean checkout at 23ecb57, flat timing closed"). A second probe outside `make` ran the deck's front-end sections (WELL to LIG) over the frozen partition's and the frozen top's GDS of the run at 2c0c014, in 20 um squares built from whole leaf cells so that no cell is clipped: all 49 squares of the partition and the 252 of the top's 540 that are not wholly inside a partition. Its markers lie in GATE.S.1 (33 in the partition, 209 in the top, in the level's own cell) and, inside the kit's cells, GATE.ACTIVE.S.4, LIG.LISD.S.7 and LIG.S.4-5, all rules that the sign-off lists among those that stock blocks break too; an n-well of 20 nm added to one square gave the markers it should (run record "Whole make signoff at 2c0c014, every step passed; the top in its second layout"). The eco levels' GDS was not probed this way; the squares wholly inside a partition at the top hold the partition's own cells, probed in the partition, and ACTIVE.LUP.1 (a 30 um rule) is not judged by squares with a 1 um margin. No KLayout run of the deck's sections below M6 over a whole GDS has ended.

The locked cell counts (44,000 and 30,000) are the specification's ceiling, twice the estimates, and the estimates stay the sizing targets of the table above. The locked limits hold the frozen outline's area as a goal of each level (19,301 to 19,302 um2 and 211,569 to 211,570 um2), which both layouts meet.

## Tests

`make ci` is the test command, and `.ci/run` installs what it needs and calls it. Its steps are:

| step | what it does |
|---|---|
| `ci-signoff-hihi_voq`, `ci-signoff-voq_port` | `signoff run --only lock,design,bench,coverage,mutants` on each level, beside the other steps |
| `ci-signoff-hihi_voq_eco`, `ci-signoff-voq_port_eco` | the same on the eco levels of release 1.2, on the patched copy of the RTL and testbench that `make eco-src` writes first |
| `place-voq_port` | the partition's flow through global placement |
| `early-voq_port` | `signoff run --early` on the placed partition |
| `scan-shift-voq_port` | the scan shift simulation through every chain of the placed partition |
| `synth-hihi_voq`, `early-hihi_voq` | the top's synthesis and `signoff run --early` on its netlist |
| `check-floorplan` | the floorplan and scan check of the placed design and the flow's settings |
| `xcheck` | the four-state simulation: no control output unknown after reset |

A sign-off step passes on SIGNOFF PASS, or on OPEN or PARTIAL where every failure is on the pending list. The last line counts the steps that passed and failed. In a fresh clone at 2c0c014, `.ci/run` with an empty HOME passed all eleven steps in 6 min 10 s (`ci: 11 passed, 0 failed`), beside the first step of a whole `make signoff`. In a fresh clone at 2e63f32, which changes only documents after 8b5bc5d, `.ci/run` with an empty HOME passed all eleven steps in 15 min (`ci: 11 passed, 0 failed`), beside the first step of a whole `make signoff`. In a fresh clone at 8b5bc5d with an empty HOME, `.ci/run` passed all eleven steps in 718 s (`ci: 11 passed, 0 failed`), beside the first step of a whole `make signoff`, on a machine that took about twice as long for every layout step as the one before; the eco levels' mutants took 529 s (top) and 446 s (partition) of it. At f610cd4 it had passed all eleven in 424 s. At 08d663f one run failed the eco partition's step: the two eco steps, side by side, stamped the patched copy at once and one removed the scratch file that the other was renaming. Since f610cd4 each make writes its own scratch file and renames it over the stamp; 30 rounds of six `make eco-src` at once failed 60 times before that change and not at all after it. At 0f57f6c `.ci/run` had passed all eleven steps in 497 s. At 856b18b it had passed the same eleven steps in 537 s, beside two whole `make signoff` runs. At a424cd6 the nine steps of release 1.1 took 610 s.

`make signoff` rebuilds both levels from a clean checkout and runs the sign-off command on each, then the eco stages of release 1.2 on the routed databases and the sign-off command on both eco levels, and the project's other checks on both releases: the scan shift simulation of every chain on the routed netlists, flat timing (`make flat-timing`, `make flat-timing-eco`), the layout figures, the floorplan check and the four-state simulation. Each sign-off run starts beside the next layout step. All four sign-off runs write their figures into `runs/signoff.csv` (`--record`), each step prints its wall time, and flat timing fails on negative setup or hold in any mode and corner, an unconstrained endpoint, or a partition clocked more than 20 ps from the top's registers. It runs outside CI, and the top's sign-off peaks above 11 GB. `make release` then builds the views of release 1.2 (`make views-eco`, into build/views_eco) and runs `signoff run --release` on both eco levels side by side; `make release-1.1` does the same for release 1.1 from build/views. The record check of `--release` compares the figures that the `--record` runs of `make signoff` wrote. `make views` writes the hand-off views of both frozen levels into build/views from the final databases as they stand (GDS, LEF, Liberty at three corners, netlists with and without supplies, SPEF, SDC and the port budgets; the integration notes list them). `make eco-drc`, outside `make signoff`, runs the flow's DRC deck on the places that each eco changed in the GDS, cut from the frozen and the eco layout alike, and fails on a marker that the eco adds (V1.S.4, which the router's vias onto cells' pins break in the frozen layouts too, is listed and not failed); it is a probe of the project's own, not a sign-off check. `make freeze-utilization` gives the partition's utilization at RTL freeze. `make model` runs the Murphi models, also outside CI.

## Tools

| tool | used for |
|---|---|
| `signoff` (installed command) | the project's sign-off, where only SIGNOFF PASS is signed off |
| OpenROAD | floorplan, placement, clock tree, routing and the floorplan check |
| OpenSTA (`sta`) | timing and flat timing across both levels |
| Yosys with `read_slang` | synthesis |
| Verilator | the testbench |
| Icarus Verilog | the four-state simulation and the scan shift simulation |
| KLayout | GDS, layout pictures and the eco DRC probe |
| rumur | the Murphi models of `make model` |
| GNU patch | the eco patches, applied to a copy of the RTL and testbench |
