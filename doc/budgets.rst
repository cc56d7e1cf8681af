Hihi-VOQ timing budgets
=======================

Hihi-VOQ has one clock, ``clk``, which reaches the registers of the top level
``hihi_voq`` and of the eight ``voq_port`` partitions. Each level is constrained
in two modes, functional (``func``) and scan shift (``shift``), and one set of
partition constraints serves all eight instances. Times are in picoseconds and
capacitances in femtofarads, the units of the ASAP7 Liberty files.

Clock and modes
---------------

=========== ======== =========== ============================ =====================
mode        period   ``scan_en`` ``test_mode`` (top only)     use
=========== ======== =========== ============================ =====================
``func``    1111     0           0                            operation at 900 MHz
``shift``   10000    1           1                            scan shift at 100 MHz
=========== ======== =========== ============================ =====================

Both modes take 33 ps of setup and 8 ps of hold uncertainty. The clock is ideal
until the clock tree is built. The flow then sets ``clock_tree_built`` to 1 and
reads the constraints again, which propagates the clock and moves every port
delay onto the built tree.

Cell and net delays are derated by 5%, early and late. The macros
``fakeram_256x128`` and ``fakeregfile_128x64`` have only a typical view, so
their Liberty cells are derated by 10% instead, and every figure that rests on
them is an estimate.

Every input, the clock included, is driven by ``BUFx4_ASAP7_75t_R``, and every
port carries 5 fF. The driver and the clock gate ``ICGx2_ASAP7_75t_R`` are RVT
cells, so the RVT Liberty files must be loaded wherever the constraints are
read. Timing views of the partition should be written without the driving cell
on ``clk``, because the view writer counts it into every arc.

