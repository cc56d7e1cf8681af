Hihi-VOQ top-level verification
===============================

The top-level testbench ``hihi_voq_tb.sv`` drives the eight line ports, the grant
word and the AHB-Lite port of ``hihi_voq`` and compares every output with a
reference model at every rising edge of ``clk``. It was written from the
Hihi-VOQ interface specification by an engineer other than the RTL's author,
and it reaches into the design only through its pins. Where the interface
specification leaves an edge open, the bench takes it from the Hihi-VOQ
request protocol specification, the cell buffer and pointer pipeline
specification and the Hihi-VOQ top-level units specification, as listed under
`Counting edges`_.

``make bench`` builds the bench with Verilator and runs each entry of the
bench's ``plusargs`` in ``design.json``. A run passes when its last line is
``BENCH PASS``. ``make xcheck`` runs the four-state simulation in Icarus.

Structure
---------

The bench steps once between two rising edges. In the step for edge k it reads
the outputs as they are sampled at k, updates the models, and sets the inputs
that edge k will sample.

========================= ======================== ==========================================================
part                      file                     function
========================= ======================== ==========================================================
constants and helpers     ``voq_bench_pkg.sv``     cycle counts, CRC-8, the bench's own random numbers, cell
                                                   payloads, and the register history ``voq_trace``
port model                ``voq_port_model.sv``    one per port: reset timeline at the partition pins,
                                                   ``line_ready``, held cells, queues, requests, grant
                                                   acceptance, fabric scoreboard, counters and queue lengths
top model                 ``voq_top_model.sv``     chip and soft resets, test mode, top registers, interrupt,
                                                   AHB-Lite address decode and port window state
arbiter model             ``voq_arbiter.sv``       the remote crossbar arbiter and its faults
line sources              ``voq_line_source.sv``   one per port: random, scripted and timed traffic
AHB-Lite master           ``voq_ahb_master.sv``    transfers, wait states, responses and read data
top                       ``hihi_voq_tb.sv``       the step, the shared sequences and the runs
========================= ======================== ==========================================================

The files are in ``tb/``.

Arbiter model
~~~~~~~~~~~~~

The arbiter keeps the requests of every port and queue in arrival order. A
request sampled on ``req_word`` at edge k can be granted in the grant word of
edge k + 16 or later. At the partition's pins this is a request loop of 21
edges, so the model's round trip is 17 cycles, one more than the least that the
specification allows. Each word grants a port at most once, never grants one
port in two consecutive words, and grants one destination at most once in a
slot of two edges across all ports, so the ports contend as in a crossbar.
Ports and queues are served round robin. A clear entry drops every request of
its port. A request word that the arbiter loses is answered with a resync entry
to every port 16 words later, and the arbiter keeps its old requests until it
takes the port's next clear, so its grants fall into the port's ignore window.

The runs can corrupt the CRC of chosen grant words, send resync entries, lose
chosen request words or the next clear of a port, grant one port in two
consecutive words, send grants without requests, hold a port or a single queue,
and fill every empty entry with a grant for a queue that does not exist.

Reference model
~~~~~~~~~~~~~~~

Each port model follows the partition's reset timeline from its ``rst_n`` pin,
which the top model derives from the die's ``rst_n``, ``test_mode`` and
``PORT_SOFT_RESET``. It computes ``line_ready`` after every edge from the
reset state, the free list build, the enable, the held cells and an expected
second beat. Cells carry a unique tag in both beats, so every fabric beat is
matched to its cell and compared bit for bit, header included. The model keeps
each queue in join order, counts the cells not yet requested and the requests
outstanding, and decides every grant entry with the acceptance rules of the
interface specification.

Registers are kept as histories. Every change is stamped with the edge at which
the design makes it, and a clear or a reset starts the history again from its
edge. A read is compared with the value after the edge that the interface
specification gives, so registers can be read at any time under traffic.

Line sources
~~~~~~~~~~~~

A line source offers random cells at a chosen load to a range of queues, with
a share of multicast cells whose leaves are one queue, several queues or all of
them. It can also offer bad headers of five kinds (queue ``NUM_QUEUES``, a
queue above it, code 63, an empty leaf mask, a leaf above ``NUM_QUEUES``),
stray beats, a random ``line_sop`` on second beats and a pause between the
beats of a cell. A script gives a list of unicast queues, and single cells can
be placed at an exact edge.

