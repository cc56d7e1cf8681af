Whole make signoff from a clean checkout at d801707, the release run
====================================================================

``make signoff`` ran in a fresh clone of commit d801707, with ``build`` a
link to an empty folder under /var/cache, from 13:22:52 to 16:32:58 UTC
(3 h 10 min of wall time). Beside it, from 13:21:30 to 16:12:00 UTC
(2 h 50 min), the same target ran in a fresh clone of 8d547e9, the commit
before, which lacks the top's split stage; both used eight threads in the
routers and four elsewhere on the machine's 15 cores. The partition and the
top up to its eco stage came out the same in both, figure for figure, so the
second run measures what the split stage changes. The last lines were::

    d801707:  12 passed, 1 failed
    8d547e9:  11 passed, 2 failed

========================= ============ ============ ====================================================
step                      d801707      8d547e9      result at d801707
========================= ============ ============ ====================================================
``final-voq_port``        37 min       37 min       passed, with the eco stage
``gds-voq_port``          11 s         9 s          passed
``abstract-voq_port``     113 s        75 s         passed
``signoff-voq_port``      14 min       15 min       beside the top's layout; SIGNOFF PASS, 29 passed
``final-hihi_voq``        95 min       73 min       passed; the split stage added 22 min
``gds-hihi_voq``          34 s         28 s         passed
``scan-shift-voq_port``   79 s         73 s         beside the top's sign-off; passed, 12 chains
``scan-shift-hihi_voq``   14 min       12 min       beside the top's sign-off; passed, 98 chains
``signoff-hihi_voq``      50 min       52 min       SIGNOFF PASS, 29 passed (8d547e9: SIGNOFF FAIL on
                                                    ``electrical``, one pin)
``flat-timing``           214 s        306 s        failed: func setup -0.0048 ns at SS, ``u_port7``
                                                    +21.2 ps from the top's registers at FF
``layout-figures``        84 s         111 s        passed
``check-floorplan``       4 s          8 s          passed, 33 checks
``xcheck``                2 s          5 s          passed
========================= ============ ============ ====================================================

Both sign-off runs wrote their figures with ``--record`` into
runs/signoff.csv, which is committed after the run.

Sign-off
--------

Both levels are signed off. The sign-off command ended::

    SIGNOFF PASS voq_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS hihi_voq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================== ======================================== ====================================
figure                         ``voq_port``                             ``hihi_voq``
============================== ======================================== ====================================
setup, SS / TT / FF (ns)       +0.0450 / +0.2007 / +0.2812              +0.0013 / +0.1473 / +0.2137
hold, worst (ns)               +0.0107 (``shift`` at FF)                +0.0089 (FF)
worst slew (ns, at most 0.32)  0.252, ``u_buffer.fab_data[28]_reg/D``   0.293, ``u_port1/rst_n``
IR drop VDD / VSS              0.777% / 0.305% (at most 0.8%)           0.882% / 0.947% (at most 1.7%)
DRC                            no rule beyond the stock ones            no rule beyond the stock ones
DRC windows                    40 of 196                                425 of 2124
LVS                            7 of 7                                   7 of 7
power                          47.67 mW                                 393.18 mW, the partitions included
cells, utilization             33,850 placed, 56.3%                     10,997 placed, 74.7%
============================== ======================================== ====================================

The IR drops of the two levels add to 1.66% on VDD and 1.25% on VSS, against
2.5% per rail. The sign-off's DRC ran on the windows that the command draws.

Over the whole GDS of the top, the partition's layout merged in
(``build/views/hihi_voq.gds`` of ``make release``), the 70 rules of the
flow's KLayout deck (``platforms/asap7/drc/asap7.lydrc``) from its M6 section
to its V9 section ran alone in deep mode, four threads, in 13 min 39 s and
2.5 GB. They found no M6, M7, M8 or M9 width or spacing marker, M7.W.2
included, and only the via alignment rules that stock blocks break too:
V6.M7.AUX.2 at 28 places and V7.M8.AUX.2 at 50 (deep mode counts a marker
once in each cell it lies in). The deck's other sections were not run over
the whole GDS, and the partition's GDS was not run alone.

Split stage
-----------