The partition's inputs that the top drives over a long wire also carry the
transition that the wire delivers at the pin (section "Input transitions of
the partition"). The flow's stages and the partition's timing views apply it
to the late analysis in place of the driving cell; the sign-off reads the
driving cell on both edges, as its port check requires, and the early
analysis keeps it everywhere.

Reference edge of the port delays
---------------------------------

Every port delay counts from the mean clock arrival at the registers of its own
level, as the sign-off command defines it. Before the tree is built this is the
ideal clock edge. Once it is built, the register nearest the mean at every
corner becomes the reference pin of each delay. The macros are left out of the
mean, so the early clock tap of the partition's memories does not move it. At
the top the mean is taken over the top's own registers, because the partitions'
registers lie inside a hardened block.

Clock latency between the levels
--------------------------------

At the top, a partition register is clocked at the top's latency to the
partition's clock pin plus the partition's own insertion delay. The top's
registers are balanced to that arrival. Every partition budget below assumes
that the mean register arrival of the top and that of any partition differ by
at most 20 ps, in either direction and at every corner, and takes no other
credit from the clock. The absolute latency therefore enters no budget. It must
still be planned, because the balance has to hold at the slow, typical and fast
corners together, while the top's tree is dominated by wire and the
partition's tree by cells, and the two scale differently between corners.

The planned windows come from the floorplan. The partition's tree drives about
5,000 sinks over 130 by 134 um in four buffer levels behind one clock gate
level. The top's tree runs up to 300 um along the strip and 200 um down a
branch, with a buffer about every 100 um. Cell delays scale from the slow
corner by 0.72 at the typical and 0.56 at the fast corner (a ``BUFx12f`` chain
in the LVT Liberty files), while wire delay is the same at every corner.

======== ===================== ======================== ==========================
corner   partition insertion   top latency to the       top register latency
         (planned)             partition clock pin      (required, within 20 ps
                               (planned)                of the sum)
======== ===================== ======================== ==========================
SS       150 to 250            200 to 300               350 to 550
TT       110 to 180            150 to 230               260 to 410
FF       85 to 140             120 to 190               205 to 330
======== ===================== ======================== ==========================

The partition's clock tree run gives its insertion at each corner, and the
top's tree is then built to that figure.

Flat timing in the whole run at 23ecb57 (run record "Whole make signoff from
a clean checkout at 23ecb57, flat timing closed") measured the mean register
arrival of each level, in ps:

======== ======== ========================= ===================================
corner   top      partitions                partitions against the top
======== ======== ========================= ===================================
SS       712.3    703.5 to 724.4            -8.8 to +12.1 (``u_port7`` and
                                            ``u_port0`` early, the rest late)
FF       444.3    442.1 to 452.4            -2.2 to +8.1
======== ======== ========================= ===================================

The release run at d801707 read -12.0 to +14.4 ps at SS and -5.3 to +21.2 ps
at FF (``u_port7`` over the 20 ps by 1.2). The eco's branch balance then
weighed only the worse corner's spread of the partitions' pin arrival, so it
left ``u_port0``'s branch early at SS, where the other corner's spread was
larger; it now adds a quarter of the better corner's spread to its cost, and
delays such a branch too.

The partition's own insertion from its clock pin is 332 ps at SS in its own
sign-off (mean of its registers behind a ``BUFx4`` on ``clk``; 330 ps in the
release run), and the top's eco reads 281 ps at SS and 171 ps at FF from the
pin with the top's wire on it. The top's tree is estimated with its wires on
M7, where its long clock wires run, and each strip zone's delay line mixes LVT
and SLVT buffers, because an all-LVT line loses delay faster from the slow to
the fast corner than the partitions' clock does, and no count of LVT buffers
met 20 ps at both corners. The eco stage balances the branches and zones again
on the extracted wires. A partition whose insertion leaves
the planned window is no fault in itself, as long as the top still meets the
20 ps balance at every corner with the latency that results.

Derate across the levels
------------------------

Each level's sign-off derates its own cells and wires by 5%. The top times a
partition through its timing view, and ``write_timing_model`` writes that view
without the derate: the slow view written with and without it is the same
file. The view's clock-to-output arcs are cell delays, so the top's derate
covers a partition's outputs, but the setup and hold checks at its input pins
are not delays and keep the partition's clock tree and input logic at their
typical figure. Flat timing derates them, and found up to 36 ps of setup and
11 ps of hold missing on paths into the partitions that both levels had met.

The missing share at an input pin is 5% of the partition's clock insertion
plus 5% of the logic from the pin to the capturing register. From the routed
partition (run record "Partition eco stage and the views' derate"):

============ ============== ============ ================ ===========
input        corner, check  logic (ps)   clock (ps)       share
============ ============== ============ ================ ===========
``rst_n``    SS, setup      577          310              44 ps
line data    SS, setup      452          336              39 ps
line data    FF, hold       44           179              11 ps
============ ============== ============ ================ ===========

The top's constraints therefore set 78 ps of setup uncertainty (33 + 45) and
20 ps of hold uncertainty (8 + 12) on the checks at the partitions' clock pins.
Hold binds at the fast corner, where the share is 11 ps. In flat timing the
partitions' clock pins are hierarchical, and the addition is left out there,
because flat timing derates the partitions' own cells.

With the addition, flat timing of the release run at d801707 met hold in
both modes at both corners (+0.0089 ns at FF) and missed setup at SS on two
endpoints:
the reset of ``u_port0`` (-0.0048 ns) and the line input ``line_data[278]``
of ``u_port1`` (-0.0026 ns). The top's split stage, on its own extraction,
reports those two paths at +0.015 and +0.031 ns through the partition's view, 20 and 34 ps better than flat timing, although the
share above was added. A probe of the two paths found the gap in their first
cell, a hold buffer ``BUFx2_ASAP7_75t_R`` at the partition pin: flat timing
gives it 121 ps of input slew on the reset (the far end of a 21 fF strip
wire) and 207 ps on the odd line input (a 43 fF crossing wire), and a delay
of 56.8 and 72.8 ps, where the partition alone, driven by the ``BUFx4`` and
5 fF of its constraints, gives 33 and 28 ps of slew and 36.0 ps of delay. The
extra 20.8 and 36.8 ps are the gap (run record "Whole make signoff from a
clean checkout at d801707, the release run"). The partition's input
transitions now come from the top's real wires (section "Input transitions of
the partition"), and the whole run at 23ecb57 met setup in flat timing at SS
(+0.0184 ns, the top's own AHB-Lite input; +0.0400 ns on the odd ports' line
inputs and +0.0921 ns on the even ports' reset) and hold at FF (+0.0120 ns).

Top-level budgets
-----------------

The top's budgets are the specification's. Minimum delays are 0 on every port.

==================================================== ===== ===== ===== ===================================
ports                                                dir   mode  max   source
==================================================== ===== ===== ===== ===================================
``line_valid``, ``line_sop``, ``line_data``          in    func  400   specification, line cells in
``line_ready``                                       out   func  450   specification, ready out
``fab_valid``, ``fab_sop``, ``fab_data``             out   func  450   specification, fabric cells out
``req_word``                                         out   func  500   specification, request word
``gnt_word``                                         in    func  500   specification, grant word
``ahb_*`` inputs                                     in    func  610   specification, AHB-Lite
``ahb_*`` outputs                                    out   func  610   specification, AHB-Lite
``scan_en``, ``test_mode``, ``scan_in``              in    func  300   no functional path (exceptions)
``scan_out``                                         out   func  300   no functional path (exceptions)
``rst_n``                                            in    func  0     asynchronous (exceptions)
every port but ``clk``                               both  shift 3000  specification, tester
==================================================== ===== ===== ===== ===================================

What the top must meet
----------------------

The partition budgets hold only if the top keeps to the following, in every
mode and at every corner. Times at a partition pin count from the top's mean
register arrival and include the launching register's clock-to-output delay.

=============================================================== ====================
path or quantity                                                bound
=============================================================== ====================
mean arrival of the top's registers against a partition's       within 20 ps
top ``line_*`` input pin to partition pin                       80 ps
partition ``line_ready`` and ``fab_*`` pins to top pin          80 ps
strip register to partition ``gnt_*``, ``csr_*`` and ``rst_n``  arrival by 330 ps
strip register to partition ``gnt_*``, ``csr_*`` and ``rst_n``  arrival after 20 ps
top ``line_*`` input pin to partition pin, fast corner          at least 20 ps
partition ``req_*`` and ``csr_rdata`` pins to strip register    330 ps with setup
top scan pin to partition scan pin and back, both modes         230 ps
``ahb_*`` input pin to register                                 468 ps with setup
register to ``ahb_*`` output pin                                468 ps
hold time of a strip register capturing a partition output      25 ps
raw ``rst_n`` pin to the first synchronizer stage               1111 ps
=============================================================== ====================

The AHB-Lite bound is the period less the uncertainty and the 610 ps budget
(1111 - 33 - 610). It is met when the slave's input and output registers sit
in the strip west of the keep-out, next to the AHB-Lite pins, and lie within
the 20 ps balance like every other top register.

Partition budgets
-----------------

The partition's budgets follow from the top's, from the longest top wire of
each interface and from the 20 ps balance. A top wire on M7 of 200 um has
about 2.5 kOhm and 30 fF, under 40 ps, and a top port buffer adds about 30 ps
at the slow corner, so a line or fabric bus (at most about 200 um between the
top pin and the partition pin) is given 80 ps. The longest strip wires run
about 600 um, from the port reset registers west of the keep-out to port 7 and
from port 6 or 7 back to the read data register of the AHB-Lite slave, and take
about 170 ps with a repeater every 150 um. The east group's request, grant and
register bus wires are shorter (about 450 um at most). A strip register
(``DFFHQNx1``, LVT) has a clock-to-output delay of 52 ps and a setup time of
22 ps at the slow corner.

========================================= ===== ===== ===== ============================================
ports                                     dir   max   min   derivation of the maximum
========================================= ===== ===== ===== ============================================
``line_*`` inputs                         in    500   0     top 400, top wire 80, balance 20
``line_ready``                            out   550   -20   top 450, top wire 80, balance 20
``fab_valid``, ``fab_sop``, ``fab_data``  out   550   -20   top 450, top wire 80, balance 20
``gnt_valid``, ``gnt_queue``              in    350   20    balance 20, clock to output 52, wire 170,
                                                            spare 108
``csr_*`` inputs                          in    350   20    as the grant inputs
``rst_n``                                 in    350   20    as the grant inputs, from the port's reset
                                                            register
``req_valid``, ``req_queue``              out   350   -45   wire 170, setup 22, balance 20, spare 138
``csr_rdata``                             out   350   -45   wire 170, OR tree 60 into the hub's read
                                                            station, setup 22, balance 20, spare 78
``scan_en``, ``scan_in``                  in    550   -20   top 300, top wire 230, balance 20
``scan_out``                              out   550   -20   top 300, top wire 230, balance 20
other inputs but ``clk``, ``shift`` mode  in    3250  -20   top 3000, top wire 230, balance 20
every output, ``shift`` mode              out   3250  -45   top 3000, top wire 230, balance 20
========================================= ===== ===== ===== ============================================

The table gives the budgets that the top is held to. The partition's own
constraints time two groups later than their budget, by the most that flat
timing of the release layout read below the partition alone (section "Input
transitions of the partition"): the line inputs at 575 ps, 75 ps past the
budget, and ``rst_n`` at 395 ps, 45 ps past it. The budget stays the
specification's; the later delay only makes the partition's repair work on
those paths as they are timed in the full chip.

The minimum input delays are what the top guarantees at the fast corner. The
partition's hold repair pads every input up to its minimum with a margin of
30 ps, and one set of constraints serves all eight copies, so a minimum below
what the top delivers costs every copy hold buffers that also lie in its setup
paths. At the first freeze every input had a minimum of -20 ps, and the flat
run of the second top layout found four to six hold buffers (120 to 200 ps at the
slow corner) in front of the partition's line, register bus and reset inputs,
which were the paths that missed setup there.

A strip input (grants, register bus, reset) leaves a strip register, so it
arrives no earlier than the 20 ps balance less the fastest strip register's
clock-to-output delay at the fast corner (26 ps, ``SDFHx4``) and the strip
wire. Its minimum is 20 ps. In that flat run the strip inputs reached the
partition pins 40 ps (register bus of port 7, north row) to 200 ps (reset of
port 6) after the partition's mean arrival.

A line input comes from a die pin whose minimum is 0, through the top's port
buffer. The odd ports' line bus crosses the other row and the row channel and
arrives late, but the even ports' pins are only the 6 um margin from the die
edge, and their line inputs reached the partition pins 7 ps before its mean
arrival at the fast corner. The line minimum is 0, and the top's hold repair
pads the even ports' line inputs by the few picoseconds that they lack, at the
top, where only the short paths pay for it. A larger minimum would leave the
even ports' pads short of the 6 um margin they must fit in.

An output to a top pin must hold until 20 ps after the mean arrival. An output
to a strip register must hold for 45 ps, which is the 20 ps balance plus the
strip register's hold time of 22 ps at the slow corner, with a few picoseconds
spare. In ``shift`` mode every output takes the 45 ps, and the line and strip
inputs keep their functional minimum, because their top paths are the same in
both modes.

Input transitions of the partition
----------------------------------

The partition's constraints drive every input with a ``BUFx4_ASAP7_75t_R`` and
5 fF, which gives about 30 ps of slew at the pin. At the top most partition
inputs end a long wire: the odd ports' line bus crosses the south row on M7
from the top's input buffer, and the strip's reset, grant and register bus
wires run up to 600 um. Flat timing of the release layout read, at SS, the
worst transition at the first cell behind each pin over all eight instances:

=================================== ============== ============== ===============
inputs                              even ports     odd ports      constraint
=================================== ============== ============== ===============
``line_valid``, ``line_sop``,       17 ps          214 ps         215 ps
``line_data``
``gnt_valid``, ``gnt_queue``        186 ps         198 ps         200 ps
``csr_*`` inputs                    181 ps         220 ps         220 ps
``rst_n``                           121 ps         293 ps         295 ps
=================================== ============== ============== ===============

The first cell (a hold buffer or the port buffer) is slower by up to 37 ps at
such a slew, and a timing view written for 30 ps does not carry that delay
to the top. The constraints therefore name these inputs with their worst
transition, and where the flow's stages and the timing views read them, the
late analysis takes the transition in place of the driving cell. The early
analysis keeps the driving cell, since the even ports' line inputs do arrive
with a sharp edge and hold binds there. The sign-off reads the driving cell
on both edges, as its port check requires, so the partition's sign-off is
the lighter of the two analyses on these inputs.

With the transitions in place, the partition alone still read more slack
through some pins than flat timing did: up to 71 ps on a line input and
30.5 ps on the reset, from the top's own delay past the budget (its input
buffer and the 43 fF crossing wire to the odd ports) and from the 5% derate
on the top's share of the clock. The line inputs and the reset are timed
that much later (75 and 45 ps, above). On the release partition the flow's
timing read -39.6 ps on the line inputs and -19.3 ps on the reset with both
changes, against +64.8 and +59.3 ps without them. The flow repaired those
paths to +0.013 ns in its own timing, and flat timing of the resulting
layouts read at least +0.0296 ns through every partition pin at SS (run
record "Whole make signoff from a clean checkout at 23ecb57, flat timing
closed").

Exceptions
----------

There are no false or multicycle paths inside the clock. The exceptions are
these, each with its reason beside it in the constraints.

=============================================== ====== ===== ====================================================
constraint                                      mode   level reason
=============================================== ====== ===== ====================================================
case analysis 0 on ``scan_en``                  func   both  scan shift held off
case analysis 0 on ``test_mode``                func   top   test mode held off
case analysis 1 on ``scan_en``                  shift  both  scan shift
case analysis 1 on ``test_mode``                shift  top   test mode, in which the reset bypasses its
                                                             synchronizer
``set_input_delay 0`` on ``rst_n``              func   top   the chip reset is asynchronous, so the delay only
                                                             starts the bound below
``set_max_delay 1111`` from ``rst_n``           func   top   bounds the raw reset's route to the first stage of
                                                             its two-flip-flop synchronizer to one period,
                                                             with ``-ignore_clock_latency``
``set_false_path -hold`` from ``rst_n``         func   top   the first synchronizer stage may go metastable, so
                                                             the raw reset has no hold check
delays on the scan ports                        func   both  the scan paths have no function with ``scan_en``
                                                             at 0, but keep a delay so that no endpoint is
                                                             unconstrained
=============================================== ====== ===== ====================================================

In ``shift`` mode the reset bypasses its synchronizer (``test_mode`` at 1),
so ``rst_n`` is an ordinary input with the tester's 3000 ps. The partition's
``rst_n`` comes from a top register in both modes and is synchronous.

Checks
------

``make synth-timing-LEVEL`` reads the constraints of both modes with OpenSTA on
the synthesized netlist of the level at the slow corner, without wire loads,
and runs ``check_setup -verbose``. At the top, each partition is timed through
a model written from the partition's synthesized netlist, whose clock tree arcs
are dropped because that netlist has no tree yet. Two limits of this check are
known. OpenSTA passes no clock edge through a clock gate whose test enable is
held at 1, so in ``shift`` mode the registers behind clock gates are untimed
there (the sign-off command times them). The scan outputs are tied low until
the chains are stitched, so before scan insertion they are reported as
unconstrained.
