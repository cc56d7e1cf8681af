Hihi-VOQ specification
======================

Hihi-VOQ is the ingress buffer manager of one fabric interface subsystem. It
takes 64-byte cells from eight 200 Gb/s line ports, stores each port's cells
in a 256-cell buffer of its own, links them into one virtual output queue per
fabric destination, requests them from the remote crossbar arbiter and sends
one cell on the port's fabric lane for every grant. The chip holds two such
subsystems. The design is in ASAP7 at 900 MHz and is built as eight copies of
one hardened partition, ``voq_port`` (instances ``u_port0`` to ``u_port7``,
instance p serving port p), under a top level, ``hihi_voq``.

The request scheme follows the request FIFO controller of "High Performance
Routing Engine for an Advanced Input-Queued Switch Fabric" (section III): each
queue keeps a shift register of outstanding requests, so requests can stay in
flight across the arbiter's round trip while the head cell is not yet granted.

What is seen at the pins and registers is given in the Hihi-VOQ interface
specification. The buffer's pipeline is given cycle by cycle in the pointer
pipeline specification, the request controller in the request protocol
specification, the top's own units in the top-level units specification, the
timing budgets in the timing budgets document and the inter-partition buses in
the bus plan.

Line rate and clock
-------------------

A cell is two beats of 256 bits and carries 56 bytes of payload behind its
8-byte header. At one beat per cycle and 900 MHz a port moves 450 million
cells per second, or 201.6 Gb/s of payload, which covers the 200 Gb/s line.
The clock is therefore 900 MHz (1.111 ns) at the slow corner (SS, 0.63 V,
100 C). It is the only clock and is shared with the AHB-Lite register port.

Each port must take one cell and send one cell in every slot of two cycles.
The buffer's memories are arranged so that a slot needs at most one access of
each kind on each memory port, and the request FIFOs keep one backlogged
queue's lane full against the arbiter's round trip.

Units
-----

======================== ========== ==========================================================
unit                     level      function
======================== ========== ==========================================================
line ingress             partition  header checks, drops, bank 0 and bank 1 writes
queue manager            partition  queue registers, link memory, free list, multicast relink
cell reader              partition  bank reads, read data and fabric output registers
request controller       partition  request FIFOs, round-robin pick, clear, ignore window
port registers           partition  status, counters, queue lengths on the register bus
reset chain              partition  line and grant stop at once, core reset six cycles later
reset synchronizer       top        two flip-flops on ``rst_n``, one reset register per port
AHB-Lite slave           top        decode, wait states, ERROR responses
top registers            top        enables, soft resets, ``RESYNC_CYCLES``, CRC count, interrupt
register hub             top        shared registered register bus and read-data OR tree
request framer           top        request word with CRC-8
grant deframer           top        CRC check, grant distribution, resync on a dropped word
======================== ========== ==========================================================

Memories
--------

Each partition holds six macros:

==================== ===== ==================================== ===========================
macro                count use                                  organisation
==================== ===== ==================================== ===========================
fakeram_256x128      4     cell data, bank 0 and bank 1         two macros of 128 bits a bank
fakeregfile_128x64   2     link words, 1R1W                     addresses 0-127 and 128-255
==================== ===== ==================================== ===========================

The buffer address of a cell is its address in both banks and in the link
memory. Bank 0 holds the header beat and bank 1 the second beat. The 48 macros
of the subsystem are the 4 and 2 of each of the eight partitions. The macro
views are typical only, so every timing figure that rests on them is an
estimate and is timed with a 10% derate on the macros.

A link word holds the next cell's buffer address (8 bits) and the leaves of
that cell still to be sent after the queue it is in (``NUM_QUEUES`` bits). A
unicast cell and a multicast cell on its last leaf have no leaves left, so the
multicast and last-leaf flags follow from the mask and are not stored. The
word has 64 bits, so ``NUM_QUEUES`` can grow to 56; the accepted range is 16
to 48.

Per slot the link memory serves at most two reads (a dequeue and a free-list
pop) and two writes (an append and either a free-list push or a multicast
relink), which is one read and one write per cycle. A grant's link accesses
have fixed cycles. Free-list pushes and multicast relinks pass through one
delay line, so every accepted grant makes exactly one link write at a fixed
offset, and appends and pops take the remaining cycles. A buffer is pushed
only after its bank 1 read has been issued, so a freed buffer is never popped
or written while one of its reads is pending.

Request loop
------------

The arbiter's round trip from ``req_word`` out to ``gnt_word`` in is at least
16 cycles. Inside the subsystem a request leaves the partition's request
register, passes the request framer's stages and the die pins, and a grant
passes the grant deframer's two stages into the partition's grant register, so
the whole loop is about 22 cycles, or 11 slots. One backlogged queue therefore
needs 11 requests outstanding to receive a grant in every slot. The request
FIFO of each queue holds ``REQ_DEPTH`` = 16 requests. Because the pick reads
eligibility registered one edge earlier, one backlogged queue keeps its lane
full up to a round trip of 25 cycles, 9 more than the 16 required.

