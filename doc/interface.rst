Hihi-VOQ interface specification
================================

Hihi-VOQ serves eight line ports of 200 Gb/s. Each port stores 64-byte cells
from its line in a 256-cell buffer, links them into one virtual output queue
per fabric destination, requests them from the remote crossbar arbiter and
sends one cell on its fabric lane for every grant. This document gives what is
seen at the pins of the top level ``hihi_voq`` and of the partition
``voq_port``, and at the registers, to the cycle where a testbench needs it.

All timing is given in rising edges of ``clk``. A signal "sampled at edge n"
is the value it holds just before edge n. A register "written at edge n" shows
its new value after edge n. ``NUM_QUEUES`` is 30 and ``REQ_DEPTH`` is 16 unless
stated.

Top-level pins
--------------

======================== ===== ============================================================
pin                      dir   function
======================== ===== ============================================================
``clk``                  in    the only clock, 1.111 ns in ``func`` mode
``rst_n``                in    chip reset, active low, asynchronous to ``clk``
``line_valid[7:0]``      in    beat valid, bit p for port p
``line_sop[7:0]``        in    first beat of a cell
``line_data[2047:0]``    in    beat data, port p at bits 256p+255 to 256p
``line_ready[7:0]``      out   port takes the beat, from a register
``fab_valid[7:0]``       out   fabric beat valid, from a register
``fab_sop[7:0]``         out   first beat of a cell
``fab_data[2047:0]``     out   fabric beat data, port p at bits 256p+255 to 256p
``req_word[63:0]``       out   request word to the arbiter, one every cycle
``gnt_word[63:0]``       in    grant word from the arbiter, one every cycle
``ahb_hsel``             in    AHB-Lite slave select
``ahb_haddr[15:0]``      in    byte address within the subsystem's 64 KB region
``ahb_htrans[1:0]``      in    transfer type
``ahb_hwrite``           in    write
``ahb_hsize[2:0]``       in    transfer size
``ahb_hwdata[31:0]``     in    write data
``ahb_hready``           in    bus ready
``ahb_hreadyout``        out   slave ready, from a register
``ahb_hresp``            out   slave response, 1 for ERROR, from a register
``ahb_hrdata[31:0]``     out   read data, from a register
``ahb_irq``              out   interrupt, active high, from a register
``scan_en``              in    scan shift enable, 0 in ``func``
``test_mode``            in    test mode, 0 in ``func``
``scan_in[97:0]``        in    scan chain inputs
``scan_out[97:0]``       out   scan chain outputs
======================== ===== ============================================================

Chains 0 and 1 are the top's own. Chain 2 + 12p + k is chain k of port p.

Line port
---------

A cell is two beats of 256 bits, the header beat first. A beat is taken at an
edge at which ``line_valid`` and ``line_ready`` of its port are both 1.
``line_sop`` is read only where a header is expected. The beat taken after an
accepted or dropped header is that cell's second beat whatever its
``line_sop``.

The header is bits 63 to 0 of the first beat:

======== ============ ==============================================================
bits     field        meaning
======== ============ ==============================================================
63       ``MCAST``    1 for a multicast cell
61:56    ``QUEUE``    destination queue of a unicast cell
47:0     ``LEAVES``   leaf mask of a multicast cell, bit q for queue q
======== ============ ==============================================================

Every other bit of the cell is payload. The cell leaves on the fabric exactly
as it arrived, header included.

A beat with ``line_sop`` at 0 where a header is expected is dropped and counted
in ``BEATS_DROPPED``. A header is bad if it is unicast with ``QUEUE`` of
``NUM_QUEUES`` or more (63 is the reserved code and always bad), or multicast
with ``LEAVES`` zero or with a bit set at ``NUM_QUEUES`` or above. A bad header
is counted in ``HEADERS_DROPPED`` and its cell is dropped whole, including the
second beat, without taking a buffer. A good header is counted in ``CELLS_IN``.

A cell is held from the edge that takes its header until the edge at which the
second beat of its last leaf is sampled on ``fab_data``. ``line_ready`` is 1
after edge n exactly when the port's partition sampled its reset high at edge
n, its free list is built, and after edge n either a second beat is expected,
or the port is enabled and fewer than 256 cells are held. A write to
``PORT_ENABLE`` with its address phase at edge A changes what ``line_ready``
follows from edge A + 4 on.

Under continuous line traffic with a free buffer, the port takes one beat in
every cycle.

Fabric port
-----------

A granted cell leaves as two beats on consecutive edges, the header beat with
``fab_sop`` at 1 and the second beat with ``fab_sop`` at 0. There is no back
pressure. ``fab_valid`` is 0 between cells. A cell whose first beat has left
always sends its second beat, through a soft or chip reset too.

