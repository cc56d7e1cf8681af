Whole make signoff at 8b5bc5d, stopped unfinished; the top repeats on one machine
=================================================================================

``make signoff`` ran in a fresh clone of commit 8b5bc5d, with ``build`` a
link to an empty folder under /var/cache, from 20:59:51 UTC, with eight
threads in the routers and four elsewhere. Commit 8b5bc5d differs from
139d077, release 1.2, in the stamp recipes of ``flow/flow.mk`` and
``mk/eco.mk`` (f610cd4) and in run records, so every input of the layouts
and of the sign-off runs is the same at both commits. CI (``.ci/run`` with an
empty HOME, in another fresh clone) ran beside it for the first 12 minutes.

The machine of this run took about twice as long as that of the run at 139d077
for every layout step, so the run could not end within the time left. It was
stopped at 02:29 UTC with 14 of its 22 steps passed, during the eco top's
sign-off. The other seven steps (both flat timing runs, both layout figure
runs, the floorplan check and both four-state simulations) were not reached.
``make release`` was not run at 8b5bc5d, and release 1.2 stays commit 139d077
with the runs of its own record.

============================= ============ ============ ================================================
step                          wall time    at 139d077   result
============================= ============ ============ ================================================
``final-voq_port``            59 min 37 s  29 min 32 s  passed
``gds-voq_port``              21 s         8 s          passed
``abstract-voq_port``         1 min 51 s   58 s         passed
``signoff-voq_port``          15 min 23 s  7 min 25 s   beside the next steps; SIGNOFF PASS, 29 passed
``eco-voq_port``              18 min 52 s  8 min 18 s   passed: 28 cells, 100 nets, no cell moved
``eco-abstract-voq_port``     1 min 52 s   59 s         passed; its LEF equals the frozen one (cmp)
``signoff-voq_port_eco``      13 min 52 s  7 min 48 s   beside the next steps; SIGNOFF PASS, 29 passed
``final-hihi_voq``            2 h 19 min   57 min 47 s  passed
``gds-hihi_voq``              1 min 3 s    24 s         passed
``signoff-hihi_voq``          1 h 27 min   65 min 10 s  beside the next steps; SIGNOFF PASS, 29 passed
``eco-hihi_voq``              71 min 37 s  22 min 43 s  passed: 12 cells, 42 nets, no cell moved
``scan-shift-voq_port``       2 min 11 s   41 s         passed, 12 chains
``scan-shift-hihi_voq``       17 min 25 s  8 min 54 s   passed, 98 chains
``scan-shift-eco``            18 min 43 s  10 min 34 s  passed, 12 and 98 chains of the eco levels
``signoff-hihi_voq_eco``      stopped      52 min 36 s  started at 02:20 UTC, stopped at 02:29 UTC
============================= ============ ============ ================================================

The verdicts reached::

    SIGNOFF PASS voq_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS voq_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hihi_voq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The three sign-off runs gave the figures of the run at 139d077: setup
+0.0374 ns at SS and hold +0.0131 ns at FF in both partition levels, setup
+0.0184 ns and hold +0.0120 ns in the top, 32,916 and 11,319 placed cells,
IR drop 0.777% and 0.982% on the worse rail, and in the eco partition 28
cells added, none removed, moved or resized, and 106 nets rerouted (goal
110). The eco stages planned and did 28 cells on 100 nets in the partition
and 12 cells on 42 nets in the top, no existing cell moved. The sign-off
runs' ``--record`` wrote ``runs/signoff.csv`` again without changing it. The
eco partition's abstract equals the frozen one (``cmp``), as before, and the
pictures of the frozen partition, the eco partition and the frozen top, drawn
from this run's final DEFs with the commands of the flow, equal the committed
``voq_port_final.png``, ``voq_port_eco_final.png`` and ``hihi_voq_final.png``
byte for byte.

The top's layout
----------------

The top's routing stage extracted 129,734 wires, as the run at 7cdfc53 did,
where release 1.1 and the runs at fb883c3 and 139d077 had 129,737. In this
run ``hold7060`` (a hold buffer that the clock tree stage inserts) stands R180
at (26.514, 1.890) um from the clock tree stage on, and ``input1603`` R0 at
(26.406, 1.620) um, moved there from (26.406, 1.080) by the clock tree stage;
the run at 7cdfc53 found the same two cells flipped against release 1.1.

The README had put this down to the detailed router's eight threads. The
routing stage (global and detailed route) places nothing, though, so a
flipped cell must come from an earlier stage, and to find out whether the
stages repeat, each of the top's stages was run again from this run's own
databases, in a second clone of 8b5bc5d, with its build folder copied from
this run's and the stage's outputs deleted, so that ``make`` rebuilt only
them:

============================= ============================================ ==========================
stages run again              beside                                       databases against the run
============================= ============================================ ==========================
repair, route                 this run's top routing (load about 16)       repair.odb, route.odb equal
place, cts                    this run's top eco stage                     place.odb, cts.odb equal
place, cts, tunables set      this run's top eco and split stages          place.odb, cts.odb equal
synthesis, floorplan          this run's top split stage                   synth.v, floorplan.odb equal
============================= ============================================ ==========================

Equal means equal MD5 sums (``md5sum``); the repeated routing stage also
extracted 129,734 wires. The run with tunables set had
``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX512F,-AVX2,-FMA``, which turns off the
math library's AVX-512, AVX2 and FMA routines, because the tools take those
routines from the machine's instruction set. So on
one machine every stage of the top repeats exactly at its pinned thread
count, under a different load too, and the thread count is not what made the
two outcomes. The run at f610cd4 was stopped by a shutdown of
its machine during ``final-hihi_voq``; its ``cts``, ``repair``,
``route``, ``eco`` and ``split`` databases of the top had equalled those of
the run at 139d077 (``cmp``), and neither build is kept. Where the two
outcomes part was not found, because this machine holds no database of the
other outcome. The whole runs did not all run on the same machine, and a
difference between machines is the likely cause, which was not shown. The
same commit can therefore give one of two tops, and the run at 7cdfc53
showed that both have the same netlist and the same sign-off figures, which this run's frozen top sign-off repeats.

Not run
-------

The eco top's sign-off, flat timing of both releases, the layout figures,
the floorplan check and the four-state simulations were not reached, and
``make release`` was not run at 8b5bc5d. Their results at 139d077 stand in
that run's record. The eco top's layout of this run was not compared with
release 1.2's, and no DEF or database of release 1.1 or 1.2 was at hand to
compare this run's top with byte for byte.
