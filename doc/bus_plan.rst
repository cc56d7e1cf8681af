Hihi-VOQ bus plan
=================

The top level ``hihi_voq`` joins eight copies of the partition ``voq_port`` in
two rows of four under a north strip. Port p sits in column p/2, in the south
row for even p and in the north row for odd p, and the north row is mirrored
(MY). Every partition routes on M1 to M6, so a bus that has to pass the other
row does so on M7, whose direction is vertical, straight over that partition.
Mirroring puts the line pin group of a north partition beside the group of
the south partition below it, so both line buses and both fabric buses of a
column run straight from pin to pin without a jog and without a feedthrough.

Every bus is registered at both ends, inside a partition or in the strip, and
none has a station at the top. A 200 um M7 wire has about 2.5 kOhm and 30 fF,
under 40 ps, so the four spare cycles of the grant latency stay unused. Slew
binds before delay does. Behind a ``BUFx12`` in the row channel, a straight
207 um M7 wire to a port buffer at the north die edge read 0.35 ns of slew at
the slow corner in extraction, against the limit of 0.32 ns, so every crossing
wire ends where the partition it crosses ends, and the even ports' fabric port
buffers stand at the strip's south edge, straight above their crossing drivers.

Floorplan
---------

================== ====================================================================
item               position (um)
================== ====================================================================
die                588.216 by 359.68, core 1.08 inside the die edge
columns            x = 6, 152.064, 298.128, 444.192 (lower left corner of a partition)
south row          y = 6 to 145.84, ports 0, 2, 4, 6, orientation R0
north row          y = 157.824 to 297.664, ports 1, 3, 5, 7, orientation MY
row channel        y = 145.84 to 157.824
north strip        y = 297.664 to 359.68
PLL keep-out       x = 124.554 to 169.554, y = 314.68 to 359.68, halo to x = 119.554 to
                   174.554, y = 309.68
band               x = 119.554 to 174.554, y = 297.664 to 309.68, under the halo
================== ====================================================================

The north row stands 16 nm below the 12 um channel, so that the mirrored
copies' M4 clock pin lands on one of the top's M4 tracks (the row pitch is no
multiple of the 48 nm M4 pitch). ``place_macro`` puts each partition so that
its pins land on the top's routing tracks. The core is notched under the
halo, so no row, cell, pin, wire or strap lies there, and every routing layer
has an obstruction over the halo.

West of the keep-out the strip holds the AHB-Lite slave, the top's registers
and the reset synchronizer, in a region 70 um wide next to the AHB pins. East
of it the strip holds the register hub, the request framer, the grant deframer
and the per-port reset registers, which global placement puts near the request
and grant pins and the middle of the die. The per-port reset registers sit
east because from the west edge the reset of port 6 missed its setup time at
placement by 27 ps. The band is kept free of logic for the west to east
traffic.

Pins
----

A die pin that connects straight to a partition pin sits on the die edge
straight across from it. In the coordinates of the unmirrored partition its
line pins lie at x = 11.5 to 58.9 on the south edge, and its fabric, request,
grant, register bus, reset and scan pins at x = 28.5 to 77.3 on the north
edge, every pin row stepping over the tracks within 0.85 um of an M9 strap.
The die pins of the routed top lie at:

========================================== ======= ===========================================
pins                                       edge    position (um)
========================================== ======= ===========================================
line, port 0 to port 7                     south   x = 17.5 to 64.9, 85.1 to 132.5, 163.6 to
                                                   211.0, 231.2 to 278.5, 309.7 to 357.0,
                                                   377.2 to 424.6, 455.7 to 503.1, 523.3 to 570.7
fabric, port 0 to port 7                   north   x = 34.5 to 66.1, 83.9 to 115.5, 180.6 to
                                                   212.2, 230.0 to 261.6, 326.7 to 358.2,
                                                   376.0 to 407.6, 472.7 to 504.3, 522.1 to 553.7
``req_word``                               north   x = 287.1 to 292.2
``clk``                                    north   x = 295.0, the middle of the edge
``gnt_word``                               north   x = 296.0 to 301.1
``ahb_*``, ``rst_n``, ``test_mode``,       west    y = 299.7 to 356.5, in the strip
``scan_en``, top scan chains 0 and 1
partition scan chains                      north   beside each port's fabric pins
========================================== ======= ===========================================

Chain 2 + 12p + k is chain k of port p. The clock enters at the middle of the
die's north edge, where the trunk along the strip starts.

Buses
-----

Widths are per port. The register bus is shared: 11 wires (``csr_write``,
``csr_addr``) reach every partition, 10 wires (``csr_valid``,
``csr_enable``, ``csr_resync_cycles``) are private to each port, and 17 read
data wires come back from each port to the OR tree in the hub.

================ =============== ======== ============ ================================================= ===================
bus              width           stations layers       route                                             segment slack
================ =============== ======== ============ ================================================= ===================
line, even port  258 in, 1 out   0        M5           south die edge, M5 across the 6 um margin         +0.096 / +0.020
line, odd port   258 in, 1 out   0        M7, M5       south die edge on M7, straight over the south     +0.040 / +0.024
                                                       partition, down to M5 in the row channel
fabric, odd port 258 out         0        M5           partition's north edge, M5 straight through the   +0.249 / +0.080
                                                       strip to the north die edge
fabric, even     258 out         0        M5, M7       up to M7 in the row channel, straight over the    +0.139 / +0.127
                                                       north partition to the port buffer just above
                                                       the row channel, then through the strip
