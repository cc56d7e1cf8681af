Whole make signoff at 2c0c014, every step passed; the top in its second layout
==============================================================================

``make signoff`` ran in a fresh clone of commit 2c0c014, with ``build`` a
link to an empty folder under /var/cache, from 10:18:52 to 12:53:44 UTC
(2 h 34 min 52 s), with eight threads in the routers and four elsewhere, on
a machine with an AMD EPYC processor (15 cores, 47 GB; AVX2 and FMA, no
AVX-512). Commit 2c0c014 differs from 139d077, release 1.2, in the stamp
recipes of ``flow/flow.mk`` and ``mk/eco.mk`` (f610cd4), in documents and in
run records, so every input of the layouts and of the sign-off runs is that
of release 1.2. CI (``.ci/run`` with an empty HOME, in another fresh clone)
ran beside it for its first 6 minutes, and a DRC probe (below) beside parts
of it and of ``make release``. The last line was::

    22 passed, 0 failed

============================= ============ ============ ================================================
step                          wall time    at 139d077   result
============================= ============ ============ ================================================
``final-voq_port``            27 min 16 s  29 min 32 s  passed
``gds-voq_port``              7 s          8 s          passed
``abstract-voq_port``         53 s         58 s         passed
``signoff-voq_port``          6 min 41 s   7 min 25 s   beside the next steps; SIGNOFF PASS, 28 passed
``eco-voq_port``              7 min 47 s   8 min 18 s   passed: 28 cells, 100 nets, no cell moved
``eco-abstract-voq_port``     57 s         59 s         passed
``signoff-voq_port_eco``      7 min 1 s    7 min 48 s   beside the next steps; SIGNOFF PASS, 28 passed
``final-hihi_voq``            52 min 40 s  57 min 47 s  passed
``gds-hihi_voq``              21 s         24 s         passed
``signoff-hihi_voq``          34 min 9 s   65 min 10 s  beside the next steps; SIGNOFF PASS, 28 passed
``eco-hihi_voq``              25 min 19 s  22 min 43 s  passed: 12 cells, 42 nets, no cell moved
``scan-shift-voq_port``       55 s         41 s         passed, 12 chains
``scan-shift-hihi_voq``       9 min 14 s   8 min 54 s   passed, 98 chains
``scan-shift-eco``            9 min 57 s   10 min 34 s  passed, 12 and 98 chains of the eco levels
``signoff-hihi_voq_eco``      31 min 53 s  52 min 36 s  SIGNOFF PASS, 29 passed
``flat-timing``               155 s        204 s        passed: setup +0.0184 ns at SS, hold +0.0120 ns
                                                        at FF, balance -8.8 to +12.1 ps
``flat-timing-eco``           155 s        196 s        passed: setup +0.0163 ns at SS, hold +0.0103 ns
                                                        at FF, balance -9.1 to +11.9 ps
``layout-figures``            67 s         75 s         passed
``layout-figures-eco``        71 s         82 s         passed
``check-floorplan``           4 s          4 s          passed, 33 checks
``xcheck``                    3 s          2 s          passed
``xcheck-eco``                4 s          4 s          passed, on the patched RTL
============================= ============ ============ ================================================

The verdicts::

    SIGNOFF PASS voq_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS voq_port_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hihi_voq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS hihi_voq_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Each level passed one check fewer than at 139d077 because the lock check had
nothing to compare: it reads the locked limits from a folder beside the
checkout, and this clone had none (its note: nothing was compared). The
limits files of the checkout itself are unchanged since 139d077, and
``signoff lock`` in the working checkout, where the locked limits are at
hand, ended ``LOCK PASS`` (0 of 2 locked files missing or changed) on the
same day.

Figures
-------

From each sign-off run's ``report.json``, against the run at 139d077:

