Hihi-VOQ integration notes
==========================

Hihi-VOQ is delivered as one hard block, ``hihi_voq``, which holds eight
placed copies of the hardened partition ``voq_port`` (``u_port0`` to
``u_port7``) under a north strip with the top's own logic. The chip places two
such blocks, one for each fabric interface subsystem. These notes give what
the chip needs around the block: outlines, pins, clock, budgets, resets, test,
power and the hand-off views. The pins' function and cycle timing are given
in the Hihi-VOQ interface specification, and the budgets are derived in the
Hihi-VOQ timing budgets document.

Both levels are signed off, and flat timing over the top and its eight
partitions is met, by a whole ``make signoff`` from a clean checkout at
23ecb57 (run record "Whole make signoff from a clean checkout at 23ecb57,
flat timing closed"). The views of release 1.1 are built by ``make views``
from the databases of that run, and the README's section "Release 1.1"
names them.

Release 1.2 changes one behaviour: the five error counters hold at 0xFFFF
instead of wrapping (interface specification, section "Register map"). It is
an eco on the signed-off databases of release 1.1, which adds cells beside the
counters' registers and reroutes only the nets that they join (run record
"Release 1.2 eco: saturating error counters"). For an integrator nothing
changes at the pins: the outline, every pin's place and layer, the clock tree,
the budgets, the supplies and the LEF abstracts are those of release 1.1, and
the partition's LEF view is byte for byte the same. The GDS, netlists, SPEF
and Liberty views are new, and ``make release`` writes them into
``build/views_eco``. The partition's Liberty arcs differ from those of
release 1.1 by well under a picosecond, and its area by the new cells.

The views are rebuilt from the release's commit, not stored. Every rebuild of
the partition that was compared with an earlier one equalled it byte for byte.
The top has rebuilt in one of two layouts: release 1.1's, and one with two
cells mirrored (``hold7060`` and ``input1603``) and 129,734 wires extracted
against 129,737, whose netlist and sign-off figures equal release 1.1's (run
records "Whole make signoff at 7cdfc53, the first with the release 1.2 eco"
and "Whole make signoff at 8b5bc5d, stopped unfinished; the top repeats on one
machine"). Views from a rebuild should therefore be taken together with that
rebuild's own sign-off run.

Outlines
--------

Positions are in um, from the lower left corner of the die, and every box is
given as its lower left and upper right corners. The tables below are
generated from the final databases by ``make pin-tables``, and must not be
edited by hand.

.. include:: generated/hihi_voq_outline.rst

The south row is upright (R0) and the north row mirrored about the vertical
axis (MY). The north row stands 16 nm below a 12 um row channel, so that the
mirrored copies' M4 clock pin lands on the top's M4 tracks. The partition's
outline and the places of its six SRAM macros, in its own coordinates:

.. include:: generated/voq_port_outline.rst

Pins
----

