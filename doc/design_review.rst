Hihi-VOQ design review
======================

The architecture was reviewed against the requirements before design work,
by reviewers who had no part in it and read only the requirements and the
architecture. A second review of the architecture added five cases, and the
architecture as changed by both was reviewed again, by a reviewer who read
only the requirements and the specification documents. Each finding below was worked as a concrete case, and
each row names the test or run that covers it. A bench run is named by its
plusargs (``test=NAME``) in the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A grant to a one-cell queue frees buffer B in the dequeue's link slot
       while a cell waits at the line. B is popped at once and the new cell
       writes bank 0 at B before the grant's own bank 0 read: one cell is lost
       and the other sent twice.
     - high
     - A buffer is in flight until its bank 1 read has been issued and only
       then pushed, through a delay line.
     - pointer pipeline model (no write between dequeue and bank 1 read);
       ``test=full_buffer`` (255 cells stored, continuous line traffic, an
       arrival in the slot of a last-cell grant, payload scoreboard)
   * - R2
     - An AHB read of a port counter cannot return with one wait state over a
       register bus registered at both ends with ``ahb_hrdata`` from a register.
     - high
     - The top's registers answer with one wait state, port reads with five
       (four before the read return got its station at RTL freeze), port writes
       are posted in order; the interface specification gives both.
     - ``test=registers`` (every window, data and ``ahb_hreadyout`` timing);
       flat timing over the top's second routed layout (register bus out
       -0.032 ns, read data back +0.050 ns at SS) and over the whole run at
       23ecb57 (out +0.119 ns, back +0.030 ns; the bus plan)
   * - R3
     - Two back-to-back writes to port 3, soft reset then ``RESYNC_CYCLES``:
       the port's own reset cleared its control and the second write was lost
       with OKAY.
     - medium
     - Every port's enable, soft reset and ``RESYNC_CYCLES`` live in the top's
       registers under chip reset alone; a port window answers ERROR while its
       port is in reset.
     - ``test=soft_reset`` (the back-to-back case, an access in the first cycle
       after the soft reset ends)
   * - R4
     - ``rst_n`` falls in mid-traffic and ``line_ready`` resets on the same edge
       as the logic behind it, so a beat is taken by logic in reset.
     - medium
     - ``line_ready`` clears at the first reset edge and the rest of the
       partition six edges later; exact counts in the interface specification.
     - ``test=chip_reset``, ``test=soft_reset`` (no beat taken while the logic
       behind the port is in reset)
   * - R5
     - A stray second beat after a reset, or a bad header, takes a buffer that
       is never linked or freed; after 256 of them ``line_ready`` stays low.
     - medium
     - A beat without ``line_sop`` where a header is expected, and a bad header
       with its second beat, are dropped and counted before a buffer is taken.
     - ``test=bad_headers`` (queue ``NUM_QUEUES``, code 63, zero mask, mask bit
       above ``NUM_QUEUES``, a reset between two beats, free count back to 256)
   * - R6
     - With both rows unmirrored the odd port's 260 line bits must jog by a
       group width in the 12 um row channel beside the even port's landing vias.
     - high
     - The north row is mirrored (MY) with the line pin group off center, so
       every bus runs straight; all north-edge pins lie in one x range.
     - top-level global route over the partition abstracts (row channel
       congestion, bus plan); ``make check-floorplan`` (pin sides, ranges and
       orientations)
   * - R7
     - The top feeds the partition's M6 pins only where M9 straps cross, but
       the partition's own IR run fed them along their length, so the drop
       along M6 between crossings was counted nowhere.
     - medium
     - The partition's IR run is fed at the M9 crossing points only; the M9
       pitch divides the column pitch, symmetric about the partition's center.
     - the partition's sign-off runs (``ir`` fed at the 447 crossing points
       of its configuration: 1.20% on VDD at a link macro at RTL freeze, 0.68%
       and 0.35% with the wider M6 straps at 7f0f8f6, passed); the top's
       sign-off runs (the partitions' feed stacks land; the top's own share
       2.08% on VSS on the second layout, 1.01% and 1.18% on the third,
       passed)
   * - R8
     - With the stock M6 pitch and a 146 um row pitch, the north row's M6
       straps sit off the M8 grid and the via stacks cannot land.
     - medium
     - The partition's M6 strap pitch lies on the M8 grid and divides the row
       pitch.
     - ``make check-floorplan`` (strap positions); the top's sign-off ``grid``
       check on all three routed layouts (passed)
   * - R9
     - Under the PLL keep-out only a 6 um band carried the clock trunk, reset,
       request and grant of ports 0 and 1 and a register bus per port, about
       480 wires against 205 tracks.
     - medium
     - The strip grows by 6 um to a 12 um band, and one shared register bus
       runs through a registered hub east of the keep-out.
     - top-level global route (band congestion, bus plan track budget)
   * - note
     - The early SRAM clock was said to come out of the read path.
     - low
     - It comes out of the macro input setup paths, which have the margin.
     - the partition's clock tree runs (macro clock pins 52 to 71 ps ahead of
       the registers in the first routed run); setup of the macro inputs met at
       every partition sign-off run since

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A fabric output budgeted at 550 ps from the partition's clock pin lands
       at the die about 90 ps late once the top's clock latency of about
       150 ps is added, and hold fails the other way on the line inputs.
     - high
     - Every budget counts from the mean register arrival, and the top's
       registers are balanced to the partitions' register arrival; the timing
       budgets document gives the latency range the budgets assume.
     - ``signoff run --early`` on both levels (budgets as written); flat timing
       across the top and all eight instances in the whole run at 23ecb57
       (the partitions' registers -8.8 to +12.1 ps from the top's at SS and
       -2.2 to +8.1 ps at FF, within 20 ps; fabric outputs +0.139 ns, line
       inputs hold +0.020 ns)
   * - S2
     - Under full line and lane load with multicast grants, a delayed free push
       lands in the cycle of a relink, and the append has the other: the push
       has no write cycle and a buffer leaks or a cell is lost.
     - high
     - Relinks pass through the same delay line as free pushes, so every grant
       makes exactly one link write at a fixed offset.
     - pointer pipeline model (multicast cell on both queues);
       ``test=multicast`` at full load
   * - S3
     - A lost clear is answered by a resync that reaches the port inside its
       ignore window; ignoring it leaves the arbiter's old requests in place.
     - medium
     - A resync or dropped grant word inside the window sends clear again and
       restarts the window.
     - request protocol model (lost request words, lost clear);
       ``test=resync``
   * - S4
     - A soft reset cuts a fabric cell after its first beat, and the crossbar
       receives half a cell.
     - medium
     - The partition stops line, grants and requests at once and resets the
       rest after the read pipeline has drained (six edges).
     - ``test=soft_reset``, ``test=chip_reset`` (both beats of every started
       cell)
   * - S5
     - ``rst_n`` rises and the master starts a write at once while the
       synchronized slave is still in reset; the write is answered OKAY and lost.
     - medium
     - An address phase at the slave's last reset edge is held and served at
       the first edge out of reset (see R10 for the first form of this fix).
     - ``test=chip_reset`` (an AHB access in the first cycle after reset)

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R10
     - Holding ``ahb_hreadyout`` low in reset breaks AHB-Lite, and behind a bus
       multiplexer the transfer at the first edge after reset is still lost.
     - medium
     - ``ahb_hreadyout`` stays high through reset while the bus is idle; the
       last-edge address phase is held and served.
     - ``test=chip_reset``
   * - R11
     - A cell joins its queue after its header, the line pauses 30 cycles
       before the second beat, and the grant reads bank 1 before the beat is
       written: stale data leaves on the fabric.
     - high
     - A cell joins its queue at the edge after its second beat is taken.
     - ``test=pipeline`` (a pause of 30 cycles between a cell's beats)
   * - R12
     - A soft reset set and cleared two edges apart reopens ``line_ready``
       before the core reset, and a beat is taken by logic in reset.
     - high
     - The partition's line, grant and request gates stay closed through its
       whole reset chain.
     - ``test=soft_reset`` (a soft reset pulse of two cycles)
   * - R13
     - Register reads racing counter events, and resync at the top's pins,
       had no stated edges, so a bench written from the interface could not
       check them.
     - medium
     - The interface specification gives the access edges, the outcome of an
       event at a clearing write, and the resync timeline at the pins.
     - ``test=registers``, ``test=resync``
   * - R14
     - The specification and the pointer pipeline disagreed on the link word
       layout.
     - low
     - The specification follows the stored layout (next and leaves left).
     - document change only
   * - R15
     - The partition budgets derived the longest strip wire from a path that
       the register hub removed.
     - low
     - The derivation uses the port-6 read data and port reset paths.
     - document change only