=========================== ============ ============ ============= ========
figure                      ``voq_port`` ``hihi_voq`` eco partition eco top
=========================== ============ ============ ============= ========
setup, ``func`` at SS (ns)  +0.0374      +0.0184      +0.0374       +0.0163
hold, ``func`` at FF (ns)   +0.0131      +0.0120      +0.0131       +0.0103
setup, ``shift`` at SS (ns) +6.102       +6.203       +6.102        +6.203
placed cells                32,916       11,319       32,944        11,331
mapped cells, synthesis     24,338       2,280        24,554        2,299
IR drop, worse rail         0.777%       0.982%       0.777%        0.982%
DRC beyond stock rules      0            0            0             0
cells added, removed, moved n/a          n/a          28, 0, 0      12, 0, 0
cells resized               n/a          n/a          0             0
nets rerouted               n/a          n/a          106           42
=========================== ============ ============ ============= ========

Every figure equals the one of the run at 139d077. Flat timing of release
1.2 over the eco top and the eight eco partitions::

    func,slow,design,0.0163,0.0350,0.0000,0,,151,3563
    func,fast,design,0.2102,0.0103,0.0000,0,,152,3565
    shift,slow,design,6.2031,0.0350,0.0000,0,,148,3587
    shift,fast,design,6.5255,0.0103,0.0000,0,,148,3549
    flat verdict: PASS (0 misses)

The pictures of the frozen partition, the frozen top and both eco levels,
drawn from this run's final DEFs with the commands of the flow, equal the
committed ``voq_port_final.png``, ``hihi_voq_final.png``,
``voq_port_eco_final.png`` and ``hihi_voq_eco_final.png`` byte for byte.

The top's layout
----------------

The top's routing stage extracted 129,734 wires, and ``hold7060`` stands
R180 at (26.514, 1.890) um and ``input1603`` R0 at (26.406, 1.620) um: the
second of the top's two known layouts, as in the runs at 7cdfc53 and
8b5bc5d, with the same sign-off figures as the first (release 1.1's, 129,737
wires, repeated by the runs at fb883c3 and 139d077). The records of the
earlier runs do not name their machines' processors, so this run adds one
known pairing, an AMD EPYC without AVX-512 and the second layout, and does
not show where the two outcomes part. The MD5 sums of this run's
databases, for comparison with a later run on another machine:

================================ ================================
database                         MD5
================================ ================================
``voq_port/synth.v``             414741e42775331e0c9cb959ca7a3a39
``voq_port/floorplan.odb``       5da36a0d19149a07d6cc31bdb63dcebe
``voq_port/place.odb``           8483048c73027f0b3e3f0b61bd7d8031
``voq_port/cts.odb``             7a8cb4d8c452565154c5c3df608ca8d0
``voq_port/route.odb``           932866f06ca0ba07297045875e2968be
``voq_port/final.def``           d678f24325efb6ab7da8d27fac63f8b3
``voq_port/final.gds``           7719c4e8534947b9e1e376e67ccc191f
``hihi_voq/synth.v``             ce46873e851f543531d2e943317fd051
``hihi_voq/floorplan.odb``       03326e0ea9c9813ea3c075625fdd7140
``hihi_voq/place.odb``           36b16c73d543c7db29eb7962f9da3eb3
``hihi_voq/cts.odb``             7ceaaa678e2fb75f87a7c2a75152f89d
``hihi_voq/repair.odb``          fc0eadc5fd9975bc0143ebe4b54fb819
``hihi_voq/route.odb``           33cc71935249c88d61b67fdfad4c7d74
``hihi_voq/final.def``           6d25c9e2b2162b60b8d9224701e114ab
``hihi_voq/final.gds``           68ec6cd81091246c94857277c3619e97
================================ ================================

Release 1.2 views and release check
-----------------------------------

``make release`` followed in the same clone, on the same databases, from
12:54:53 to 13:34:33 UTC (39 min 40 s). It wrote the views of release 1.2
into build/views_eco (the partition's LEF there equals this run's frozen
abstract, ``cmp``) and ran ``signoff run --release`` on both eco levels side
by side::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS voq_port_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hihi_voq_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The record check found every figure in ``runs/signoff.csv`` measured again
and none missing. Release 1.2 stays commit 139d077; this run shows that
2c0c014 rebuilds it and signs it off from a clean clone, with the lock
compared separately as above.

