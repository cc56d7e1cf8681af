Runs
====

One row for each run that reached a stage and decided something. Slack is
the worst setup slack at the slow corner (SS) in ns; hold is the worst hold
slack. Timing before a clock tree has an ideal clock; figures that rest on the
typical-only SRAM views are estimates. A record of each run stands beside this
table under the run's name; the partition's routing and both of its sign-off
runs are in the record "Partition clock tree, routing and first sign-off", and the
run on the frozen RTL in "Partition at RTL freeze"; the top's routed runs are
in "Top clock tree, routing and sign-off on the routed partition", flat
timing in "Flat timing and layout figures", the power grid trial in "Top
power grid: feed stacks and the VSS drop", and the clock balance, crossing
drivers and eco stage of the top in "Top timing closure". The eco of release 1.2 is in "Release 1.2 eco: saturating error
counters", and its whole runs in "Whole make signoff at 7cdfc53, the first with
the release 1.2 eco", "Whole make signoff at 139d077, every step passed" and
"Whole make signoff at 8b5bc5d, stopped unfinished; the top repeats on one
machine" and "Whole make signoff at 2c0c014, every step passed; the top in
its second layout", which also holds the probe of the deck's front-end rules
over both whole GDS files.
The request FIFO's reach against the arbiter's round trip, a simulation
outside ``make``, is in "Lane fill against the arbiter's round trip".
Sign-off rows give the sign-off command's own figures (extracted parasitics,
both corners); DRC counts the rules broken beyond those that stock blocks
break.