request          7 out           0        M2 to M7     partition register to the framer east of the      +0.368 / +0.056
                                                       keep-out, over the north partition on M7 for
                                                       even ports, through the band for ports 0 and 1
grant            7 in            0        M2 to M7     deframer's per-port register to the partition,    +0.038 / +0.030
                                                       as the request
register bus     21 out, 17 in   2        M2 to M7     AHB-Lite slave (west) through the band to the     out +0.119 / +0.039
                                                       hub, hub registers to every partition as the      back +0.030 / +0.119
                                                       request; a station on ``PORT_ENABLE`` and
                                                       ``RESYNC_CYCLES`` and one on the read return
================ =============== ======== ============ ================================================= ===================

The segment slack, in ns, is the worst setup slack at the slow corner in
``func`` mode and the worst hold slack in either mode at either corner of the
paths that cross the bus's partition pins, from flat timing of the whole run
at 23ecb57 with extracted parasitics of both levels (run record "Whole make
signoff from a clean checkout at 23ecb57, flat timing closed"); where even
and odd ports share a row, the worse of the two. The partition reset
(+0.055 / +0.088) and the scan chains (+0.202 / +0.042) have no row.

Power columns
-------------

The top's grid is M8 and M9. The M8 straps, 0.96 um wide, lie on the center
lines of the partition's M6 straps (0.544 um wide, 5.84 um pitch a net), and
the M9 straps are 1.6 um wide and alternate VDD and VSS every 7.3032 um
(14.6064 um a net, a tenth of the column pitch), with VDD on each partition's
center line (x = c + 69.012). An M6 to M8 via stack joins a partition strap
under every M9 strap of either net, so the M7 track under each M9 strap is
blocked along its whole length. Each stack is three via arrays whose M7
pieces are 0.422 um wide, within the M7 width rule M7.W.2. Such a power column takes 26 M7 tracks (the 1.54 um stack and its
spacing). Over a partition the columns lie at x = c + 69.012 +- 7.3032 k, 19
of them, and a partition has 447 feed points (207 VDD, 240 VSS), the points
at which its own IR analysis is fed. The bumps are 12 um pads on every M9
strap, 29.2 um apart along it, VSS rows between the VDD rows.

Track budget
------------

Tracks are counted from the layer pitches (M2 36 nm, M4 and M5 48 nm, M6 and
M7 64 nm).

================================== ======== ======== ========= ======== =====
area                               layer    tracks   columns   wires    use
================================== ======== ======== ========= ======== =====
even north group over the north    M7       762      7 (182)   336      58%
partition, 48.8 um
odd line group over the south      M7       741      6 (156)   259      44%
partition, 47.4 um
odd north group through the        M5       1017     7 (56)    336      35%
strip, 48.8 um
================================== ======== ======== ========= ======== =====

The even port's north group holds 258 fabric, 14 request and grant, 38
register bus, 1 reset and 25 scan wires. The use counts the tracks left after
the power columns. Every pin row steps over the power columns, so each wire
runs straight over the other row on a free track.

Row channel
~~~~~~~~~~~

The row channel is 11.984 um high. Along it, M2 has 332 tracks, M4 249 and M6
187, 768 in all. No bus runs along the channel: in every column the even
port's 336 north-edge wires rise through it and the odd port's 259 line wires
come down through it, each within its own pin range, on the vertical layers.
Without the mirrored north row the odd line bus would have had to move sideways
by a group width inside the channel, beside the landing vias of the rising
signals, which design review finding R6 showed does not fit in 187 M6 tracks.

Band under the keep-out
~~~~~~~~~~~~~~~~~~~~~~~

The band is 12 um high and 55 um wide. Along it, M2 has 333 tracks less 44
taken by the rails of its rows, M4 250 and M6 187, 726 in all. The Hihi-VOQ
top-level units specification lists the 171 wires of the top's own units that
cross it, after the register bus lost its write data and half its read data
at RTL freeze (329 before). 171 wires against 726 tracks is 24%, where design review finding R9
found about 480 wires against about 205 tracks in the band of 6 um that the
architecture had before. The top's global route of the routed partitions
(CUGR) carries the band's traffic on M4 (87%, with 138 gcells over) and M6
(77%) and leaves M2 empty; the detailed router closed it with no violation.

On the final layout of the whole run at 23ecb57 the top has 637 mm of signal
wire: 367 mm on M7, 99 mm on M3, 77 mm on M4, 65 mm on M5, 26 mm on M6 and
3 mm on M2, with 113,496 vias. Its eco and split stages rerouted 48 and 6
nets and ended with no detailed-route violation, and the sign-off's routing
check passed (run record "Whole make signoff from a clean checkout at
23ecb57, flat timing closed").

Global route
------------

The top is routed over the partition's abstract, written from the routed
partition, with M2 to M7 for signals and CUGR as the global router: FastRoute
took every M7 track over a partition as blocked, because the abstract
obstructs M1 to M6 over the whole outline. Its congestion and the stages are
in the run record "Top clock tree, routing and sign-off on the routed
partition". The first trial global route (over the placed partition's
abstract, FastRoute with M8 at no capacity) missed setup by 0.656 ns on
``csr_resync_cycles`` of port 6 and the read data into ``ahb_hrdata``, which
the register bus stations of the frozen RTL answer.

What was run and what was not
-----------------------------

Run: the whole run at 23ecb57, a ``make signoff`` from a clean checkout,
with both levels to GDS, their sign-off runs (both SIGNOFF PASS) and flat
timing over the top and all eight partitions, from which the segment slacks
come; every bus meets setup and hold there. Not run: the typical corner
flat. Every slack rests on the
SRAMs' typical-only views and is an estimate.