AHB-Lite master
~~~~~~~~~~~~~~~

The master is the only one on the bus, so ``ahb_hready`` is the slave's
``ahb_hreadyout``, except where a run lowers it on purpose. It issues NONSEQ
transfers of any size and address, and IDLE, BUSY, unselected and not-ready
transfers. In every cycle of a data phase it checks ``ahb_hreadyout`` and
``ahb_hresp``, and in the last cycle the read data. A transfer can be placed at
an exact address phase, and a run can state the response or value it expects,
so the bench fails if a run does not test what it means to.

Checks
------

These rules are checked at every edge of every run.

================================= ==========================================================================
pins                              rule
================================= ==========================================================================
``line_ready``                    exactly the value of the interface specification after every edge,
                                  through resets, free list builds and ``PORT_ENABLE`` writes
``fab_*``                         first beat at t + 8 and second at t + 9 for a grant sampled at t, both
                                  beats equal to the cell taken, ``fab_valid`` 0 between cells, queue order
                                  for cells that joined more than three edges apart, one beat per leaf
``req_word``                      CRC from eight edges after a chip reset, ``req_queue`` 0 when not valid,
                                  the clear at the exact edge after a resync or reset, no request in the
                                  window, a request only for a queue that has a cell joined at least five
                                  edges before and fewer than ``REQ_DEPTH`` requests outstanding, one queue
                                  never at two consecutive edges
``req_word``, idle port           a cell that joins at edge j on a port with no other cell to request, out
                                  of reset and at least four edges after its last clear, and outside the
                                  window, is requested on ``req_word`` after edge j + 4 exactly
``req_word``, round robin         a queue that can be requested is never passed over by more than
                                  ``NUM_QUEUES`` + 3 requests, and a port with a cell to request is never
                                  silent for 12 edges
``req_word``, search order        a request for queue b that follows a request for queue a, with no clear,
                                  reset or stale request between, passes over no queue after a and before
                                  b in the cyclic order that had a cell joined at least six edges earlier
                                  and at most ``REQ_DEPTH`` - 3 requests outstanding
AHB-Lite                          wait states, ``ahb_hresp`` in both ERROR cycles, OKAY on IDLE and BUSY,
                                  held transfers at the last reset edge, ERROR for windows in reset
register reads                    top registers as they stand after A, port registers after A + 2, for an
                                  address phase at A, all 32 bits, so bits 31 to 17 of a port register
                                  must read 0
``ahb_irq``                       1 after edge n exactly when ``IRQ_STATUS & IRQ_ENABLE`` was nonzero after
                                  n - 1, 0 while the top is in reset
================================= ==========================================================================

The search order comes from the request protocol specification, whose search
starts after the queue last requested. The bench's counts of cells and requests
run ahead of the registered eligibility by at most one join and two grants, so
the rule leaves that margin and a queue is only required where the design must
have registered it as eligible.

The bench counts the timed requests of idle ports and prints the total. The
runs time between 120 and 13,183 of them each.

Counting edges
~~~~~~~~~~~~~~

A counter or length changes at these edges, for a header taken at h, a beat
taken at n, a grant entry sampled on ``gnt_word`` at t and a join at j. The
edges marked "partition" come from the request protocol and cell buffer
specifications, the others from the interface and top-level units
specifications.

=================== ============================================ =================== ======================
register            event                                        edge of the change  source
=================== ============================================ =================== ======================
``CELLS_IN``        good header                                  h + 1               partition
``CELLS_OUT``       first beat sampled                           t + 8               interface
``BEATS_DROPPED``   beat without ``line_sop`` dropped            n + 1               partition
``HEADERS_DROPPED`` bad header                                   h + 1               partition
``GRANTS_IGNORED``  grant entry not accepted                     t + 3               partition
``RESYNCS``         resync entry or dropped word                 t + 3               partition
``QUEUE_LENGTH``    join, accepted grant                         j, t + 3            interface, partition
``STATUS``          header, last leaf's second beat sampled      h, at that edge     interface
``STATUS`` bit 16   free list built                              r + 134             partition
``GNT_CRC_ERRORS``  grant word with a bad CRC                    t + 2               top level
``IRQ_STATUS``      bad CRC, or a resync entry in a good word    t + 2               top level
=================== ============================================ =================== ======================