Grant latency
-------------

The latency from the edge at which a grant word is sampled at the top to the
edge at which the cell's first beat is sampled on ``fab_data`` is 8 cycles on
every port:

===== ========================================= =========
stage register                                  level
===== ========================================= =========
1     grant input register                      top
2     CRC check, per-port grant register        top
3     partition grant register                  partition
4     head lookup                               partition
5     macro address                             partition
6     macro read (bank 0)                       partition
7     read data register                        partition
8     fabric output register                    partition
===== ========================================= =========

The requirement allows 12. The four spare cycles are kept for stations on the
grant or fabric path, and every port gets the same count because the farthest
port sets it. The floorplan needs none of them (see the bus plan).

Reset and modes
---------------

There is one clock domain. ``rst_n`` is synchronized in the top by two
flip-flops and distributed through one register per port, which also takes the
port's soft reset bit from ``PORT_SOFT_RESET``. A chip reset resets
everything. A soft reset resets one partition while the other seven keep
running, and the control of every port (enable, soft reset,
``RESYNC_CYCLES``) is kept in the top's registers under chip reset alone, so
a port's soft reset can never clear its own control.

Inside the partition the incoming reset stops ``line_ready``, grant intake and
requests at the next edge, and resets the rest of the partition six edges
later. The six cycles let a granted cell finish both its fabric beats, so the
crossbar never receives half a cell. After reset the partition writes its free
list through both link memories in 128 cycles and only then raises
``line_ready``. Line, grants and requests stay stopped until the partition
is out of reset, however short the reset pulse. ``ahb_hreadyout`` stays high
through reset while the bus is idle, as AHB-Lite requires, and an address
phase at the slave's last reset edge is held and served at the first edge out
of reset, so a master released with ``rst_n`` loses no transfer. The exact cycle counts are in the interface
specification.

All flip-flops have a synchronous reset or none, because the kit's scan
flip-flops have no asynchronous reset.

Modes are ``func`` (1.111 ns, ``scan_en`` and ``test_mode`` at 0) and ``shift``
(10 ns, 100 MHz scan shift, both at 1). Full scan uses muxed-D scan
flip-flops, which the flow swaps in after synthesis. Clock gates are
``ICGx2_ASAP7_75t_R`` cells behind the wrapper ``voq_clock_gate``, with their
test enable on ``scan_en``. Chains hold at most 450 flip-flops (the
requirement's bound is 500) and never leave their level. A partition has 12
chains and the top 2, each on its own pair of top-level pins, 98 in all. In
``test_mode`` the chip reset bypasses its synchronizer.

Floorplan
---------

The die is two rows of four partitions under a north strip that holds the
top's own logic and the PLL keep-out. Port p sits in column p/2 (integer
division), in the south row for even p and the north row for odd p. The north
row is mirrored about the vertical axis (MY), so a north partition's line pin
group falls beside the group of the south partition below it, and every cell
bus runs straight. The line pins of ports 0 to 7 then run west to east along
the south edge, port 0 westmost.

===================== ============================================================
region                size or position at RTL freeze (um)
===================== ============================================================
partition             138.024 wide by 139.84 high, core 1.08 inside its edge
columns               x = 6, 152.064, 298.128, 444.192
channels              8.04 between columns, 6 at the west and east edges
south row             y = 6 to 145.84
row channel           y = 145.84 to 157.824
north row             y = 157.824 to 297.664, 16 nm below the 12 um channel, so that
                      the mirrored copies' M4 clock pin lands on an M4 track
north strip           y = 297.664 to 359.68
die                   588.216 by 359.68 (211,570 um\ :sup:`2`)
PLL keep-out          x = 124.554 to 169.554, y = 314.68 to 359.68, halo to
                      x = 119.554 to 174.554, y = 309.68
===================== ============================================================

The partition outline follows from its content at 52% utilization, cells,
taps and macros over the core. At RTL freeze the netlist with scan flip-flops
has 24,338 cells of 3,460 um\ :sup:`2`, the floorplan adds 2,942 taps of
86 um\ :sup:`2`, and the six macros take 6,180 um\ :sup:`2` (four of
16.72 x 84 um and two of 8.36 x 33.6 um). Over the core of 135.864 x 137.43 um
in whole rows (18,672 um\ :sup:`2`) that is 52.1%, as ``make
freeze-utilization`` reports it. The outline's aspect is 1.01. Its width is
half an M5 track (24 nm) off the 48 nm grid, so the pins of a mirrored copy
land on the top's tracks too, and its height plus the 12 um row channel is
151.84 um, 26 pitches of the M6 supply straps.

