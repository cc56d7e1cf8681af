Whole make signoff from a clean checkout at 23ecb57, flat timing closed
=======================================================================

``make signoff`` ran in a fresh clone of commit 23ecb57, with ``build`` a
link to an empty folder under /var/cache, from 18:21:30 to 20:59:48 UTC
(2 h 38 min of wall time), alone on the machine's 15 cores with eight
threads in the routers and four elsewhere. It is the first whole run in
which every step passed, flat timing included. The last line was::

    13 passed, 0 failed

========================= ============ ==================================================
step                      wall time    result
========================= ============ ==================================================
``final-voq_port``        37 min 47 s  passed, with the eco stage
``gds-voq_port``          11 s         passed
``abstract-voq_port``     87 s         passed
``signoff-voq_port``      8 min 47 s   beside the top's layout; SIGNOFF PASS, 29 passed
``final-hihi_voq``        80 min 30 s  passed, with the eco and split stages
``gds-hihi_voq``          26 s         passed
``scan-shift-voq_port``   58 s         beside the top's sign-off; passed, 12 chains
``scan-shift-hihi_voq``   9 min 14 s   beside the top's sign-off; passed, 98 chains
``signoff-hihi_voq``      34 min 16 s  SIGNOFF PASS, 29 passed
``flat-timing``           150 s        passed: func setup +0.0184 ns at SS, hold
                                       +0.0120 ns at FF, balance within 12.1 ps
``layout-figures``        65 s         passed
``check-floorplan``       4 s          passed, 33 checks
``xcheck``                2 s          passed
========================= ============ ==================================================

Both sign-off runs wrote their figures with ``--record`` into
runs/signoff.csv, which is committed after the run.

What changed from the release run
---------------------------------

Commit 23ecb57 changes the constraints and one procedure of the top's eco;
the RTL, the floorplans and the other stages are those of release 1.0
(d801707).