The interface specification gives no edge at which a write to
``RESYNC_CYCLES`` reaches the partition. The model takes the value that the
top's register holds when the clear is seen on ``req_word``, and fails with a
bench error if the register changes while a clear is due or its window is open,
or fewer than 16 edges before the clear is seen. The runs keep to this, so no
run depends on the length of that path. The 20-edge window of
``test=resync`` therefore starts 16 edges after its write.

A top event is lost when edge t + 1 or t + 2 is a reset edge of the top's
registers. In test mode ``rst_n`` reaches the top's registers without the two
synchronizer stages, so the bench moves every count of the chip reset tables
two edges earlier (``line_ready`` low after R0 + 1, first port window OKAY at
R + 5).

Runs
----

The runs below are those of ``design.json``, in its order. Cycles are the
edges that each run takes, the chip reset and free list build at the start
included. The findings are those of the Hihi-VOQ design review, and the model
cases are the counterexamples of the Hihi-VOQ request protocol specification
(protocol) and of the cell buffer and pointer pipeline specification
(pipeline).

============================ ================================================ ===================== =======
run                          covers                                           findings and cases    cycles
============================ ================================================ ===================== =======
``test=workload``            mixed traffic, then one backlogged queue per     throughput            4,662
                             port at full line load for 1,000 slots
``test=multicast``           multicast of one leaf, several and all leaves,   S2                    6,334
                             registers read under traffic
``test=full_buffer``         255 cells stored, an arrival in the slot of a    R1                    12,646
                             last-cell grant at eight offsets, drained under
                             line traffic, then 254 cells stored and a
                             header popping a free list of one buffer
                             around the edge of a push onto it
``test=resync``              resync entries in and out of the window,         S3, R13, protocol     2,683
                             dropped words (two in a row), lost request       1, 2, 4, 5, 6
                             words, lost clears (one answered at the last
                             edge of a 20-edge window), grants in two
                             consecutive words, grants without requests and
                             for queues 30 to 62
``test=chip_reset``          chip reset in traffic with grants at the         R4, S4, S5, R10,      3,990
                             release and at the first edge out of reset,      protocol 3
                             resync entries and bad CRCs at every edge of
                             reset, AHB-Lite in and just after reset, then a
                             chip reset in test mode
``test=soft_reset``          soft resets inside and between cells, a          R3, R4, R12, S4,      3,978
                             two-cycle pulse, soft reset and                  protocol 3
                             ``RESYNC_CYCLES`` back to back, every port in
                             and out of reset at the first access, and a
                             soft reset with ``RESYNC_CYCLES`` at 0
``test=registers``           reset values, unlisted offsets, ERROR cases,     R2, R13               141,868
                             transfers not taken, every writable bit both
                             ways, ``PORT_ENABLE`` in traffic, an event at
                             the edge of every clearing write, registers
                             read under traffic, ``BEATS_DROPPED`` and
                             ``GRANTS_IGNORED`` of every port through their
                             wrap, then ``HEADERS_DROPPED`` of every port
                             past 32,768, each read at several points on
                             the way
``test=bad_headers``         every kind of bad header, stray beats, random    R5                    3,994
                             ``line_sop`` on second beats, stray grants, a
                             soft reset between two beats
``test=pipeline``            arrivals from an empty buffer with grants two    R11, pipeline 1 to 6  5,098
                             to four edges apart, second beat and relink
                             swept from p - 3 to p + 5, a 30-cycle pause
                             between beats, a full buffer drained
``test=long_queues``         200 cells in each of the 30 queues of every                            17,372
                             port, ``QUEUE_LENGTH`` read at the peak, each
                             queue drained while the next one fills
``test=random +seed=1``      everything at once: mixed traffic, faults on     all of the above      5,877
                             both words, soft resets, enables, registers
                             read under traffic