The die width is four partitions, three channels of 8.04 um and two edge
margins of 6 um: 4 x 138.024 + 3 x 8.04 + 2 x 6 = 588.216 um. The strip's
height is set by the keep-out: the keep-out and its halo reach down 50 um from
the north edge, and a band 12 um high under them carries the west-to-east
traffic (the clock trunk, reset, the register bus, and request and grant of
ports 0 and 1), so the strip is 62 um high and the die 297.68 + 62 = 359.68 um.
The keep-out is centered a quarter of the die width from the northwest corner,
at x = 147.054.

West of the keep-out the strip holds the AHB-Lite slave, the top's registers
and the reset synchronizer, next to the AHB pins on the west edge. East of it
the strip holds the register hub, the request framer and the grant deframer,
next to ``req_word`` and ``gnt_word`` on the north edge.

Inside a partition, in the coordinates of the unmirrored (south) partition, the
line pins are one group on the south edge within x = 11.5 to 58.9, so the
mirrored north partition's group lies at x = 79.1 to 126.5. Every north-edge
pin (fabric, request, grant, register bus, reset, scan) lies within x = 28.5 to
77.3. A pin row steps over every M5 track within 0.85 um of the center of one
of the top's M9 straps, whose via stacks block the M7 track above it. In both
orientations these ranges keep the buses of columns 0 and 1 clear of the
keep-out, and keep the south partition's rising north-edge signals off the M7
tracks of the odd port's line bus. The clock pin is at the middle of the west
edge, so the north partitions' clock pins face east.

The four data macros stand upright (R0 or MY, never rotated) with their pin
edge facing the datapath, bank 0 and bank 1 side by side, so that every write
and read data bit has one short fan-out. The link macros sit next to the queue
registers.

Long buses
----------

Every partition routes on M1 to M6, so the top routes over the other row on
M7, whose direction is vertical, and no bus needs a feedthrough. A 200 um M7
wire has about 2.5 kOhm and 30 fF, under 40 ps of delay, so no cell bus needs a
station at the top, and every bus is registered at both ends, inside a
partition or in the strip. Slew limits the length first: a wire that crosses
the other row ends at that row's edge, where a buffer in the row channel or
the strip takes it on. Every bus with its width, stations, layers, route
and extracted slack is in the bus plan.

Clock
-----

``clk`` enters at the north edge of the strip. A trunk runs along the strip,
and five branches run down the west margin, the three column channels and the
east margin to the row channel. There equal spurs reach the clock pin of the
north partition west of the branch and of the south partition east of it, so
every partition sees the same top latency. The strip's registers are balanced
to the partitions' register arrival (the partition pin latency plus the
partition's own insertion), because every port budget counts from the mean
register arrival.

Inside a partition the SRAM clock pins are taken from a tap about 60 ps ahead
of the register sinks, because the macros need 50 ps of hold on every input.
The 60 ps come out of the macro input setup paths, which have the margin.

Power
-----

The partition's grid is M1 and M2 rails with M5 and M6 straps, and its supply
pins are the M6 straps. The top's grid is M8 and M9. M8 straps 0.96 um wide
run on the center lines of the partitions' M6 straps, and M9 straps cross them.
The partition's M6 strap pitch of 5.84 um a net lies on the M8 grid and divides
the row pitch of 151.84 um. The M9 straps alternate VDD and VSS every
7.3032 um, one net every 14.6064 um (a tenth of the column pitch of
146.064 um), with VDD on each partition's center line, so the strap set is
symmetric about it and every instance in either orientation meets the same
447 feed points. The first sign-off run of the trial outline, with one strap a
net every 27.6 um, read 4.26% of drop on VSS at the east edge, 23.6 um from
the nearest VSS crossing, which the denser set brings within 7.3 um. Via
stacks join M8 and M9 where straps of one net cross, and M6 and M8 under every
M9 strap of either net, so every partition strap is fed on the partition's
center line on both nets. The M7 tracks under M9 straps are therefore power
columns, and the buses use the tracks between them. There are no M7 straps and nothing
crosses the keep-out. The top's own regions have M1 and M2 rails and M5 and M6
straps up to the M8 and M9 grid. Sources are bumps on M9.

The static IR drop limit of 2.5% per rail is shared between the levels,
because their drops add: 0.8% in the partition and 1.7% from the bumps to the
partition pins. The partition's own analysis is fed only at the points where
the top's M9 straps cross, so its share includes the drop along M6 between
them. Macro power for the analysis is 3.5 mW per ``fakeram_256x128`` and
2.0 mW per ``fakeregfile_128x64``, and logic power comes from the workload run
of the testbench.

Budgets
-------