1. Input transitions. Before the run, a probe read flat timing of the
   release layout (both levels' sign-off netlists and parasitics, SS and FF)
   at every partition input pin of all eight instances: the worst transition
   at the first cell behind the pin and the worst setup and hold slack
   through it, against the partition's own final stage with its
   constraints. The worst transitions at SS were 214 ps on the odd ports'
   line inputs (17 ps on the even ports'), 293 ps on the reset, 220 ps on
   the register bus and 198 ps on the grants, where the partition's
   ``BUFx4`` and 5 fF give about 30 ps. The partition's constraints now name
   these inputs (wire_inputs.sdc) with 215, 295, 220 and 200 ps; the flow's
   stages and the timing views take that transition on the late edge in
   place of the driving cell, and the sign-off keeps the driving cell on
   both edges. ``signoff run --only sdc`` on the release partition passed
   with the change (20 of 20); a first form, with no driving cell on the
   late edge of those inputs, failed it on ``driver/func`` ("no
   set_driving_cell for both edges, min and max").

2. Late delivery. With the transitions in place the partition alone still
   read up to 71 ps more slack through a line pin (``line_data[19]`` of
   ``u_port3``; 64.3 ps on ``line_data[22]`` of ``u_port1``, the path that
   missed) and 30.5 ps more through the reset of ``u_port0`` than flat
   timing did: the top's input buffer and crossing wire past the budget and
   the derate on the top's share of the clock. The partition's constraints
   time the line inputs at 575 ps (budget 500) and the reset at 395 ps
   (budget 350). On the release partition the flow's timing then read
   -39.6 ps on the line inputs and -19.3 ps on the reset, against +64.8 and
   +59.3 ps before.

3. Branch balance. The top's eco adds a buffer ahead of a clock branch
   while a cost falls; the cost was the worse corner's spread of the
   partitions' pin arrival, and is now that plus a quarter of the other
   corner's, so that a branch early at one corner only is brought in. On the
   release eco's arrivals it predicted 15.0 and 15.6 ps of spread at SS and
   FF, against 25.7 and 26.5 ps.

Partition
---------

The flow repaired the line and reset paths that item 2 made short: after
the tree its setup repair went from -111.8 ps to +16.6 ps with 40 resized
cells, and after global route from -12.1 to +15.1 ps with 15. Hold repair
took part of it back each time (to 0.000 after the tree, -0.009 ns after
global route); the eco on the extracted route went from +0.013 to +0.010
ns, and the final stage read
(flow's own timing, with the transitions and later delays)::

    corner     setup ns     tns ns    hold ns   hold tns
    slow          0.013      0.000      0.043      0.000
    fast          0.237      0.000      0.010      0.000

with ``line_data[37]`` to ``cell_in_reg/D`` the worst path (+0.013 ns) and
the reset next (+0.037 ns). The layout has 32,916 cells (33,850 in the
release run) at 56.0%.

Top
---

The eco's branch balance added three buffers (branch 2 LVT and SLVT,
branch 3 SLVT). The eco ended at +0.018 ns setup at SS and +0.012 ns hold at
FF, with one slew miss (``wire5743/A``, 0.397 ns). With the slew limit
tightened by 20 ps for the search, the split stage found three nets and put
one repeater into each: two whose longest straight piece is over 140 um
(repeaters at (295.28, 227.84) and (436.22, 228.32)) and one of 32.8 um. Its
own extraction read no slew or capacitance miss, setup +0.017 ns and hold
+0.012 ns.

Sign-off
--------

Both levels are signed off. The sign-off command ended::

    SIGNOFF PASS voq_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS hihi_voq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================== ======================================== ====================================
figure                         ``voq_port``                             ``hihi_voq``
============================== ======================================== ====================================
setup, SS / TT / FF (ns)       +0.0374 / +0.1675 / +0.2350              +0.0184 / +0.1441 / +0.2113
hold, worst (ns)               +0.0131 (FF)                             +0.0120 (FF)
worst slew (ns, at most 0.32)  0.270, ``u_buffer.fab_data[8]_reg/D``    0.284, ``wire5825/A``
IR drop VDD / VSS              0.777% / 0.309% (at most 0.8%)           0.898% / 0.982% (at most 1.7%)
DRC                            no rule beyond the stock ones            no rule beyond the stock ones
DRC windows                    40 of 196                                425 of 2124
LVS                            7 of 7                                   7 of 7
power                          47.63 mW                                 392.91 mW, the partitions included
cells, utilization             32,916 placed, 56.0%                     11,319 placed, 74.7%
============================== ======================================== ====================================

The IR drops of the two levels add to 1.68% on VDD and 1.29% on VSS,
against 2.5% per rail. The partition's sign-off reads the driving cell on
both edges of its inputs, so its setup (+0.037 ns) is higher than the
flow's own figure with the transitions (+0.013 ns).

Flat timing
-----------

Flat timing over the top and all eight partitions, with the extracted
parasitics of both levels:

====== ======== ============ =========== ========== ================================
mode   corner   setup (ns)   hold (ns)   TNS (ns)   unconstrained endpoints
====== ======== ============ =========== ========== ================================
func   SS       +0.0184      +0.0352     0          0
func   FF       +0.2113      +0.0120     0          0
shift  SS       +6.2035      +0.0352     0          0
shift  FF       +6.5262      +0.0120     0          0
====== ======== ============ =========== ========== ================================

The worst setup path is the top's own AHB-Lite address input
(``ahb_haddr[12]`` to ``u_ahb_slave.top_pending_reg``, the same figure as
the top's sign-off); the worst hold path is the top's AHB-Lite write data
into a register of the strip. Through the partition pins the worst setup
slack at SS is +0.0296 ns (register read data of the even ports), +0.0383
(grants, even), +0.0400 (line inputs, odd) and +0.0554 ns (reset, odd),
where the release run read -0.0026 ns on the odd line inputs and -0.0048 ns
on the even reset.

The mean register arrival of each partition against the top's (ps):

====== ================================================================
corner u_port0 to u_port7
====== ================================================================
SS     -3.8, +4.8, +5.4, +11.8, +12.1, +9.8, +8.6, -8.8
FF     +8.1, +5.1, +5.5, -2.2, -1.9, +7.8, +7.0, +4.9
====== ================================================================

Every partition lies within 12.1 ps of the top's registers at both corners
(the release run: -12.0 to +14.4 ps at SS and -5.3 to +21.2 ps at FF). The
top's mean register arrival is 712.3 ps at SS and 444.3 ps at FF.

Release bars
------------

``make release`` ran next in the same clone, on the same databases. Its
first start, at 23ecb57 from 20:59:56 UTC, wrote every hand-off view with
``make views`` in 2 min 25 s; the partition's SDC views now give the
long-wire inputs a driving cell on the early edge only, and the port budgets
view left those inputs' driver column empty, so that start was stopped
during its sign-off runs. Commit a424cd6 changes only the budgets view's
parser (it reads the edge and corner flags and adds the late transition),
and ``make release`` at a424cd6 ran from 21:03:43 to 21:45:39 UTC (42 min):
it rewrote ``voq_port_budgets.csv`` alone, every other view being up to date,
and ran ``signoff run --release`` on both levels side by side::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS voq_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hihi_voq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's took 10 min 42 s and the top's 41 min 50 s. Release 1.1 is
commit a424cd6. The tag ``v1.1`` is applied to it where the repository takes
tags; the repository as it lands holds the branch main alone.

Whole-GDS DRC
-------------

The 70 rules of the flow's KLayout deck (``platforms/asap7/drc/asap7.lydrc``)
from its M6 section to its V9 section ran alone over the top's whole GDS of
release 1.1 (``build/views/hihi_voq.gds``, the partition's layout merged in),
deep mode, four threads, in 15 min 38 s and 2.5 GB. As on release 1.0 they
found no M6, M7, M8 or M9 width or spacing marker, and only the via alignment
rules that stock blocks break too: V6.M7.AUX.2 at 28 places and V7.M8.AUX.2
at 50.

The deck's lower sections did not finish over a partition GDS. Over release
1.0's partition, the V0 to V5 sections in deep mode were stopped after 92 min
in rule V1.M1.EN.1, and the whole deck in deep mode after 67 min in rule
ACTIVE.W.2; over this run's partition, the whole deck in flat mode with
35 um tiles was stopped after 30 min in rule ACTIVE.W.3, and the V0 to V5
sections in flat mode with 20 um tiles after 20 min in rule V1.M1.EN.1 again.
None of them gave a result.

The same V0 to V5 and M1 to M5 sections then ran clipped: one KLayout
session for each 20 um square (deep mode, one thread, eight sessions side
by side), its window 1 um larger on every side, over the partition's GDS of
this run (49 squares) and over the top's GDS of release 1.1 wherever a square
is not wholly inside a partition (298 squares: the strip, the channels, the
margins and every partition edge). A square inside a partition took 5 to
200 s. Markers were counted in the level's own cell when their centre lies in
the square, and in whole library or via cells; cells that a window cuts
(KLayout's ``:CLIP`` variants) give edge artefacts and were left out.
Every session ended with status 0.

The partition's 49 squares and the top's 298 ran from 21:58:22 to 23:05:25
UTC. Markers in the level's own cell, within the squares:

=============== ============ ============
rule            ``voq_port`` ``hihi_voq``
=============== ============ ============
M1.S.2          301          27
M1.S.4-5        1            0
M1.S.6          80           1
M4.S.3          25           15
M4.S.4          5            13
M4.S.5          704          2,990
M5.S.5          8            542
V1.S.4          820          71
=============== ============ ============

Inside whole library and via cells they found V0.S.1 (ICG and tie cells),
M1.S.2 and V1.S.4 (scan flip-flops) and the via alignment rules V2.M3.AUX.2,
V4.M5.AUX.2 and V5.M6.AUX.2 (the kit's via cells): 1,024 markers in the
partition's squares and 5,920 in the top's. Every rule above is one that the
sign-off's DRC lists among those that stock blocks break too (its
``violations.txt`` of this run); no width, area or enclosure rule has a
marker. The deck's M1.S.2 carries a blank name in its output and is counted
under its description. Left out: 6,334 and 48,169 markers in cells cut by a
window, and the squares wholly inside a partition at the top, whose layers
below M6 are the partition's own. This is a probe outside ``make``; its
sessions and counting were run from a scratch folder and are not committed.