``test=random +seed=2``      the same with another seed                       all of the above      5,602
============================ ================================================ ===================== =======

Protocol case 2 (a stale grant at the window's last edge) has no directed
test. The arbiter keeps granting its old requests after every resync, so such
grants reach every window, and the exact window edges are checked on the
request side. The twelve runs together take 9.7 s to 11.2 s of wall time, most
of it the 131,000 edges of the counter runs.

Figures
-------

================================ ======================== ===================================================
figure                           printed by               meaning
================================ ======================== ===================================================
``grant_latency_cycles``         every run                largest edge count from a grant sampled on
                                                          ``gnt_word`` to its first beat sampled on
                                                          ``fab_data``, over every port
``grant_latency_spread_cycles``  every run                largest minus smallest of those counts
``line_fill_pct``                ``test=workload``        cells taken in the 1,000-slot window, in percent
                                                          of the slots, on the least loaded port
``lane_fill_pct``                ``test=workload``        cells sent in the same window, in percent, on the
                                                          least loaded port
``window_start_ns``,             ``test=workload``        the window, for the power run's activity
``window_end_ns``
================================ ======================== ===================================================

Every run gives a grant latency of 8 cycles with a spread of 0, and the
workload gives a line fill and a lane fill of 100%.

Four-state check
----------------

``tests/xcheck_tb.sv`` runs the RTL in Icarus with every register starting
unknown. It holds the chip reset for 20 edges and then runs 420 edges, with a
cell on every port whenever the line is ready, requests looped back as grants
16 edges later and a register read every 16 edges. From edge 10 (R0 + 9) no
bit of ``line_ready``, ``fab_valid``, ``fab_sop``, ``req_word``,
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq`` or ``scan_out`` may be unknown.
It passes, with 1,912 fabric beats.

Scan shift
----------

``make scan-shift-voq_port`` and ``make scan-shift-hihi_voq`` shift a pattern
through every scan chain of a level's netlist, as written from the level's
database at the stage that ``SCAN_STAGE`` names. CI runs the partition at
``place``, and ``make signoff`` runs both levels at ``final``. The sign-off
command does not trace chains, so these two targets are the only check that the
chains shift.

``scripts/scan_shift.tcl`` first traces every chain in the database. From each
``scan_in`` port it follows the net through buffers and inverters to the
``SI`` pin of a scan flop, and from the flop's output to the next, until it
reaches a ``scan_out`` port. It counts the flops and the inversions on the way,
since the ASAP7 scan flop has only ``QN``. At the top each partition is a hard
macro. A net that reaches the ``scan_in[j]`` pin of a partition instance
continues at the ``scan_out[j]`` pin of that instance, with the length and
polarity of the partition's chain j. These come from the same script run on
the partition's database of the same stage, which the top's target runs first
into a folder of its own. The trace fails when:

- a chain forks, stops at a pin that is not a scan input, or loops,
- a chain ends on another chain's ``scan_out`` port,
- a chain holds flops of its level together with a partition chain, or more
  than one partition chain,
- chain 0 or 1 of the top runs through a partition, or chain 2 + 12p + k does
  not run through chain k of ``u_port``\ p,
- a scan flop of the level is on no chain,
- the database is missing, or the partition's trace comes from another stage.

The script then writes the level's netlist, without taps, fill and the other
cells that have no signal pin, and a wrapper that holds the level in shift
mode, with ``scan_en`` and ``test_mode`` at 1 and every other input at 0,
``rst_n`` included. At the top the partition's netlist from its own database is
linked as module ``voq_port`` into all eight instances. Icarus runs it with
cell models that Yosys reads from the kit's typical Liberty, and with the
project's own models of the SRAMs and the clock gate. A netlist that does not
compile, or a module that does not link, stops the target before the
simulation.

``tests/scan_shift_tb.sv`` shifts all chains at once at 100 MHz, in five phases
of L + 16 shifts each, where L is the longest chain: a walking one, a walking
zero, two phases of pseudo-random bits, and zeros. From the edge at which a
chain is full, every bit at its ``scan_out`` is compared with the bit shifted
in L edges before, inverted on an inverting chain. A chain fails on one wrong
or unknown bit, or when it holds more than 450 flops, and the run passes when
its last line is ``SCAN PASS``.

Both levels were run on the databases of the outline at RTL freeze (partition
138.024 x 139.84 um, die 588.216 x 359.68 um), with the scripts of commit
18eb2a3. The wall times are those of one run each, on a machine shared with
other jobs:

============ ========= ======== =============================== ======== ==========
level        stage     chains   flops a chain                   result   wall time
============ ========= ======== =============================== ======== ==========
voq_port     place     12       354 to 355                      pass     50 s
voq_port     final     12       354 to 355                      pass     59 s
hihi_voq     place     98       305 (chains 0, 1), 354 to 355   pass     11 min
hihi_voq     final     98       305 (chains 0, 1), 354 to 355   pass     10 min
============ ========= ======== =============================== ======== ==========

Chain 0 of the partition, and so chain 2 + 12p of the top, is inverted, as are
the top's chains 0 and 1. The 610 flops of the top and the 4,249 flops of each
partition are all on a chain. At the top both traces together take under half
a minute at place and about a minute at final, the compilation from half a
minute to 4 minutes and the simulation of 1,855 shifts 7 to 8 minutes.

Each bad input below was run through ``make scan-shift-hihi_voq`` on the
placed databases, a netlist copy through ``SCAN_NETLIST`` or
``SCAN_PORT_NETLIST``, and a database copy through ``BUILD`` naming a folder
that holds it beside the partition's database. Each run fails the target with
the lines shown. The flop cut in the top is ``u_top_regs.irq_status[1]_reg``,
the 32nd of chain 0, and the one cut in the partition is on its chain 10.

============================================== =============================================================
bad input                                      failure
============================================== =============================================================
top netlist, one ``SI`` tied low               ``chain 0 FAIL: 305 flops (at most 450), 782 of 1551 bits
                                               wrong, first after shift 305 (expected 1, seen 0)``,
                                               ``SCAN FAIL 1 of 98 chains``
partition netlist, one ``SI`` tied low         ``chain 12 FAIL: 354 flops (at most 450), 773 of 1502 bits
                                               wrong``, the same for chains 24, 36, 48, 60, 72, 84 and 96,
                                               ``SCAN FAIL 8 of 98 chains``
partition netlist, module renamed              ``error: Unknown module type: voq_port`` for each instance,
                                               ``voq_port referenced 8 times``
``SCAN_STAGE=final``, no top database          ``build/hihi_voq/final.odb is missing, the level has no
                                               final stage``
top database, one ``SI`` open                  ``chain 0 FAIL: broken after 31 flops at
                                               u_top_regs.irq_enable[0]_reg, 0 scan inputs or outputs
                                               follow``
top database, two ``scan_out`` swapped         ``chain 40 FAIL: ends on scan_out[41] after 354 flops``, and
                                               chain 41 the other way
top database, chain 1 led into ``u_port0``     ``chain 1 FAIL: leaves its level, 305 flops of the level and
                                               u_port0 chain 0``
top database, ``u_port0`` chains 0, 1 swapped  ``chain 2 FAIL: runs through u_port0 chain 1, not u_port0
                                               chain 0``, and chain 3 the other way
============================================== =============================================================

The netlist and database copies were made by hand for these runs and are not
kept. The simulation checks shift only. It runs without delays, so hold in
shift mode is left to the sign-off timing, and capture is not simulated.

Coverage and mutants
--------------------

These results come from ``signoff run`` on 4 cores with the options shown, each
run with its own output folder, on the bench and RTL of commit ebef3ee. There
the register bus has its stations, port reads take five wait states and
``PORT_ENABLE`` reaches ``line_ready`` at A + 4. The rows marked partition come
from ``signoff/voq_port.toml``, the others from ``signoff/hihi_voq.toml``.

============================== ============================================== =============================================
check                          result                                         options
============================== ============================================== =============================================
bench                          pass, 12 runs, 9.7 s of simulation             ``--only bench,coverage,mutants``
line coverage                  100% (479 of 479)                              ``--only bench,coverage,mutants``
branch coverage                100% (190 of 190)                              ``--only bench,coverage,mutants``
mutants, all modules           30 of 30 caught, 1 proved equivalent           ``--only bench,coverage,mutants``
mutants, control logic         20 of 20 caught, 2 proved equivalent           ``--only bench,coverage,mutants``
mutants, all modules           29 of 30 caught, 1 proved equivalent           ``--only mutants --seed 2``
mutants, control logic         20 of 20 caught, 3 proved equivalent           ``--only mutants --seed 2``
partition bench                pass, 12 runs, 8.4 s of simulation             ``--only bench,coverage,mutants``, partition
partition line coverage        100% (358 of 358)                              ``--only bench,coverage,mutants``, partition
partition branch coverage      100% (151 of 151)                              ``--only bench,coverage,mutants``, partition
mutants, partition, all        30 of 30 caught, 1 set aside                   ``--only bench,coverage,mutants``, partition
mutants, partition, control    20 of 20 caught, 2 proved equivalent           ``--only bench,coverage,mutants``, partition
============================== ============================================== =============================================

The survivor of the second draw is mutant 6, which is not observable at the
pins (see below). The mutant set aside in the partition's draw changes only the
test pin of a clock gate, which scan mode alone raises. Four mutants fall in
lines that the register bus change rewrote, and all four are caught: a read
data bit of port 2 stuck at 1 in the hub's OR (default draw), bit 7 of the
hub's ``enable_station`` stuck at 1 (second draw), and a counter bit and a
queue length bit inverted in the partition's read multiplexer (partition draw).

Before the 254-cell case, branch coverage was 189 of 190. The branch left out
was the free list's pop of its last buffer at the edge of a push onto the same
list, which needs 254 cells held, because only then do both lists hold one
buffer and the pop and push lists agree.

The previous bench left three survivors of the default draw. The bench of
commit aaf0aba caught all 50 mutants of that draw and 46 of the second draw,
whose survivors 5, 6, 8 and 20 are answered below. The bench of commit cb3ac56
caught all of them but mutant 6.

Surviving mutants
~~~~~~~~~~~~~~~~~

Each mutant that survived a draw of the earlier bench was answered with a test
that applies to every port and queue, or shown not to be observable at the
pins.

===== ===================================================== ================================================
draw  mutant                                                answer
===== ===================================================== ================================================
1, 3  clock of queue 23's request state on port 1           the request timing checks above: no request
      inverted, so its requests leave one edge early        before five edges after the join, and the exact
                                                            timing of an idle port
1, 24 reset value of ``pending`` of queue 16 on port 5      soft reset of every port with ``RESYNC_CYCLES``
      is 8 instead of 0                                     at 0 in ``test=soft_reset``, see below
1, 26 bit 6 of ``length`` of queue 17 on port 4 stuck at 0  ``test=long_queues``
2, 5  ``resync_seen`` of the grant deframer not reset       resync entries and bad CRCs at every edge of
                                                            both chip resets, ``IRQ_STATUS`` read after
2, 6  ``csr_rdata`` of port 3 not reset by the core reset   not observable, see below
2, 8  bit 7 of ``RESYNC_CYCLES`` cannot be written          every writable top register written and read
                                                            with 0x5A and 0xA5
2, 20 the soft reset bit of port 0 left out of the          every port's window read at the first address
      window's in-reset decode                              phase after the write that sets its bit
P, 17 bit 11 of the sum of ``HEADERS_DROPPED`` stuck at 0   ``HEADERS_DROPPED`` of every port run past
                                                            32,768 in ``test=registers``, see below
P, 18 bit 26 of ``priority_mask`` stuck at 1 out of         the search order check above
      reset, so queue 26 stays in every search
===== ===================================================== ================================================

Draw P is the partition's own, which its sign-off configuration draws over the
partition's RTL and tests with this bench, the partition in place as ``u_port0``
to ``u_port7``.

A counter whose sum has bit k stuck at 0 never carries past that bit, so it
holds the number of events modulo 2\ :sup:`k`. It reads wrong whenever the true
count modulo 65,536 is 2\ :sup:`k` or more, so a single read between 32,768 and
65,535 shows such a bit in any position. Mutant 17 sits in ``HEADERS_DROPPED``,
which no earlier run read at 2,048 or more. After the wrap of ``BEATS_DROPPED``
and ``GRANTS_IGNORED``, every port now gets a bad header at every other edge
for 66,000 edges, and ``HEADERS_DROPPED`` is read at about 2,150, 20,000 and
33,000 headers. ``BEATS_DROPPED`` and ``GRANTS_IGNORED`` are read at 2,100,
40,000 and about 65,400 events and after their wrap. With the mutant,
``test=registers`` fails at edge 78,885, where a port reads 0x67 for 0x867.

Mutant 18 does not change the reset value, which is all ones, but holds bit 26
of the mask on the path taken out of reset. A search after a request for queue
27, 28 or 29 then finds queue 26 ahead of queues 0 to 25, so queues 26 and 27
can take turns while the lower queues wait. The bound of ``NUM_QUEUES`` + 3
requests did not see this in any run. The request protocol specification fixes
the search to start after the queue last requested, so the order is observable
in the specification's terms, and the search order check tests it at every
request of every run. With the mutant, ``test=resync`` fails on port 1 at edge
1,004, where queue 26 follows queue 28. The specification gives no queue to
start from after a reset, and the check starts again after every reset and
clear.

The clear reloads ``pending`` from ``length`` at edge r + 6, before any request
can leave, so mutant 24 looks hidden. It is not. The eligibility of every queue
is registered at that same edge from the stale ``pending``, and with
``RESYNC_CYCLES`` at 0 no window stops the pick of edge r + 7, so the port
requests an empty queue. The request protocol specification allows a window of
0, and a soft reset keeps the top's registers, so the bench can set it before
the reset. With a window of one edge or more, the first pick uses eligibility
registered from the reloaded ``pending``, and the mutant cannot be seen.

Mutant 6 cannot be seen at the pins. Without the reset term ``csr_rdata`` still
takes 0 at every edge at which no read is pending, and the register that marks
a pending read is reset. The two differ only if a read is sampled by the partition
at edge c and edge c + 1 is one of its core reset edges e + 6 to r + 5. A port
read has its address phase at c - 2 and needs an OKAY window then. After a soft
reset set at S the window answers ERROR from S + 2 and e is S + 3, so c is at
most e. After a chip reset the window answers ERROR from the slave's reset at
R0 + 2 to R + 6, so c is at most R0 + 3, which is e, or at least R + 9, which is
r + 6. The top never sends a read that the core reset could meet.

Release 1.2: saturating counters
--------------------------------

Release 1.2 is tested by the bench of ``eco/tb.patch``, applied with the RTL
patch to a copy of the tree (``make eco-src``), and run by the eco levels'
sign-off configurations with the same twelve runs. The patch was written from
the interface specification's register map without the RTL patch in view.

The port model now holds ``BEATS_DROPPED``, ``HEADERS_DROPPED``,
``GRANTS_IGNORED`` and ``RESYNCS`` at 0xFFFF and lets ``CELLS_IN`` and
``CELLS_OUT`` wrap, and the top model holds ``GNT_CRC_ERRORS``. Continuous
resync entries across a reset showed two faults of the frozen model, which
the patch mends: it dropped clear entries already sent before a soft reset,
and it expected clears that the chip reset loses.

The sign-off design check allows at most twelve runs, so the new test
``counter_limits`` runs at the end of ``test=registers`` and replaces that
run's former count past 32,768. It has three segments: from the start, after
a soft reset and after a chip reset. In each segment every port drives one
kind of event, and the kind moves to another port in the next segment, so
every port meets every counter.

========= ===================================== ========================================== ===============
kind      counters                              events                                     rate
========= ===================================== ========================================== ===============
0         ``BEATS_DROPPED``, ``GRANTS_IGNORED`` a beat without ``line_sop``, an ignored    one per edge
                                                grant entry (queue 32)
1         ``HEADERS_DROPPED``, ``RESYNCS``      a bad header with its second beat, a       one per two
                                                resync entry in every grant word           edges, one per
                                                                                           edge
2         ``CELLS_IN``, ``CELLS_OUT``           exactly 0xFFFF cells to the port's own     one per two
                                                queue, then one more                       edges
all       ``GNT_CRC_ERRORS``, every             a bad CRC on every grant word for 65,735   one per edge
          ``RESYNCS``                           edges
========= ===================================== ========================================== ===============

The counters are read on the way up and past 32,768, at 0xFFFF once held by
further events (kind 0 for about 65,000 edges), and at the wrap of the traffic
counters, 0xFFFF and then 0 after one more cell. A clear at 0xFFFF must read 0
without an event at the clearing edge and 1 with one, on several ports for
kinds 0 and 1, and for ``GNT_CRC_ERRORS`` without an event in the first
segment and with one in the last. Ports 0 to 2 are soft reset while their
events go on: the window answers ERROR at B + 5 and OKAY with 0 at B + 7, the
first access that the specification allows, and the other ports and
``GNT_CRC_ERRORS`` still read 0xFFFF. The chip reset is taken under all
events: ``GNT_CRC_ERRORS`` reads 0 at R + 1, and port 0 answers ERROR at R + 4
and OKAY with 0 at R + 7. The segments take about 595,000 edges, and
``test=registers`` now takes 26 s where it took 4.4 s.

The new checks were seen to fail on the frozen RTL (``registers`` and
``counter_limits`` read 0xFE90 and 0xFE70 where 0xFFFF is due, and the other
ten runs pass) and on four faulty copies of it, each caught: every counter
saturating, the traffic counters too; a clear at 0xFFFF that loses the event
at its edge (reads 0 for 1); the port counters saturating and
``GNT_CRC_ERRORS`` still wrapping; and a limit of 0xFFFE.

Not covered by ``counter_limits``:

- port 0 cleared at 0xFFFF with an event at the clearing edge (only without
  one), so a fault there in ``u_port0`` alone would pass;
- a clear without an event of ``HEADERS_DROPPED`` and ``RESYNCS`` after the
  soft reset, and any clear of ``CELLS_IN`` and ``CELLS_OUT`` at 0xFFFF;
- the saturated port counters right after the chip reset, which are read
  later and against the model only (the read at R + 7 is port 0's
  ``CELLS_IN``);
- ``RESYNCS`` driven to its limit by resync entries on kind 1 ports only, and
  by bad CRCs on every port;
- every counter on every port after every reset, which would take the bench
  well past its time.

The specification does not say what ``req_word`` carries while the top is in
chip reset. The model follows the RTL there.

Misses
------

No check of the bench fails on the design at the commit of this document.

What is not tested
------------------

- Scan in the testbench. ``scan_en`` is held at 0 and the chains exist only
  after synthesis. ``test_mode`` is set only for the chip reset described
  above, and no AHB-Lite transfer is made while the top is in reset in test
  mode. The chains are shifted on the netlists instead (see Scan shift), in
  shift alone, with no capture and no timing.
- A change of ``RESYNC_CYCLES`` close to a clear or inside its window, which
  the interface specification does not time. The model fails any run that
  makes one.
- Sizes other than ``NUM_QUEUES`` = 30 and ``REQ_DEPTH`` = 16. The bench may
  not override parameters.
- The wrap of ``CELLS_IN``, ``CELLS_OUT``, ``HEADERS_DROPPED``, ``RESYNCS`` and
  ``GNT_CRC_ERRORS``, and the upper bits of all of them but
  ``HEADERS_DROPPED``, which are read only at the counts that the other runs
  reach. A count past 32,768 needs up to 65,536 edges, and the three counters
  that get one already take most of the bench's time.
- The search order of the first request after a reset or a clear, and a window
  of ``RESYNC_CYCLES`` shorter than the round trip while words are lost.
- The netlists, in this document's runs. The sign-off check ``gatesim`` ran the
  bench on the partition's synthesized and final netlists in the partition's
  sign-off run at RTL freeze and passed (24 of 24 items).
- Grants at the least round trip of 16 cycles, one cycle sooner than the
  model gives them, and everything that only a slower arbiter or a second bus
  master would show. A probe outside ``make`` passed all twelve runs with the
  model's round trip at 16 (run record "Lane fill against the arbiter's round
  trip").
