Whole make signoff at 7cdfc53, the first with the release 1.2 eco
==================================================================

``make signoff`` ran in a fresh clone of commit 7cdfc53, with ``build`` a
link to an empty folder under /var/cache, from 02:46:20 to 05:27:33 UTC
(2 h 41 min of wall time), with eight threads in the routers and four
elsewhere. From 03:39 a second whole run, at fb883c3, shared the machine's 15
cores, and the eco trial's sign-off runs and CI ran beside it for a while. It
rebuilt release 1.1, signed it off, ran the eco stages of release 1.2 on the
rebuilt databases and then the eco levels' sign-off and the project's own
checks on both releases. The last line was::

    20 passed, 2 failed

============================= ============ ================================================
step                          wall time    result
============================= ============ ================================================
``final-voq_port``            32 min 17 s  passed
``gds-voq_port``              10 s         passed
``abstract-voq_port``         75 s         passed
``signoff-voq_port``          11 min       beside the next steps; SIGNOFF PASS, 29 passed
``eco-voq_port``              12 min 14 s  passed: 28 cells, 100 nets, no cell moved
``eco-abstract-voq_port``     59 s         passed; the LEF equals release 1.1's
``signoff-voq_port_eco``      7 min 39 s   beside the next steps; SIGNOFF PASS, 29 passed
``final-hihi_voq``            63 min 14 s  passed
``gds-hihi_voq``              22 s         passed
``signoff-hihi_voq``          44 min       beside the next steps; SIGNOFF PASS, 29 passed
``eco-hihi_voq``              32 min 9 s   passed: 12 cells, 42 nets, no cell moved
``scan-shift-voq_port``       82 s         passed, 12 chains
``scan-shift-hihi_voq``       11 min 20 s  passed, 98 chains
``scan-shift-eco``            12 min 8 s   passed, 12 and 98 chains of the eco levels
``signoff-hihi_voq_eco``      3 min 47 s   stopped by hand, see below
``flat-timing``               195 s        passed: setup +0.0184 ns at SS, hold +0.0120 ns
                                           at FF, balance within 12.1 ps
``flat-timing-eco``           3 s          failed: no sign-off run of the eco top to read
``layout-figures``            66 s         passed
``layout-figures-eco``        103 s        passed
``check-floorplan``           7 s          passed
``xcheck``                    4 s          passed
``xcheck-eco``                7 s          passed, on the patched RTL
============================= ============ ================================================

Release 1.1 rebuilt
-------------------

The partition came out exactly as in release 1.1: its final DEF and netlist
are byte for byte those of the whole run at 23ecb57, and its SPEF differs only
in the date line. The top's netlist is also the same, but its detailed route
(eight threads) did not repeat exactly: the extraction after routing counts
129,734 wires where release 1.1's had 129,737, two cells (``hold7060`` and
``input1603``) stand flipped, and the top's DEF differs from release 1.1's in
88 lines. Every sign-off figure of both levels equals
release 1.1's within the rounding of the records: setup +0.0374 and +0.0184
ns, hold +0.0131 and +0.0120 ns, 32,916 and 11,319 cells, IR drop 0.777% and
0.982% on the worse rail, and flat timing with the same worst paths and clock balance (-8.8 to
+12.1 ps at SS, -2.2 to +8.1 ps at FF). Both frozen sign-off runs wrote their
figures with ``--record``.

The eco levels
--------------

The eco stages did on the rebuilt databases what they did on release 1.1's
in the trial (run record "Release 1.2 eco: saturating error counters"): the
same 28 and 12 cells, 100 and 42 nets, and no existing cell moved. The eco
partition's DEF is the trial's, byte for byte; the eco top's differs from the
trial's in 88 lines, as the two frozen tops differ. The eco partition's sign-off
passed 29 checks, with ``frozen`` and its goals: 28 cells added, none
removed, moved or resized, and 106 nets rerouted against at most 110.

The eco top's sign-off compares with a whole resynthesis of the patched RTL
at this commit, which the trial had shown to leave one register of the
request CRC undecided in ``equiv``. Commit fb883c3 replaces that reference,
and a second whole run at fb883c3 had started, so this run's eco top
sign-off was stopped after 227 s to free the machine, and ``flat-timing-eco``,
which reads that run, failed for want of it. Everything else passed.

After the run: the eco top's sign-off, flat timing and release 1.2
------------------------------------------------------------------