Request and grant words
-----------------------

Both words hold eight 7-bit entries, entry p for port p, and a CRC-8:

========= ===================================================================
bits      field
========= ===================================================================
7p+6      entry p valid
7p+5:7p   entry p queue number
63:56     CRC-8 over bits 55 to 0
========= ===================================================================

The CRC has polynomial x^8 + x^2 + x + 1, initial value 0xFF, no reflection and
no final inversion, and takes bit 55 first. An entry that is not valid has its
queue number at 0. Examples:

============================= ======================
content                       whole word
============================= ======================
no valid entry                ``4400000000000000``
port p with queue p           ``5c8f1a2c4870a0c0``
every port, code 63           ``48ffffffffffffff``
port 2, queue 5               ``d600000000114000``
============================= ======================

Queue number 63 is reserved. In a request entry it is **clear**: the arbiter
drops every request that it holds for that port. In a grant entry it is
**resync**: the arbiter lost request words for that port. An arbiter that
receives a request word with a bad CRC sends resync to every port.

The top sends one request word every cycle. Each port sends at most one entry
per cycle: clear, or a request for one queue that has cells not yet requested
and fewer than ``REQ_DEPTH`` requests outstanding, picked round robin among
those queues.

A port that holds no other cell to request and is outside its ignore window
requests a cell that joins a queue at edge j on ``req_word`` after edge j + 4.
A port requests one queue at most every other cycle.

A grant word with a bad CRC is dropped whole, counted in ``GNT_CRC_ERRORS``,
sets ``IRQ_STATUS`` bit 0, and acts as resync on every port. A good word's
resync entry sets ``IRQ_STATUS`` bit 1.

The arbiter must not grant one port in two consecutive words. A grant entry
for queue q is accepted when q has a request outstanding, the port is not in
its ignore window, and the port's previous word held no accepted grant.
An accepted grant removes the oldest request of q and sends q's head cell.
Any other grant entry with a queue below 63 is counted in ``GRANTS_IGNORED``
and has no other effect.

Grant latency
-------------

If an accepted grant entry is sampled on ``gnt_word`` at edge t, the cell's
first beat is sampled on ``fab_data`` at edge t + 8 and its second at t + 9.
This count is the same on every port.

Resync and clear
----------------

A port resynchronises after its reset, on a resync entry and on a dropped
grant word. It clears its request FIFOs, sends one clear entry, ignores every
grant for ``RESYNC_CYCLES`` cycles from the edge after the clear left the
partition, and then requests its stored cells again. It sends no request in
the window. A resync entry or a dropped grant word during the window counts
again and restarts the resynchronisation, with a new clear. Every resync entry
and dropped grant word is counted in the port's ``RESYNCS``. Grants ignored in
the window are counted in ``GRANTS_IGNORED``.

At the top's pins, for a resync entry or a dropped grant word sampled on
``gnt_word`` at edge t, with N the port's ``RESYNC_CYCLES``:

==================================================================== ==============
event                                                                edge
==================================================================== ==============
clear entry of the port on ``req_word``                              after t + 5
grants to the port ignored and counted (sampled on ``gnt_word``)     t + 1 to t + 1 + N
a resync sampled at t + 1, merged into the same clear and counted    t + 1
a resync that starts a new clear and window                          t + 2 to t + 1 + N
first request of the port on ``req_word``, at the earliest           after t + 6 + N
==================================================================== ==============

After a reset the port behaves as if a resync had been sampled on
``gnt_word`` at edge r + 3, without counting it in ``RESYNCS``. Here r is the
first edge at which the partition samples its reset high (r = R + 3 after a
chip reset, and B + 3 after a soft reset cleared by a write at B).

``RESYNC_CYCLES`` must cover the arbiter's round trip plus the subsystem's
request and grant stages, 20 cycles at a round trip of 16. The reset value is
24.

Register map
------------

The AHB-Lite slave takes 32-bit word accesses. ``ahb_haddr`` bits 15 to 12
select a 4 KB window: 0 for the top's registers and p + 1 for port p. Windows
9 to 15, a size other than word (``ahb_hsize`` not 2) and an address not
aligned to a word get an ERROR response. An access that gets ERROR reads and
writes nothing. Offsets inside a window that are not listed read 0 and ignore
writes. Counters (access RC) are 16 bits, are cleared by any write and are not
changed by a read. The error counters (``GNT_CRC_ERRORS``, ``BEATS_DROPPED``,
``HEADERS_DROPPED``, ``GRANTS_IGNORED`` and ``RESYNCS``) saturate: at 0xFFFF
a further event leaves them at 0xFFFF. The traffic counters (``CELLS_IN`` and
``CELLS_OUT``) wrap from 0xFFFF to 0, since software reads them as
differences. A clearing write works alike on both kinds, at 0xFFFF too.