Front-end DRC over both whole GDS files
---------------------------------------

The sign-off runs every rule of the flow's KLayout deck, front-end rules
included, in the windows that it draws (40 of 196 in the partition, 425 of
2124 in the top). Over a whole GDS the deck's front-end sections, WELL to
LIG, had not given a result (see the run record "Whole make signoff from a
clean checkout at 23ecb57, flat timing closed"), and a window that clips
cells gives markers at its edges. This probe, outside ``make`` and run from
a scratch folder that is not committed, cut each GDS into 20 um squares and
built one layout for each square from the whole leaf cells (the library's
cells, fill and taps) that overlap the square grown by 1 um, placed flat with
their full transformations, so that no cell is clipped. The deck's
front-end sections (101 of its rule outputs, in a copy of the deck with
those sections alone, deep mode, one thread) ran on each square's layout,
four sessions side by side. Markers in the square's own cell were counted
where their centre lies in the square; markers inside a library cell were
listed by cell. A session that ended without its report, with a non-zero
status, or with a marker whose shape could not be read would have been
listed; none did.

It ran over this run's frozen partition GDS (``voq_port/final.gds``, all 49
squares, 11:06 to 11:14 UTC) and over its frozen top GDS (``hihi_voq/final.gds``,
the partitions' layouts merged in), wherever a square is not wholly inside a
partition: 252 of 540 squares, the strip, the channels, the margins and
every partition edge, with the partitions' cells near their edges included.
The top's squares ran from 12:03 to 12:07 UTC (20 squares) and, after a
stop while the top's two sign-off runs held most of the memory, from 12:54
to 13:41 UTC (the other 232).

=================== ============================ ============================
rule                ``voq_port``, 49 squares     ``hihi_voq``, 252 squares
=================== ============================ ============================
GATE.S.1            33 markers at 3 places       209 markers at 19 places
GATE.ACTIVE.S.4     inside ``AO211x2`` (L, SL)   inside ``AO211x2`` (L)
LIG.LISD.S.7        inside ``TIEHIx1``,          inside ``TIEHIx1``,
                    ``TIELOx1``                  ``TIELOx1``
LIG.S.4-5           inside ``SDFHx1`` (L),       inside ``SDFHx1`` to ``SDFHx3``
                    ``SDFHx2`` (R)               (L, R, SL)
=================== ============================ ============================

Every marker lies in a rule that the sign-off lists among those that stock
blocks break too (the kit's cells and their abutment); no well, fin, active,
select, gate-cut, SDT or LISD rule, and no width, area or enclosure rule,
has a marker. The GATE.S.1 markers come 11 to a place, one for each fin track
along one gate edge; the sign-off's own windows in this run hold the same
rule at one such place (x = 27.74 um, y = 138.2 to 138.5 um in the partition). The
deck's LIG.LISD.S.7 carries its description inside its name, and is counted
under the rule. The front-end rule ACTIVE.LUP.1 (30 um latch-up distance)
reaches further than a square's 1 um margin, so its result in the squares
is not a whole-GDS result; it found no marker.

Seen to fail: the same cut of the partition's square (3, 3) with one
n-well rectangle of 20 nm by 0.5 um added at its centre gave one WELL.W.1
and two WELL.GATE.EX.1 markers in the square's own cell, where the square
without it has none.

The run at 2e63f32
------------------

A whole ``make signoff`` at 2e63f32 (documents only after 8b5bc5d) had been
started on a machine about twice as slow as this one (its
``final-voq_port`` took 66 min) and was lost when that machine was shut
down, during ``final-hihi_voq``. Its earlier steps had ended, but their
verdicts were not read, and nothing of it was kept.