=================================== ======== ======== ============ ======== ========= ======== ========= ======= =========================
run                                 commit   level    stage        WNS      TNS       hold     overflow  DRC     area (um2, cells/core)
=================================== ======== ======== ============ ======== ========= ======== ========= ======= =========================
Queue count at synthesis            a341665  voq_port synthesis    n/a      n/a       n/a      n/a       n/a     3,130 cells at 30 queues
Partition placement at 30 queues    17ce445  voq_port placement    +0.089   0         not run  n/a       n/a     3,493 / 16,841 (57.4%)
Partition placement at 30 queues    17ce445  voq_port global route +0.068   0         not run  0         n/a     3,493 / 16,841 (57.4%)
Top placement over the abstracts    2875bb4  hihi_voq placement    +0.009   0         not run  n/a       n/a     1,280 / 191,402 (73.5%)
Top placement over the abstracts    2875bb4  hihi_voq global route -0.656   -5.453    not run  0         n/a     1,280 / 191,402 (73.5%)
Partition first sign-off            255f15a  voq_port sign-off     -0.006   n/a       -0.002   0         4 rules n/a
Partition second sign-off           208d301  voq_port sign-off     +0.016   0         +0.004   0         0       4,255 / 16,841 (62.4%)
Partition at RTL freeze             d8cb157  voq_port placement    +0.064   0         not run  n/a       n/a     3,517 / 18,672 (51.9%)
Partition at RTL freeze             d8cb157  voq_port final        +0.014   0         +0.013   0         n/a     4,320 / 18,672 (56.2%)
Partition at RTL freeze             d8cb157  voq_port sign-off     +0.024   0         +0.008   0         0       4,235 / 18,672 (56.2%)
Top on the routed partition, first  53132cf  hihi_voq sign-off     -0.100   n/a       -0.040   0         not run n/a (74.4%)
Flat timing, first top layout       0b6f58d  both     flat timing  -0.107   -8.030    -0.041   n/a       n/a     n/a
Top on the routed partition, second d94f66d  hihi_voq final        -0.034   -0.176    -0.006   0         n/a     1,263 / 209,486 (74.5%)
Top on the routed partition, second d94f66d  hihi_voq sign-off     -0.050   n/a       +0.003   0         1 rule  1,263 / 209,486 (74.5%)
Top, second layout, recorded run    cca9c07  hihi_voq sign-off     -0.050   n/a       +0.003   0         1 rule  1,263 / 209,486 (74.5%)
Flat timing, second top layout      9459dd9  both     flat timing  -0.083   -3.395    +0.003   n/a       n/a     n/a
Link macro IR drop                  4791ed1  voq_port final        +0.047   0         +0.013   0         n/a     4,325 / 18,672 (56.3%)
Link macro IR drop                  4791ed1  voq_port sign-off     +0.032   0         +0.007   0         0       4,239 / 18,672 (56.3%)
Top power grid trial                8bd96c3  hihi_voq final        -0.033   -0.173    -0.006   0         n/a     1,263 / 209,486 (74.5%)
Top power grid trial                8bd96c3  hihi_voq sign-off     n/a      n/a       n/a      0         0       1,263 / 209,486 (74.5%)
Partition, new minimums and grid    7f0f8f6  voq_port final        +0.050   0         +0.012   0         n/a     4,230 / 18,672 (56.2%)
Partition, new minimums and grid    7f0f8f6  voq_port sign-off     +0.043   0         +0.003   0         0       4,230 / 18,672 (56.2%)
Top timing trial, before eco        d7bd543  hihi_voq route        +0.005   0         -0.016   0         n/a     n/a (74.6%)
Top timing trial, eco               ca93b76  hihi_voq eco          -0.088   -1.126    +0.011   0         n/a     n/a (74.6%)
Top timing trial, sign-off          ca93b76  hihi_voq sign-off     -0.087   n/a       +0.011   0         not run n/a (74.6%)
Flat timing, timing trial           ca93b76  both     flat timing  -0.086   -1.853    +0.011   n/a       n/a     n/a
make signoff, clean checkout        c7f6471  both     sign-off     n/a      n/a       n/a      n/a       n/a     12 of 13 steps, top killed
Top third layout, eco stage         921f672  hihi_voq final        -0.040   -0.040    +0.010   0         n/a     1,413 / 209,486 (74.6%)
Top third layout, eco stage         921f672  hihi_voq sign-off     -0.040   n/a       +0.010   0         1 rule  1,413 / 209,486 (74.6%)
Flat timing, third top layout       921f672  both     flat timing  -0.351   -8.206    -0.002   n/a       n/a     n/a
Partition, straps 0.12 um           6cc165e  voq_port sign-off     +0.044   0         +0.011   0         0       4,252 / 18,672 (56.3%)
Partition, second slew repair       4febaca  voq_port sign-off     n/a      n/a       n/a      0         0       22 slew misses, reverted
Top fourth layout                   b599623  hihi_voq final        +0.017   0         +0.000   0         n/a     1,514 / 209,486 (74.6%)
Top fourth layout                   b599623  hihi_voq sign-off     +0.015   n/a       +0.000   0         0       1,514 / 209,486 (74.6%)
Flat timing, fourth top layout      b599623  both     flat timing  -0.036   -0.995    -0.011   n/a       n/a     n/a
Partition eco, trial                86fd775  voq_port eco          +0.045   0         +0.038   0         0       n/a
make signoff, clean checkout        86fd775  voq_port sign-off     +0.044   0         +0.011   0         0       4,252 / 18,672 (56.3%)
make signoff, clean checkout        86fd775  hihi_voq sign-off     +0.010   n/a       +0.012   0         0       1,528 / 209,486 (74.6%)
make signoff, clean checkout        86fd775  both     flat timing  -0.033   -1.322    +0.004   n/a       n/a     12 of 13 steps
make signoff, clean checkout        6c19aff  voq_port sign-off     +0.045   0         +0.011   0         0       4,252 / 18,672 (56.3%), PASS
make signoff, clean checkout        6c19aff  hihi_voq eco          n/a      n/a       n/a      n/a       n/a     stopped, RSZ-3009
Top layout at da90948               da90948  hihi_voq eco          +0.002   0         +0.010   n/a       n/a     0 crossing nets over 0.32 ns
Top layout at da90948               da90948  hihi_voq sign-off     n/a      n/a       n/a      n/a       not run 1 slew pin, stopped by the machine
make signoff, clean checkout        8d547e9  voq_port sign-off     +0.045   0         +0.011   0         0       4,252 / 18,672 (56.3%), PASS
make signoff, clean checkout        8d547e9  hihi_voq sign-off     +0.001   n/a       +0.009   0         0       1,584 / 209,486 (74.7%), 1 slew pin
make signoff, clean checkout        8d547e9  both     flat timing  -0.005   -0.009    +0.009   n/a       n/a     11 of 13 steps
Release run, make signoff           d801707  hihi_voq split        +0.006   0         +0.007   0         n/a     1 repeater, 0 slew misses
Release run, make signoff           d801707  voq_port sign-off     +0.045   0         +0.011   0         0       4,252 / 18,672 (56.3%), PASS
Release run, make signoff           d801707  hihi_voq sign-off     +0.001   n/a       +0.009   0         0       1,584 / 209,486 (74.7%), PASS
Release run, make signoff           d801707  both     flat timing  -0.005   -0.009    +0.009   n/a       n/a     12 of 13 steps
Release run, make release           d801707  voq_port release      +0.045   0         +0.011   0         0       SIGNOFF PASS, 30 passed
Release run, make release           d801707  hihi_voq release      +0.001   n/a       +0.009   0         0       SIGNOFF PASS, 30 passed
Pin slew probe, release layout      d801707  both     flat timing  -0.005   -0.009    +0.009   n/a       n/a     pin slew up to 293 ps
Partition sdc, no late driver       none     voq_port sign-off     n/a      n/a       n/a      n/a       n/a     sdc FAIL, driver/func
Partition sdc, wire transitions     23ecb57  voq_port sign-off     n/a      n/a       n/a      n/a       n/a     sdc PASS, 20 of 20
Flat timing closed, make signoff    23ecb57  voq_port final        +0.013   0         +0.010   0         n/a     4,184 / 18,672 (56.0%)
Flat timing closed, make signoff    23ecb57  hihi_voq split        +0.017   0         +0.012   0         n/a     3 repeaters, 0 slew misses
Flat timing closed, make signoff    23ecb57  voq_port sign-off     +0.037   0         +0.013   0         0       4,184 / 18,672 (56.0%), PASS
Flat timing closed, make signoff    23ecb57  hihi_voq sign-off     +0.018   n/a       +0.012   0         0       1,603 / 209,486 (74.7%), PASS
Flat timing closed, make signoff    23ecb57  both     flat timing  +0.018   0         +0.012   n/a       n/a     13 of 13 steps
Release 1.1, make release           a424cd6  voq_port release      +0.037   0         +0.013   0         0       SIGNOFF PASS, 30 passed
Release 1.1, make release           a424cd6  hihi_voq release      +0.018   n/a       +0.012   0         0       SIGNOFF PASS, 30 passed
Release 1.1, whole-GDS DRC M6-V9    a424cd6  hihi_voq DRC deck     n/a      n/a       n/a      n/a       0       2 stock via rules only
Clipped DRC probe, V0 to M5         23ecb57  both     DRC deck     n/a      n/a       n/a      n/a       0       347 squares, stock rules only
Eco trial on release 1.1 databases  none     voq_port eco stage    n/a      n/a       n/a      n/a       n/a     stopped: reset buffer shared
Eco trial on release 1.1 databases  none     voq_port eco stage    +0.014   0         +0.013   0         0       28 cells, 100 nets
Eco trial on release 1.1 databases  none     voq_port sign-off     +0.037   0         +0.013   0         0       goals FAIL, 106 nets rerouted
Eco trial on release 1.1 databases  none     hihi_voq eco stage    n/a      n/a       n/a      n/a       n/a     stopped: CRC buffer shared
Eco trial on release 1.1 databases  none     hihi_voq eco stage    +0.015   0         +0.012   0         0       12 cells, 42 nets
Eco trial on release 1.1 databases  none     voq_port sign-off     +0.037   0         +0.013   0         0       4,187 / 18,672 (56.0%), PASS
Eco trial on release 1.1 databases  7cdfc53  hihi_voq sign-off     +0.016   n/a       +0.010   0         0       equiv ERROR, 1 undecided
Eco top reference, equiv only       fb883c3  hihi_voq sign-off     n/a      n/a       n/a      n/a       n/a     equiv PASS, 6 of 6
make signoff with the eco           7cdfc53  voq_port sign-off     +0.037   0         +0.013   0         0       4,184 / 18,672 (56.0%), PASS
make signoff with the eco           7cdfc53  hihi_voq sign-off     +0.018   n/a       +0.012   0         0       1,603 / 209,486 (74.7%), PASS
make signoff with the eco           7cdfc53  voq_port eco stage    n/a      n/a       n/a      n/a       0       28 cells, 100 nets, 0 moved
make signoff with the eco           7cdfc53  voq_port eco sign-off +0.037   0         +0.013   0         0       4,187 / 18,672 (56.0%), PASS
make signoff with the eco           7cdfc53  hihi_voq eco stage    n/a      n/a       n/a      n/a       0       12 cells, 42 nets, 0 moved
make signoff with the eco           7cdfc53  both     flat timing  +0.018   0         +0.012   n/a       n/a     20 of 22 steps
Eco top on the 7cdfc53 databases    299b397  hihi_voq eco sign-off +0.016   n/a       +0.010   0         0       1,604 / 209,486 (74.7%), PASS
Eco top on the 7cdfc53 databases    299b397  both     eco flat     +0.016   0         +0.010   n/a       n/a     PASS, 0 unconstrained
Release 1.2, make release           299b397  voq_port release      +0.037   0         +0.013   0         0       SIGNOFF PASS, 30 passed
Release 1.2, make release           299b397  hihi_voq release      +0.016   n/a       +0.010   0         0       SIGNOFF PASS, 31 passed
make signoff, second eco run        fb883c3  both     flat timing  +0.018   0         +0.012   n/a       n/a     16 of 22 steps, out of memory
make signoff, every step passed     139d077  voq_port sign-off     +0.037   0         +0.013   0         0       4,184 / 18,672 (56.0%), PASS
make signoff, every step passed     139d077  hihi_voq sign-off     +0.018   n/a       +0.012   0         0       1,603 / 209,486 (74.7%), PASS
make signoff, every step passed     139d077  voq_port eco stage    n/a      n/a       n/a      n/a       0       28 cells, 100 nets, 0 moved
make signoff, every step passed     139d077  voq_port eco sign-off +0.037   0         +0.013   0         0       4,187 / 18,672 (56.0%), PASS
make signoff, every step passed     139d077  hihi_voq eco stage    n/a      n/a       n/a      n/a       0       12 cells, 42 nets, 0 moved
make signoff, every step passed     139d077  hihi_voq eco sign-off +0.016   n/a       +0.010   0         0       1,604 / 209,486 (74.7%), PASS
make signoff, every step passed     139d077  both     flat timing  +0.018   0         +0.012   n/a       n/a     PASS, 0 unconstrained
make signoff, every step passed     139d077  both     eco flat     +0.016   0         +0.010   n/a       n/a     22 of 22 steps
Release 1.2, make release           139d077  voq_port release      +0.037   0         +0.013   0         0       SIGNOFF PASS, 30 passed
Release 1.2, make release           139d077  hihi_voq release      +0.016   n/a       +0.010   0         0       SIGNOFF PASS, 31 passed
Eco DRC probe, by hand              d0e857f  voq_port DRC deck     n/a      n/a       n/a      n/a       0       1 window, 1 V1.S.4 listed
Eco DRC probe, by hand              d0e857f  hihi_voq DRC deck     n/a      n/a       n/a      n/a       1 rule  FAIL: 2 M4.S.5 markers new
Eco DRC probe, by hand              d0e857f  hihi_voq DRC deck     n/a      n/a       n/a      n/a       0       1 window, 2 M4.S.5 listed
make signoff, stopped unfinished    8b5bc5d  voq_port sign-off     +0.037   0         +0.013   0         0       4,184 / 18,672 (56.0%), PASS
make signoff, stopped unfinished    8b5bc5d  voq_port eco stage    n/a      n/a       n/a      n/a       0       28 cells, 100 nets, 0 moved
make signoff, stopped unfinished    8b5bc5d  voq_port eco sign-off +0.037   0         +0.013   0         0       4,187 / 18,672 (56.0%), PASS
make signoff, stopped unfinished    8b5bc5d  hihi_voq route        n/a      n/a       n/a      n/a       n/a     129,734 wires, 2 cells flipped
make signoff, stopped unfinished    8b5bc5d  hihi_voq sign-off     +0.018   n/a       +0.012   0         0       1,603 / 209,486 (74.7%), PASS
make signoff, stopped unfinished    8b5bc5d  hihi_voq eco stage    n/a      n/a       n/a      n/a       0       12 cells, 42 nets, 0 moved
Top stages run again, same machine  8b5bc5d  hihi_voq synth-route  n/a      n/a       n/a      n/a       n/a     every database equal (md5)
make signoff at 2c0c014             2c0c014  voq_port sign-off     +0.037   0         +0.013   0         0       4,184 / 18,672 (56.0%), PASS
make signoff at 2c0c014             2c0c014  voq_port eco sign-off +0.037   0         +0.013   0         0       4,187 / 18,672 (56.0%), PASS
make signoff at 2c0c014             2c0c014  hihi_voq route        n/a      n/a       n/a      n/a       n/a     129,734 wires, 2 cells flipped
make signoff at 2c0c014             2c0c014  hihi_voq sign-off     +0.018   n/a       +0.012   0         0       1,603 / 209,486 (74.7%), PASS
make signoff at 2c0c014             2c0c014  hihi_voq eco sign-off +0.016   n/a       +0.010   0         0       1,604 / 209,486 (74.7%), PASS
make signoff at 2c0c014             2c0c014  both     eco flat     +0.016   0         +0.010   n/a       n/a     22 of 22 steps
make release at 2c0c014             2c0c014  voq_port release      +0.037   0         +0.013   0         0       SIGNOFF PASS, 29 passed, lock n/a
make release at 2c0c014             2c0c014  hihi_voq release      +0.016   n/a       +0.010   0         0       SIGNOFF PASS, 30 passed, lock n/a
Front-end DRC probe, whole cells    2c0c014  voq_port DRC deck     n/a      n/a       n/a      n/a       0       49 squares, stock rules only
Front-end DRC probe, whole cells    2c0c014  hihi_voq DRC deck     n/a      n/a       n/a      n/a       0       252 squares, stock rules only
=================================== ======== ======== ============ ======== ========= ======== ========= ======= =========================