Change from release 1.1: in release 1.1 every counter wraps, so a burst of
65,536 errors between two reads reads as none. From release 1.2 the five
error counters hold at 0xFFFF. Nothing else differs: ports, offsets, access
timing, reset values and pipeline depths are those of release 1.1.

Top registers (window 0):

======== ====================== ====== ======= =========================================
offset   name                   access reset   function
======== ====================== ====== ======= =========================================
0x000    ``PORT_ENABLE``        RW     0xFF    bit p lets port p take new cells
0x004    ``PORT_SOFT_RESET``    RW     0x00    bit p holds port p in reset
0x008    ``GNT_CRC_ERRORS``     RC     0       grant words dropped for a bad CRC, saturates
0x00C    ``IRQ_STATUS``         W1C    0       bit 0 CRC error, bit 1 resync entry
0x010    ``IRQ_ENABLE``         RW     0       bits 1:0, enables for ``IRQ_STATUS``
0x020+4p ``RESYNC_CYCLES``      RW     24      bits 7:0, ignore window of port p
======== ====================== ====== ======= =========================================

``ahb_irq`` is 1 after edge n when ``IRQ_STATUS & IRQ_ENABLE`` was nonzero
before edge n.

Port registers (window p + 1):

========== ====================== ====== ================================================
offset     name                   access function
========== ====================== ====== ================================================
0x000      ``STATUS``             RO     bits 8:0 free buffers, bit 16 free list built
0x004      ``CELLS_IN``           RC     good headers taken, wraps
0x008      ``CELLS_OUT``          RC     cells sent, counted at the first beat, per leaf, wraps
0x00C      ``BEATS_DROPPED``      RC     beats dropped for a missing ``line_sop``, saturates
0x010      ``HEADERS_DROPPED``    RC     bad headers, saturates
0x014      ``GRANTS_IGNORED``     RC     grant entries not accepted, resync aside, saturates
0x018      ``RESYNCS``            RC     resync entries and dropped grant words, saturates
0x100+4q   ``QUEUE_LENGTH``       RO     bits 8:0, cells that joined queue q and are not granted
========== ====================== ====== ================================================

A cell joins its queue (a multicast cell the queue of its lowest leaf) at the
edge after its second beat is taken. A multicast cell joins the queue of its next
leaf at the edge at which its first beat for the previous leaf is sampled on
``fab_data``. Cells that join one queue within
three edges of each other may leave it in either order; otherwise a queue sends
its cells in the order in which they joined. A cell leaves a queue's
``QUEUE_LENGTH`` when its grant is accepted. The free buffer count in
``STATUS`` is 256 minus the cells held, and 0 while the free list is being
built.

AHB-Lite timing
---------------