================================= ==========================================================
item                              budget
================================= ==========================================================
static IR drop                    2.5% per rail: 0.8% partition, 1.7% top
cells                             22,000 per partition, 15,000 at the top (estimates)
SLVT                              at most 28% of cells at each level
routing                           partitions M1 to M6, top M7, power M8 and M9
channels                          plain channels at most 12 um
grant to first beat               8 cycles, equal on all ports (12 allowed)
partition port budgets            one set for all eight instances, in the timing budgets document
================================= ==========================================================

The queue count moves the partition's size most, since every queue has its
own head, tail, leaf mask, length and request FIFO, and the leaf masks grow
with the square of the count. The first synthesis of the full partition
(Yosys with ABC, SS corner) gave these counts of logic cells, buffers and ties
aside, as the sign-off command's size check counts them:

================ ============= ================== ===========
``NUM_QUEUES``   logic cells   all mapped cells   flip-flops
================ ============= ================== ===========
20               15,239        16,756             3,109
24               18,424        20,324             3,541
28               20,196        22,195             4,005
30               22,360        24,600             4,249
32               25,436        28,172             4,501
================ ============= ================== ===========

``NUM_QUEUES`` is therefore set to 30, the count nearest the 22,000 cells of
the requirements. Throughput does not depend on it. The counts do not grow
evenly with the queue count because ABC maps the wider selections differently;
they come from one synthesis each and are not an average.

The top as planned has no bus stations. Its own cells came to 2,332 at the
first synthesis (599 flip-flops), so the planned 15,000 is corrected to about
2,500 for the top's own logic. The subsystem then holds about
8 x 22,400 + 2,300 = 181,000 logic cells before scan, clock tree and repair
buffers, against the 191,000 placed cells of the requirements.

Changes after review
--------------------

The architecture was reviewed before design work, and the results are kept
in the design review. These changes came from it and from a second review of
the architecture, and are part of this specification:

- A buffer is in flight from its dequeue until its bank 1 read has been issued,
  and free-list pushes and multicast relinks share one delay line.
- A port's control lives in the top's registers under chip reset, and a port
  window answers ERROR while its port is in reset.
- The partition clears ``line_ready`` at once on reset and resets the rest six
  cycles later, after its read pipeline has drained.
- A beat without ``line_sop`` where a header is expected, and a bad header, are
  dropped and counted before a buffer is taken.
- The north row is mirrored, so every bus runs straight.
- The strip is 62 um high and one shared register bus runs through a hub east
  of the keep-out.
- The partition's M6 strap pitch lies on the M8 grid, and its IR analysis is
  fed at the M9 crossings.
- A resync entry or dropped grant word inside the ignore window restarts it
  with a new clear.
- The AHB-Lite slave holds an address phase taken at its last reset edge and
  serves it at the first edge out of reset.
- A partition's line, grant and request gates stay closed through its whole
  reset chain, so a short reset pulse cannot reopen them early.
- A cell joins its queue only after its second beat is taken, so a grant can
  never read bank 1 before the second beat is written.
- Port register reads take five wait states, because the register bus is
  registered at the slave, at the hub and at both ends of the partition, and
  the read data pass a station in the hub on their way back.

RTL freeze
----------

The RTL is frozen at commit a0919f0, and the floorplan above follows from its
netlist. The last changes before the freeze came from the layout runs of the
trial netlist:

======================================== ============================================================
change                                   reason, from the report
======================================== ============================================================
a station on ``PORT_ENABLE`` and         the top's global route missed setup by 0.656 ns from the
``RESYNC_CYCLES`` for each port          top's registers to port 6's ``csr_resync_cycles`` pins
a station on the read data return, so    the same run missed setup by 0.405 ns from the far ports'
port reads take five wait states         ``csr_rdata`` through the OR tree into ``ahb_hrdata``
``csr_rdata`` narrowed to 17 bits        the partition's sign-off found bits 31 to 17 constant
                                         (structure)
``csr_wdata`` removed                    the same check found it unread, since no port register holds
                                         written data
======================================== ============================================================

The testbench, coverage and mutants were run again on the frozen RTL, with the
results in the verification plan. Any later RTL change needs a new outline
computation and a new layout of both levels.

Verification
------------

The specification and the testbench's reference model come before the RTL.
Two Murphi models were checked before the RTL of their units: the request,
grant, clear and resync exchange between one port and the arbiter, and the
pointer pipeline cycle by cycle at four buffers and two queues. What they found
is in the request protocol and pointer pipeline specifications.

The self-checking top-level testbench is written from the interface
specification by an engineer other than the RTL's author. It has an arbiter
model with a 16-cycle round trip and crossbar matching, and prints the figures
that the specification's limits name: the grant latency and its spread on
every run that sends cells, and the line and lane fill of the least-served port
on the workload run, which keeps every port loaded and also gives the activity
for power.