The eco's own extraction read one load over the slew limit, as the top's
sign-off at 8d547e9 did::

    wire5719/A                            320.00  368.47  -48.47 (VIOLATED)

and the split stage put one repeater into it::

    split: net5719, longest piece 144.6 um, repeater at (295.28, 227.44) ahead of wire5719/A
    eco: 1 new, resized or moved cells
    eco: 2 nets rerouted

The incremental detailed route ended with 0 violations, the split's own
extraction found 0 slew or capacitance violations, and setup at SS went from
+0.002 to +0.006 ns, hold at FF from +0.010 to +0.007 ns. The top's sign-off
then passed ``electrical`` at every mode and corner; at 8d547e9 the same pin
read 0.3685 ns at SS and the level failed on it alone.

Flat timing
-----------

Flat timing over the top and all eight partitions, with the extracted
parasitics of both levels:

====== ======== ============ =========== ========== ================================
mode   corner   setup (ns)   hold (ns)   TNS (ns)   unconstrained endpoints
====== ======== ============ =========== ========== ================================
func   SS       -0.0048      +0.0353     -0.0089    0
func   FF       +0.2137      +0.0089     0          0
shift  SS       +6.1867      +0.0353     0          0
shift  FF       +6.5125      +0.0089     0          0
====== ======== ============ =========== ========== ================================

Two endpoints miss setup at SS: the reset of ``u_port0`` from the strip's
``port_rst_n[0]_reg`` (-0.0048 ns, into a queue register behind a clock gate,
whose clock arrives 58 ps before the partition's mean) and the line input
``line_data[278]`` into ``u_port1`` (-0.0026 ns). The top's split stage, on
its own extraction, times the same two paths at +0.015 and +0.031 ns through
the partition's view, 20 and 34 ps better, with the 45 ps that the top adds for the view's
missing derate already counted.

A probe after the run (flat timing's session of ``func`` at SS with the two
paths reported pin by pin, and the partition's own final stage with its
constraints) found the gap in the first cell of each path, a hold buffer
``BUFx2_ASAP7_75t_R`` at the partition pin:

=================== ================= ================= =================
path                slew at the pin   buffer delay,     buffer delay,
                    in flat timing    flat timing       partition alone
=================== ================= ================= =================
reset of u_port0    121 ps            56.8 ps           36.0 ps (33 ps)
line_data[22] of    207 ps            72.8 ps           36.0 ps (28 ps)
u_port1
=================== ================= ================= =================

The partition's constraints drive every input with a ``BUFx4`` and 5 fF, so
its timing views are written for an input slew of about 30 ps, while the top
delivers the far end of a 21 fF strip wire (reset) or of a 43 fF crossing wire
(odd line inputs). The extra buffer delay, 20.8 and 36.8 ps, is the gap. The
fix is the partition's input transitions from the top's real wires (or hold
delay put on the top's side of the short even-port paths only), which needs
a new partition layout and was not run.

The mean register arrival of each partition against the top's (ps):

====== ================================================================
corner u_port0 to u_port7
====== ================================================================
SS     -12.0, +11.9, +12.8, +5.3, +5.1, +14.4, +14.1, +13.4
FF     -1.1, +5.2, +5.8, -5.2, -5.3, +7.7, +7.6, +21.2
====== ================================================================

``u_port7`` is 1.2 ps over the 20 ps balance at FF. At 8d547e9 flat timing
read the same design figures and the same balance to 0.1 ps; only the
register bus and read data of the even ports, whose repeater the split
stage moved, read differently.

Release bars
------------

``make release`` ran next in the same clone, on the same databases, from
16:37:29 to 17:30:56 UTC (53 min). ``make views`` wrote every hand-off view
into ``build/views`` in 3 min 10 s: the GDS of both levels and of the top
alone, both LEF abstracts, Liberty views of both levels at SS, TT and FF,
both netlists with and without supplies, both SPEF files, the SDC of both
modes of both levels, the partition's port budgets and the pin tables. Then
``signoff run --release`` ran on both levels side by side and ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS voq_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hihi_voq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the same figures as the recorded run. The partition's took 12 min and
the top's 50 min. Release 1.0 is commit d801707. The tag ``v1.0`` is applied to it where the
repository takes tags; the repository as it lands holds the branch main alone.