A clone of 299b397 (fb883c3 with records, the eco picture rule and the port
budgets view's parser for the split configurations) read this run's
databases and the eco partition's sign-off run through links. ``make
build/hihi_voq_eco/reference.v`` wrote the new reference (73 cells in place
of 54, the same file as on the trial database), and ``make
signoff-hihi_voq_eco`` with ``--record`` ran from 05:13 to 05:51 UTC::

    PASS  equiv        6 of 6 items passed, 71 s
    PASS  frozen       6 of 6 items passed, 233 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS hihi_voq_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures: setup +0.0163 ns at SS, hold +0.0103 ns at FF, worst slew
0.284 ns, IR drop 0.898% on VDD and 0.982% on VSS, 11,331 cells, DRC passed
in 425 of 2124 windows, LVS 7 of 7; 12 cells added, none removed, moved or
resized, and 42 nets rerouted against at most 46.

``make flat-timing-eco`` first failed there with 24,544 unconstrained
endpoints in ``shift``: the clone reached the partition's run through a
link, so the flat timing script did not take that run's own copy of the
clock gate's library and read the stock one, in which the gated registers
lose their clock in ``shift``. Named by its real folder (``make flat-timing
FLAT_BUILD=build/flat_eco FLAT_TOP_RUN=build/signoff/hihi_voq_eco
FLAT_PORT_RUN=/var/cache/relD-build/signoff/voq_port_eco``) it passed::

    func,slow,design,0.0163,0.0350,0.0000,0,,453,3574
    func,fast,design,0.2102,0.0103,0.0000,0,,450,3570
    shift,slow,design,6.2031,0.0350,0.0000,0,,442,3568
    shift,fast,design,6.5255,0.0103,0.0000,0,,441,3562
    flat verdict: PASS (0 misses)

The partitions' registers lie -9.1 to +11.9 ps from the top's at SS and -2.4
to +8.2 ps at FF. The worst setup path is the top's AHB-Lite address input to
``u_ahb_slave.top_pending_reg``, 2.1 ps worse than in release 1.1: its cells
are unchanged, and the capacitance of two of its nets grew by 0.12 to 0.16 fF,
the coupling of new wires beside them.

``make release`` then wrote the views of release 1.2 into build/views_eco.
The partition's and the top's LEF, both pin tables, the port budgets and the
top's SDC views are byte for byte release 1.1's; the partition's ``func`` SDC
view lists the same commands with two derates in another order.
Its ``signoff run --release`` on both eco levels ran side by side from 05:59
to 06:47 UTC::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS voq_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hihi_voq_eco: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.2 is commit 299b397, built from this run's databases as above. The
tag ``v1.2`` is applied to it where the repository takes tags.

The second whole run, at fb883c3
--------------------------------

``make signoff`` in a fresh clone of fb883c3 ran from 03:39:48 to 06:22:03
UTC beside the run above and, from 05:13, beside the eco top's sign-off,
flat timing and release runs of the clone of 299b397. It ended::

    16 passed, 6 failed

The first fourteen steps passed: release 1.1 was rebuilt, and this time the
top's final DEF equals release 1.1's byte for byte, as the partition's does;
both partitions' sign-off runs passed; the frozen flat timing passed with
release 1.1's figures (+0.0184 ns, +0.0120 ns). Then the machine ran out of
memory with five large sessions at once, and the kernel killed two of this
run's processes::

    Out of memory: Killed process 19003 (openroad.bin) total-vm:15141416kB, anon-rss:14121248kB
    Out of memory: Killed process 18737 (python3) total-vm:15524256kB, anon-rss:9645456kB

The first was the top's eco stage (``eco-hihi_voq`` failed after 1426 s, in
its detailed route), the second the frozen top's sign-off
(``signoff-hihi_voq`` failed after 1492 s, every check run by then passed).
``signoff-hihi_voq_eco``, ``scan-shift-eco``, ``flat-timing-eco`` and
``layout-figures-eco`` then failed for want of the eco top's database. The
failures are the load that was put beside the run, not the design or the
scripts; the eco top's database and the sign-off of both tops were built
again in that clone, one session of each at a time.
In that clone, ``make eco-hihi_voq`` then ran alone from 06:22 to 06:52 UTC
(1780 s) and wrote the same 12 cells on 42 nets; its DEF equals the trial's on
release 1.1's databases byte for byte. ``make signoff-hihi_voq_eco`` with
``--record`` followed, from 06:52 to 07:20 UTC (1660 s)::

    PASS  equiv        6 of 6 items passed, 35 s
    PASS  frozen       6 of 6 items passed, 136 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS hihi_voq_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with the figures of the sign-off at 299b397 (setup +0.0163 ns, hold +0.0103
ns, 11,331 cells, 42 nets rerouted). The frozen top's sign-off was started
again beside the eco stage and stopped after 442 s, when memory ran short
again, to keep it for the eco stage; its run at 7cdfc53 passed. The chains,
flat timing and figures of the eco levels were not run again in this clone.