Every signal pin of the block lies on the die edge. In the table, a group is a
run of pins along one edge with no gap wider than 5 um, and "from" and "to"
are the centres of its first and last pin along the edge. The line pins of
ports 0 to 7 run west to east along the south edge. A bus that crosses the
other row on M7 has its die pins on M7 (the odd ports' line pins, and the
even ports' fabric and scan pins), and the other buses have theirs on M5. The
west edge pins are on M4 and M6.

.. include:: generated/hihi_voq_pins.rst

Chain 2 + 12p + k is chain k of port p, and the scan pins of a partition sit
beside the fabric pins of its column, so a group can hold the scan pins of
the other port of the column. The partition's pins, in its own coordinates
(unmirrored), one row for each bus:

.. include:: generated/voq_port_pins.rst

The exact place and layer of every pin is in the pin lists of the views
(``hihi_voq_pins.csv`` and ``voq_port_pins.csv``).

PLL keep-out
------------

The fabric SerDes PLL takes the keep-out of 45 by 45 um at x = 124.554 to
169.554 um on the north edge, centred a quarter of the die width from the
northwest corner. With its 5 um halo it is the box from (119.554, 309.68) to
(174.554, 359.68) in the outline table. The block has a placement blockage and
a routing obstruction on every layer from M1 to Pad over that box, and no
cell, pin, wire, strap or bump of the block lies in it. The chip must keep its
own wires and bumps out of it too. The soft blockage under the halo keeps the
12 um band free for the strip's west to east wiring, and is no concern of the
chip.

Clock
-----

``clk`` enters at the middle of the north edge (x = 294.992 um, M7) and is
the only clock: 1.111 ns in ``func`` mode and 10 ns in ``shift`` mode. The
top's tree runs a trunk along the strip with a branch down each column
channel and edge margin, and equal spurs to the eight partition clock pins in
the row channel. The partition's clock pin is on its west edge at
y = 69.948 um (M4). The chip drives ``clk`` like every other input, with a
``BUFx4_ASAP7_75t_R`` assumed at the pin.

Every port budget counts from the mean clock arrival at the registers of the
level the port belongs to, so the block's clock insertion delay is part of the
chip's timing of the block's pins. The Liberty views include it in every arc.
The budgets assume that the partitions' mean register arrival lies within
20 ps of the top's at every corner, and plan these windows (ns):

======== ===================== ======================== ==========================
corner   partition insertion   top latency to the       top register latency
         (planned)             partition clock pin      (planned)
======== ===================== ======================== ==========================
SS       0.150 to 0.250        0.200 to 0.300           0.350 to 0.550
TT       0.110 to 0.180        0.150 to 0.230           0.260 to 0.410
FF       0.085 to 0.140        0.120 to 0.190           0.205 to 0.330
======== ===================== ======================== ==========================

The layouts of the run at 23ecb57 give (ns):

======== ======================= ====================== ============================
corner   top register latency,   partition insertion,   partitions' registers
         mean and range          own sign-off           against the top's, flat
======== ======================= ====================== ============================
SS       0.712 (0.696 to 0.724)  0.332                  -8.8 to +12.1 ps
TT       not measured            0.243                  not measured
FF       0.444 (0.428 to 0.457)  0.193                  -2.2 to +8.1 ps
======== ======================= ====================== ============================

The top's latency and the balance come from flat timing of the run at
23ecb57, the partition's insertion from its sign-off with its own
``BUFx4_ASAP7_75t_R`` on ``clk`` (run record "Whole make signoff from a clean
checkout at 23ecb57, flat timing closed"). The top's latency lies above its
planned window, which changes no budget, because the budgets take only the
balance, and the balance is met at both corners. Both latencies move the arcs
of the Liberty views.

Port budgets
------------

The chip must meet these at the die pins, counted from the block's mean
register arrival. Every minimum is 0, and every pin is timed with a
``BUFx4_ASAP7_75t_R`` driving it and 5 fF of load. Times are in ps.

============================================= ====== ========== =========== ===================================
pins                                          dir    ``func``   ``shift``   source
============================================= ====== ========== =========== ===================================
``line_valid``, ``line_sop``, ``line_data``   in     400        3000        specification, line cells in
``line_ready``                                out    450        3000        specification, ready out
``fab_valid``, ``fab_sop``, ``fab_data``      out    450        3000        specification, fabric cells out
``req_word``                                  out    500        3000        specification, request word
``gnt_word``                                  in     500        3000        specification, grant word
``ahb_*`` inputs and outputs                  both   610        3000        specification, AHB-Lite
``scan_en``, ``test_mode``, ``scan_in``       in     300        3000        no functional path
``scan_out``                                  out    300        3000        no functional path
``rst_n``                                     in     1111       3000        asynchronous, bounded to its
                                                                            synchronizer
============================================= ====== ========== =========== ===================================

In ``func`` mode ``rst_n`` has no hold check and is bounded by a maximum delay
of one period from the pin to the first synchronizer stage. In ``shift`` mode
it is an ordinary input, because ``test_mode`` bypasses the synchronizer.

The partition's budgets, for timing a ``voq_port`` instance alone, are derived
in the timing budgets document, section "Partition budgets". The view
``voq_port_budgets.csv`` gives them for every port bus and mode, as the
partition's sign-off configuration bounds them and as its constraints set
them after the tree, with the reference register, driver, load and late
transition of each.

The Liberty views carry no on-chip-variation derate: OpenSTA's
``write_timing_model`` ignores ``set_timing_derate``. Their clock-to-output
arcs are delays and take the chip's own derate, but the setup and hold checks
at their input pins keep the block's clock insertion and input logic at the
typical figure. The top adds the missing share at its partitions' clock pins
(45 ps of setup and 12 ps of hold uncertainty, derived in the timing budgets
document, section "Derate across the levels"). A chip that times
``hihi_voq`` through its views should do the same at the block's ``clk`` pin.
At the slow corner the block's share is 5% of about 0.72 ns of clock
insertion and up to 0.58 ns of logic behind a line input, some 65 ps of setup,
and at the fast corner 5% of about 0.45 ns of clock and 44 ps of logic, some
25 ps of hold.

Resets
------

There is one clock domain and two kinds of reset. ``rst_n`` at the die
resets the whole block through a two-flip-flop synchronizer. A port's soft
reset (``PORT_SOFT_RESET`` bit p) resets partition p alone, and the top and
the other seven ports keep running. No port takes a transfer while the logic
behind it is in reset. With R0 the first edge that samples ``rst_n`` low and R
the first that samples it high, and S and B the address phases of the writes
that set and clear a soft reset bit:

=================================================== ============= =============
event                                               chip reset    soft reset
=================================================== ============= =============
``line_ready`` low                                  after R0 + 3  after S + 3
grants ignored                                      from R0 + 1   from S + 1
last fabric beat of a cell already granted          by R0 + 9     by S + 9
first AHB-Lite address phase taken                  R + 1 (held)  not affected
first port window address phase with OKAY           R + 7         B + 7
``line_ready`` high                                 after R + 138 after B + 138
=================================================== ============= =============

An AHB-Lite master released with ``rst_n`` can start a transfer in the first
cycle after reset: an address phase sampled at R + 1 is held with
``ahb_hreadyout`` low and served as if sampled at R + 2. ``ahb_hreadyout``
stays high through reset while the bus is idle. An access to a port window
before its first OKAY edge gets an ERROR response. After either reset the
port sends a clear entry on ``req_word`` and ignores grants for its
``RESYNC_CYCLES`` window before it requests again. The exact counts, those
at the partition's own ``rst_n`` pin and the conditions on ``rst_n`` are in
the interface specification.

AHB-Lite
--------

The slave takes 32-bit word accesses on the west edge. Its input and output
registers sit in the strip next to the pins, and the pins have 610 ps of the
1.111 ns period, counted from the block's mean register arrival.

================================ ========================== ============================
access                           wait states                data phase ends
================================ ========================== ============================
top register, read or write      1                          edge A + 2
port register write (posted)     1                          edge A + 2
port register read               5                          edge A + 6
ERROR                            1, ``ahb_hresp`` 1 in both edge A + 2
                                 cycles
================================ ========================== ============================

A is the edge of the address phase. IDLE and BUSY get OKAY with no wait
state. Bits 31 to 8 of ``ahb_hwdata`` and bit 0 of ``ahb_htrans`` are not
read, and bits 31 to 17 of ``ahb_hrdata`` are always 0.

Scan and test mode
------------------

The block has 98 scan chains, each with its own ``scan_in`` and ``scan_out``
pin. Chains 0 and 1 hold the top's 610 flip-flops (305 each), and chain
2 + 12p + k is chain k of port p (354 or 355 flip-flops). No chain leaves its
level. The scan flip-flop has only an inverted output, so chain 0 of every
partition (chain 2 + 12p) and the top's chains 0 and 1 invert.

============ ============ ============== ============================================
mode         ``scan_en``  ``test_mode``  use
============ ============ ============== ============================================
``func``     0            0              operation at 900 MHz
``shift``    1            1              scan shift at 100 MHz, tester delays 3 ns
============ ============ ============== ============================================

In ``test_mode`` the chip reset bypasses its synchronizer, so the tester
drives the reset directly. Clock gates inside the partitions are enabled by
``scan_en``. Every chain was shifted through the routed netlists in
simulation, as the verification plan describes.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide, running north to
south over the whole die and alternating VDD and VSS every 7.3032 um
(14.6064 um a net), with VDD on each partition's centre line. The straps that
would cross the PLL keep-out stop short of its halo. A partition's supply pins
are its M6 straps, 0.544 um wide at 5.84 um a net. The top joins each of them
to its M8 strap under every M9 strap of either net, and M8 to M9 where straps
of one net cross. The partition's own IR analysis is fed only at the 447
points where an M9 strap of the same net crosses (207 VDD, 240 VSS), so its
figure is an upper bound.

The bump plan of the block's IR analysis is a 12 um pad on every M9 strap, in
rows 29.213 um apart along the strap, with the VSS rows half a row pitch above
the VDD rows and no pad over the keep-out and its halo: 463 VDD pads on 39
straps and 472 VSS pads on 40. The chip's bumps must be at least as dense,
because the thin M9 sets the drop. The static IR drop limit of 2.5% per rail
is shared between the levels, because their drops add:

======== ============ ============================== ==========================
level    share        VDD / VSS                      run
======== ============ ============================== ==========================
voq_port 0.8%         0.777% / 0.309%                run at 23ecb57
hihi_voq 1.7%         0.898% / 0.982%                run at 23ecb57
======== ============ ============================== ==========================

The worst points add to at most 1.68% on VDD and 1.29% on VSS, within the
2.5% limit. Macro power in the analysis is 3.5 mW per ``fakeram_256x128`` and
2.0 mW per ``fakeregfile_128x64``, and logic power comes from the testbench's
workload run. The top's sign-off run gives 393 mW for the block, 381 mW of it
in the eight partitions at 47.6 mW each, the partition's own figure from its
workload run.

Views
-----

``make views`` writes every hand-off view into ``build/views`` from the final
databases of both levels, their SPEF and their GDS as they stand. The views of
release 1.2 come the same way from the eco databases, by ``make views-eco``
into ``build/views_eco``, with the same file names. It rebuilds
neither level: ``make gds-voq_port`` and ``make gds-hihi_voq`` build those
first. Each LEF, Liberty, netlist and SDC view is written in an OpenROAD
session of its own with four threads, two sessions at a time, and the target
stops when a tool fails or a view is missing or empty. On the release 1.0
databases it took 3 min 10 s. In the table, LEVEL is ``voq_port`` or
``hihi_voq``.

========================================= ==========================================================
file                                      content
========================================= ==========================================================
``voq_port.gds``, ``hihi_voq.gds``        the layout as the flow streams it; the top's holds the
                                          partition's layout as cell ``voq_port``
``hihi_voq_alone.gds``                    the top alone, with ``voq_port`` an empty cell in the
                                          eight places, to merge the partition's GDS by name
``voq_port.lef``, ``hihi_voq.lef``        abstracts: pins on their layers, supply pins on M6 and
                                          M9, and an obstruction on every layer the level uses,
                                          from the west edge to the east edge of the core
``LEVEL_slow.lib``, ``_typical.lib``,     timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
``_fast.lib``                             and FF (0.77 V, 0 C), written from the routed database
                                          with its SPEF, each corner in a session of its own and
                                          without the driving cell on ``clk``; the top's is timed
                                          over the partition's view of the same corner
``voq_port.v``, ``hihi_voq.v``            netlists without supply pins, fill and taps; the top
                                          instantiates module ``voq_port``
``voq_port_supply.v``,                    netlists with supply pins and every instance, fill and
``hihi_voq_supply.v``                     taps included, for LVS
``voq_port.spef``, ``hihi_voq.spef``      parasitics of the final stage; the kit has one set of
                                          extraction rules, so one SPEF serves every corner. The
                                          top's covers its own nets, and the partition's is read
                                          once for each instance (``read_spef -path u_portN``)
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``   constraints of each mode as the flow reads them after the
                                          tree, port delays on the reference register that the
                                          mean clock arrival picks; the partition's long-wire
                                          inputs keep the driving cell for the early edge and
                                          take the top's wire transition on the late one
``voq_port_budgets.csv``                  the partition's port budgets, from its sign-off
                                          configuration and the two SDC views, with each
                                          input's late transition where it has one
``LEVEL_pins.csv``                        every signal pin with its edge, layer and centre
========================================= ==========================================================

The SRAM macros ``fakeram_256x128`` and ``fakeregfile_128x64`` have no layout
in the kit and stay empty cells in both GDS views, so the chip's own GDS merge
must allow them. The LEF obstructions end 1.08 um short of the east edge,
where the core ends, as OpenROAD's abstract writer draws them. The committed
SDC sources of both modes are in ``constraints/``. The SDC views name
registers inside their level as reference pins, so they apply to these
netlists only.

The target was seen to stop on bad inputs: a constraint that matches no port
(``STAGE ERROR: ... 1 constraints match nothing`` from the partition's
Liberty session), a top build folder without a final database (``No rule to
make target .../final.gds``), and an empty view left from an earlier run
(``views: build/views/voq_port_pins.csv is missing or empty``).

Estimates and open figures
--------------------------

The kit has only a typical view of each SRAM macro, which stands in at the
slow and fast corners with a 10% derate. Every timing figure that involves a
macro is therefore an estimate: the partition's slacks, which include every
path into and out of the cell buffer and the link memory, flat timing, and the
slacks below. The ports of both levels are registered, so no arc of the
Liberty views passes through a macro. The IR analysis adds the
specification's macro power to each macro's own Liberty power, so the macros
are analysed at 6.06 mW (data) and 6.98 mW (link) against the specification's
3.5 and 2.0 mW, which overstates their drop.

================================ ==================== ========================= =============================
figure (ns)                      partition            top                       flat, top and partitions
================================ ==================== ========================= =============================
setup, ``func``, SS              +0.037               +0.018                    +0.018 (the top's AHB-Lite
                                                                                address input)
setup, ``func``, TT              +0.168               +0.144                    not run
setup, ``func``, FF              +0.235               +0.211                    +0.211
hold, worst mode and corner      +0.013               +0.012                    +0.012
================================ ==================== ========================= =============================

All figures come from the run at 23ecb57 (run record "Whole make signoff
from a clean checkout at 23ecb57, flat timing closed"): both levels are
signed off, and flat timing meets setup and hold.