A transfer starts at an edge with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` at 1 (its address phase). IDLE and BUSY get OKAY with no wait
state. For an address phase at edge A:

================================ ======================= ==================================
access                           ``ahb_hreadyout`` low   data phase ends
================================ ======================= ==================================
top register, read or write      after edge A            edge A + 2 (one wait state)
port register write              after edge A            edge A + 2 (one wait state, posted)
port register read               after edges A to A + 4  edge A + 6 (five wait states)
ERROR                            after edge A            edge A + 2
================================ ======================= ==================================

An ERROR response has ``ahb_hresp`` at 1 in both cycles of its data phase.
Read data is valid in the last cycle of the data phase. A top register read
returns the register as it stands after edge A, and a top register write takes
effect at edge A + 1. A port register read returns the register as it stands
after edge A + 2, and a port register write takes effect at edge A + 4. Writes
therefore take effect in order. An event counted at the edge at which a write
clears its counter is kept, so the counter then reads 1, and an event at the
edge of a write that clears its ``IRQ_STATUS`` bit leaves the bit set.

An access to port p's window gets ERROR while the port is in reset. Port p
counts as in reset for an address phase at edge A when ``PORT_SOFT_RESET``
bit p is 1 before edge A, or when the port has left a soft or chip reset
fewer than seven edges before: after ``PORT_SOFT_RESET`` bit p is cleared by
a write whose address phase is at edge B, the first address phase that gets
OKAY is at edge B + 7.

Resets
------

A chip reset resets the whole subsystem. A soft reset of port p
(``PORT_SOFT_RESET`` bit p) resets that port's partition alone, the other
seven ports and the top keep running, and it stays applied until software
clears the bit. The top's registers, ``PORT_SOFT_RESET`` and ``RESYNC_CYCLES``
among them, are reset by chip reset alone.

``rst_n`` is sampled by ``clk``, so ``clk`` must run while ``rst_n`` is low,
and ``rst_n`` must stay low over at least three rising edges of ``clk``.

Counts from ``rst_n`` at the die (edge R0 is the first edge that samples it
low, R the first that samples it high again):

=================================================================== ==============
event                                                               edge
=================================================================== ==============
``line_ready`` low on every port                                    after R0 + 3
grants ignored on every port (sampled on ``gnt_word``)              from R0 + 1
last fabric beat of a cell already granted                          by R0 + 9
address phase held and served as if sampled at R + 2                R + 1
first port window address phase with OKAY                           R + 7
``line_ready`` high (free list built)                               after R + 138
=================================================================== ==============

Counts from a write to ``PORT_SOFT_RESET`` (address phase at edge S, setting
the bit, or at edge B, clearing it):

=================================================================== ==============
event                                                               edge
=================================================================== ==============
``line_ready`` of the port low                                      after S + 3
grants to the port ignored (sampled on ``gnt_word``)                from S + 1
last fabric beat of a cell already granted                          by S + 9
first port window address phase with OKAY                           B + 7
``line_ready`` high                                                 after B + 138
=================================================================== ==============

The AHB-Lite slave is held in reset from edge R0 + 2 to edge R + 1. An ERROR
response whose first cycle is after edge R0 + 1 still ends with its second
cycle after R0 + 2. While the bus is idle, ``ahb_hreadyout`` stays high
through reset, as AHB-Lite requires. A master released with ``rst_n`` can start a transfer in the first
cycle after reset ends: an address phase sampled at edge R + 1, the slave's
last reset edge, is held with ``ahb_hreadyout`` low and served as if its
address phase were at edge R + 2. An address phase sampled at an earlier edge
A of reset gets one wait state and then an ERROR response: ``ahb_hreadyout``
is low after A and A + 1, ``ahb_hresp`` is 1 after A + 1 and A + 2, and the
data phase ends at A + 3.

A cell whose first beat was taken before ``line_ready`` fell is cut off. Its
second beat, if the line still offers it after reset, has ``line_sop`` at 0
and is dropped as a stray beat. Grants sampled before the port's logic leaves
reset are dropped without being counted. After reset the port sends clear and
runs its ignore window as above.

In ``test_mode`` the chip reset bypasses its synchronizer.

Partition pins
--------------

The partition ``voq_port`` has the line and fabric pins of one port (without
the index), and:

========================== ===== ==========================================================
pin                        dir   function
========================== ===== ==========================================================
``rst_n``                  in    port reset, active low, synchronous, from a top register
``req_valid``              out   request entry valid, from a register
``req_queue[5:0]``         out   request entry queue number, 63 for clear
``gnt_valid``              in    grant entry valid
``gnt_queue[5:0]``         in    grant entry queue number, 63 for resync
``csr_valid``              in    register access for this port, one cycle
``csr_write``              in    the access is a write
``csr_addr[9:0]``          in    word offset in the port window (``ahb_haddr[11:2]``)
``csr_rdata[16:0]``        out   read data, from a register, 0 when not reading
``csr_enable``             in    ``PORT_ENABLE`` bit of this port
``csr_resync_cycles[7:0]`` in    ``RESYNC_CYCLES`` of this port
``scan_en``                in    scan shift enable
``scan_in[11:0]``          in    scan chain inputs
``scan_out[11:0]``         out   scan chain outputs
========================== ===== ==========================================================

At the partition's pins, with edge e the first that samples ``rst_n`` low and
edge r the first that samples it high:

- ``line_ready`` is low after e, and grants sampled from e on are dropped
  without being counted, and no request is sent after e. All three stay off
  until the partition is out of reset (edge r + 6), however short the reset.
- The rest of the partition is held in reset at edges e + 6 to r + 5, so the
  read pipeline drains first. It takes its first values out of reset at edge
  r + 6, and writes its free list in the next 128 cycles, both link memories
  together.
- ``line_ready`` is high after r + 135.
- The top sends no ``csr_valid`` that is sampled before edge r + 6.
- ``csr_enable`` is sampled into ``line_ready`` directly: it follows at the
  next edge.

A grant sampled on ``gnt_valid`` at edge p has its first beat sampled on
``fab_data`` at edge p + 6. A read with ``csr_valid`` sampled at edge c has
its data on ``csr_rdata`` after edge c + 1, for one cycle. A write sampled at
edge c takes effect at edge c + 1.
