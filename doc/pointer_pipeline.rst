Cell buffer and pointer pipeline
================================

Each ``voq_port`` stores its cells in a buffer of 256 cells shared by all
``NUM_QUEUES`` queues. The unit ``voq_buffer`` takes beats from the line port,
writes them into two data banks, links every cell into the queue of its
destination, sends the head cell of a queue when the request controller passes
on an accepted grant, and returns buffers to the free list. This document gives
its behaviour edge by edge. What is seen at the partition pins is specified in
the Hihi-VOQ interface specification, and this document follows its notation:
edge n "samples" the values held just before it, and a register "written at
edge n" shows its new value after it.

Three edges name the events below. Edge h takes a header beat, edge s takes the
second beat of the same cell, and edge p is the edge at which the request
controller's grant register takes an accepted grant, so ``deq_valid`` is high
in the cycle after p.

Storage
-------

=================== ================================= =============================================
storage             macros                            contents
=================== ================================= =============================================
bank 0              two ``fakeram_256x128`` side by   first beat of the cell in buffer A, at address A
                    side, 256 bits
bank 1              two ``fakeram_256x128``           second beat of the cell in buffer A
link memory         two ``fakeregfile_128x64``        link word of buffer A at address A, with
                                                      addresses 0 to 127 in the first macro and 128
                                                      to 255 in the second
=================== ================================= =============================================

Every macro input is driven from a register, and every macro access is decided
one edge before the macro samples it. A bank is single-ported, so it does one
read or one write per edge. The link memory does at most one read and one write
per edge across both macros, except while the free list is built.

The link word of buffer A describes the cell that follows A in its list:

============== ===================== ===========================================================
bits           field                 meaning
============== ===================== ===========================================================
7:0            ``next``              buffer of the following cell
NQ+7:8         ``rest``              leaves of the following cell still to be sent after the
                                     queue it is in, bit q for queue q
============== ===================== ===========================================================

NQ stands for ``NUM_QUEUES``. The remaining bits of the 64-bit word are never
written and never used. A unicast cell and the last leaf of a multicast cell
have ``rest`` at 0, so the multicast and last-leaf flags are implied by
``rest`` and are not stored. A free buffer's word holds the next free buffer in
``next`` and 0 in ``rest``.

Registers
---------

=========================== ============= =====================================================
register                    width         meaning
=========================== ============= =====================================================
``queue_valid[q]``          1             queue q holds at least one cell
``queue_head[q]``           8             buffer of the head cell
``queue_rest[q]``           NQ            ``rest`` of the head cell
``queue_tail[q]``           8             buffer of the tail cell
``list_valid[l]``           1             free list l (0 or 1) holds at least one buffer
``list_stale[l]``           1             the head of list l was taken and its successor is
                                          being read
``list_head[l]``            8             first buffer of list l, or the buffer just taken
                                          while ``list_stale[l]`` is 1
``list_tail[l]``            8             last buffer of list l
``pop_list``                1             list that gives the next buffer
``push_list``               1             list that takes the next returned buffer
``free_total``              9             buffers free, not yet counting a header
                                          taken at the last edge
=========================== ============= =====================================================

A queue with one cell has ``queue_head`` equal to ``queue_tail``, so no length
counter is kept. The queue lengths seen by software are counted by the request
controller from ``arrival_valid``, ``relink_valid`` and the accepted grants.

Line ingress
------------

A beat is taken at edge n when ``line_valid`` and ``line_ready`` are both 1.
Where a header is expected, a beat with ``line_sop`` at 0 is dropped and
``beat_dropped`` is 1 in the cycle after n. A header is checked against the
rules of the interface specification at edge n itself, so ``cell_in`` (a good
header) or ``header_dropped`` (a bad one) is registered at h. The cell's queue
and leaves are worked out from the header register and registered at h + 1.
The beat after a good or bad header is its
second beat, whenever it comes, and only a good header's second beat is stored.
``arrival_valid`` is registered at s, so the cell joins its queue at s + 1 as
the interface specification requires. ``arrival_queue`` is the unicast queue
or the lowest leaf of a multicast cell.

A good header takes the head of free list ``pop_list`` at edge h. That buffer
is ``header_buffer`` until the next header. The header beat is held in a
256-bit register and written to bank 0 at h + 1, or at h + 2 when a grant read
claims bank 0 at h + 1. A bad header is written in the same way, into the free
buffer at the head of the list, so that the header check stays off the bank
control path. That buffer has been read out before it was returned, and the
next good header takes it and writes it again. The second beat is held in another register and
written to bank 1 at s + 1, or at s + 2 when a grant read claims bank 1 at
s + 1. When the two beats arrive back to back the bank 1 write follows the
bank 0 write by exactly one edge, because the same grant causes both waits.

Enqueue
-------

A cell is appended to a queue at an enqueue edge u. The queue registers change
at u and the link write to the old tail's word takes place at u + 1.

================= ==================== =====================================================
source            enqueue edge u       cell appended
================= ==================== =====================================================
arrival           s + 1, or s + 2      ``header_buffer`` to ``arrival_queue``, with the
                  when the delay line  ``rest`` of the header (the leaf mask less its lowest
                  holds the write      leaf)
                  port at s + 2
relink            p + 6                the buffer just sent, to the lowest leaf in its
                                       ``rest``, with that leaf removed from ``rest``
================= ==================== =====================================================

If the queue is empty after any dequeue update at the same edge, the cell
becomes head and tail (``queue_head``, ``queue_rest`` and ``queue_tail`` are
written) and no link write is made. Otherwise the link word of ``queue_tail``
is written with the new cell's buffer and ``rest`` at u + 1, and
``queue_tail`` takes the new buffer at u.

An arrival joins its queue for the request controller at s + 1 and a relink
at p + 6, which are the edges that the interface specification gives for
``QUEUE_LENGTH``. A relink and an arrival for the same queue can join at one
edge. The relink is then linked first, because the arrival waits one edge for
the write port.

Grant pipeline
--------------

Every accepted grant runs through the same stages. Grants are at least two
edges apart, so each stage holds at most one grant.

======= ==============================================================================
edge    action
======= ==============================================================================
p       the request controller's grant register takes the grant for queue q
p + 1   head lookup: the buffer X and ``rest`` of the head of q are registered, and
        the link read address register takes X
p + 2   link read of X's word. Bank 0 address register takes X. The one-cell flag is
        registered as ``queue_tail[q]`` equal to X, with no enqueue to q at this edge
p + 3   bank 0 read of X. Queue q is updated from X's link word (or emptied if it held
        one cell). Bank 1 address register takes X
p + 4   bank 1 read of X. Read data register takes the first beat. The lowest leaf of
        ``rest`` is found
p + 5   fabric output register takes the first beat (``fab_sop`` 1). ``relink_valid``
        and ``relink_queue`` are registered if ``rest`` is not 0
p + 6   first beat sampled on ``fab_data``. Fabric register takes the second beat.
        Relink enqueue, or push of X onto free list ``push_list``
p + 7   second beat sampled. Link write of the push or relink. A last leaf's buffer is
        counted free in ``free_total`` at this edge
======= ==============================================================================

A cell is therefore read by bank 0 at p + 3 and by bank 1 at p + 4, and its
buffer can be taken again no earlier than the edge after p + 6. No buffer is
written between its dequeue and its bank 1 read.

Bypasses
--------

The pipeline stalls nowhere. Where a register has not yet caught up with a
recent change, the value is taken from the change itself:

- Grants two edges apart to one queue. The second lookup at p + 3 takes the
  head from the first grant's link word, which is also being written into the
  queue registers at that edge.
- Link read and write at one address at one edge. The register file returns the
  old word, so the wrapper keeps the written word and returns it instead
  (write first).
- Dequeue read of X at p + 2 and an append writing X's word at p + 3 (enqueue at
  p + 2 onto a queue whose only cell is X). The queue update at p + 3 takes the
  word from the link write registers. This forwarding is applied to dequeue
  reads only.
- Enqueue at p + 3 onto a queue whose only cell is dequeued at that edge. The
  enqueued cell becomes head and tail, with no link write.
- Pop and push on one free list at one edge, with one buffer in the list. The
  pushed buffer becomes head and tail, with no link write.

Free list
---------

The free buffers form two linked lists through the link memory. Pops alternate
between the lists, starting with list 0, and pushes alternate likewise, so the
two lists together hold one FIFO of buffers and list ``pop_list`` is never
empty while a buffer is free. A single list is too slow, because taking its
head needs a link read of the head's word and one more edge to register the
result, and a second header two edges later would find the head not yet known. With two
lists each list is popped at most every fourth edge.

A pop takes ``list_head[pop_list]`` at h and updates the list at h + 1. If the
list held one buffer it becomes empty. Otherwise ``list_stale`` is set and the
head's word is read: the read address register takes the head at h whenever
a header is taken (a good or bad one, a dropped header's read is simply
unused), or at h + 1 if a grant lookup held the register at h. The new head is
registered one edge after the read, at h + 2 or h + 3.

A push of buffer X at p + 6 onto an empty list makes X head and tail.
Otherwise the old tail's word is written with X at p + 7 and ``list_tail``
takes X at p + 6.

After reset, list 0 holds buffers 0 to 127 in order and list 1 holds 128 to
255, with ``pop_list`` and ``push_list`` at 0. Both link macros are written in
parallel, word A in the first macro and word 128 + A in the second, with the
next buffer of the same list. Edge r is the first that samples the partition
``rst_n`` high, and r + 6 is the first edge out of the core reset. The write
registers take word 0 at r + 6 and word 127 at r + 133. The build is done
(``free_ready``) after edge r + 134, so ``line_ready`` rises after r + 135.

Link memory schedule
--------------------

The link memory is not divided into fixed slots, because a grant may arrive at
either phase of a two-cycle slot. Each grant instead owns one read and one
write at fixed offsets, and the other users take the free edges. Since grants
are at least two edges apart and headers at least two edges apart, nobody waits
more than one edge.

=========== ======================= ============================== ============================
port        fixed user (edge)       other users                    wait
=========== ======================= ============================== ============================
link read   dequeue (p + 2)         free-list refill (h + 1)       one edge, if a grant at h - 1
link write  push or relink (p + 7)  append of an arrival (s + 2)   one edge, if a grant at s - 5
bank 0      grant read (p + 3)      header write (h + 1)           one edge, if a grant at h - 2
bank 1      grant read (p + 4)      second-beat write (s + 1)      one edge, if a grant at s - 3
=========== ======================= ============================== ============================

A push onto an empty free list or a relink onto an empty queue writes only
registers, and its write edge is left idle.

Meeting requests
----------------

=============================================== ==============================================
requests at one edge                            outcome
=============================================== ==============================================
bank read and bank write                        the read keeps its edge, the write takes the
                                                next
dequeue read and refill read                    the dequeue reads, the refill reads next edge
push or relink write and arrival append         the delay line writes, the append is one edge
                                                later
link read and write, one address                the read returns the new word
dequeue update and enqueue, one queue           the new cell is head and tail if the queue
                                                held one cell, otherwise both changes apply
pop and push, one free list                     the pushed buffer is head and tail if the list
                                                held one buffer, otherwise both changes apply
relink and arrival join one queue               the relinked cell leaves first
good header and last-leaf release               the free count is unchanged
=============================================== ==============================================

Line ready and held cells
-------------------------

The free buffers are counted in ``free_total``, which is 256 after reset,
increases at p + 7 of every last-leaf grant and decreases one edge after every
good header, from the registered ``cell_in``. The buffers free after edge n
are therefore ``free_total`` minus ``cell_in``, which is 256 minus the cells
held, and ``free_count`` shows that value once the free list is built (0
before). ``line_ready`` is written at every edge n with::

    port_active and built and (header or second_expected or (enable and room))

where ``header`` is 1 when n takes a header, good or bad, ``second_expected``
is 1 when a second beat was expected before n and none is taken at n, and
``room`` is 1 when a buffer is free after n counting the release at n. A header
at n always makes a second beat expected, so the header check never reaches
``line_ready``, and ``room`` is needed only at edges without a header, where it
comes from registers alone. The free list always has a buffer ready when a
buffer is free, because a buffer is pushed at p + 6, one edge before it is
counted free.

Reset
-----

``port_active`` clears ``line_ready`` at the next edge. The core reset
``rst_n`` clears every valid flag, the queues, the free lists and the counters.
A grant taken before the partition's reset pin fell leaves its last beat on the
fabric before the core reset begins, so no cell is cut on the fabric. A cell
cut between its beats is forgotten with the rest of the state.

Conditions on the neighbours
----------------------------

A grant must name a cell no earlier than the edge after the cell joined its
queue, so that the enqueue (at most one edge after the join) has reached the
queue registers before the head lookup at p + 1. The request register alone
provides this edge, and the arbiter's round trip of at least 16 cycles adds a
wide margin. Because a cell joins only after its second beat, its bank 1 write
(at s + 1 or s + 2) always comes before the bank 1 read of its first grant.

Timing
------

Only the header check lies between the line input pins and the data inputs of
a few registers (``cell_in``, ``header_dropped`` and the second-beat flag).
Every enable, clock gate, bank request and the ``line_ready`` input on the line
path uses only ``line_valid``, ``line_sop`` and the second-beat state. The
lowest-leaf encoder works from the header register, and for a relink it is
split over two stages (one-hot leaf at p + 4, its number at p + 5). The link read data feeds the queue head registers
and the next head lookup in the same cycle through the wrapper's select and
two forwarding multiplexers. Every other path starts and ends at a register next to the
logic it serves. Clock gates enable the four 256-bit registers (header beat,
second beat, read data, fabric output) only in the cycles that load them.

A synthesis of ``voq_port`` with the project's script at the slow corner, with
ideal clocks and the constraints of ``func`` mode, met setup on every path.
The figures rest on the typical-only SRAM views and are estimates:

=============================================== ===============
worst path                                      setup slack
=============================================== ===============
``line_valid`` to the bank 0 address register   279.5 ps
link macro output to a queue head register      598.2 ps
register to a link macro input                  891.1 ps
=============================================== ===============

The early clock of the macros was not modelled in that run, and no placed or
routed timing exists yet.

The pipelined queue and idle-list management follows the routing engine of
"High Performance Routing Engine for an Advanced Input-Queued Switch Fabric"
(section III), whose idle queue and idle address register correspond to the
free lists and ``list_head`` here.

Model
-----

The Murphi model of the pipeline (``model/pipeline.m``) fires one rule per clock edge and
carries every register named above, the link words, both banks and the link
read and write registers, with four buffers and two queues. At any edge where
``line_ready`` allows it the line offers a unicast header for either queue or a
multicast header for both, with at most one multicast cell held, and after a
header it offers the second beat at the next edge or any later one. A grant may
come at any edge that is not right after another grant, for any queue holding
a cell that joined before that edge. A reference part of the state records
each held cell's leaves and the join order of every queue. A cell is tagged
with the number of its own buffer, and the tag is written into both banks, so
a read of any other buffer, or of a buffer written by the wrong cell, returns
the wrong tag. Bank contents and link words that carry no meaning (a free
buffer's data, a tail's link word) are undefined in the model, so any use of
them is an error.

The model checks these properties:

- every buffer is in exactly one queue or free list, in flight between its
  dequeue update and its push or relink, or held by the ingress between its
  pop and its enqueue (the lists are walked through the link words as the
  next read would see them);
- no bank write reaches a buffer between its head lookup and its bank 1 read;
- every lookup finds the oldest cell of the queue with its leaves, and both
  bank reads return that cell's tag, so no cell is sent out of order, twice,
  or with another cell's data;
- a header admitted by ``line_ready`` always finds a free-list head ready, so
  the free lists never leak and the line never stalls for them;
- the held count equals the reference and a second beat is always admitted.

An edge without input is always enabled, so the model has no deadlock, and a
grant to a backlogged queue is always served, which the checks above confirm.

``make model`` runs it with rumur on four threads. The committed size and one
run with ``BUFFERS`` set to 5, where a free list can hold three buffers, both
completed:

======================== =========== ============ ============ ==========
run                      result      states       rules fired  time
======================== =========== ============ ============ ==========
four buffers, two queues no error    972,672      2,755,056    14 s
five buffers, two queues no error    13,295,280   44,600,880   264 s
======================== =========== ============ ============ ==========

Model counterexamples
~~~~~~~~~~~~~~~~~~~~~

Each of these failing cases was found by the model, on the design as it then
stood or with the named bypass taken out, and each is a directed test for the
top-level testbench. Edges are those of the partition. At the top level a
grant sampled on ``gnt_word`` at edge t reaches the partition's grant register
at p = t + 2, and a beat taken on the line pins at edge n is taken by the
partition at the same edge.

==== ======================================== ======================================= ===========================
case sequence                                 failure without the fix                 fix
==== ======================================== ======================================= ===========================
1    unicast headers at h and h + 2 (second   the second header finds the head of     two free lists, pops and
     beat at h + 1) from an empty buffer      the single free list still being read   pushes alternating
2    queue q holds one cell X, grant for X    link read of X at p + 2 returns the     write-first forwarding in
     at p, second beat of the next cell for   old word while the append writes it     the link memory wrapper
     q taken at p
3    as case 2, second beat taken at p + 1    the append writes X's word at p + 3,    forwarding from the link
                                              after the dequeue read, and the         write registers to the
                                              one-cell flag misses the enqueue at     dequeue update; one-cell
                                              p + 2                                   flag includes that enqueue
4    as case 2, second beat taken at p + 2    the dequeue empties q while the         combined update: the new
                                              enqueue appends to X, and the cell is   cell becomes head and tail
                                              lost
5    two cells in one queue, grants at p      the second lookup reads the head        lookup takes the first
     and p + 2                                register before its update              grant's link word
6    multicast cell M for q0 and q1 sent on   the relink of M writes the new cell's   next-edge forwarding
     q0 at p, a grant at p + 3, a unicast     link word while the free list's refill  applied to dequeue reads
     header for empty q1 at p + 4, at least   read of that word waits, and the list   only
     three free buffers in the popped list    takes M as its next free buffer
==== ======================================== ======================================= ===========================

Cases 2 to 4 are one test with the second beat swept from p - 2 to p + 4. The
same sweep with a multicast cell relinked onto q (relink at edges p - 2 to
p + 4) covers the relink bypass. Case 6 was found at five buffers while a cell
still joined its queue at the edge after its header. Now that it joins after
its second beat, its successor's link word is written no earlier than h + 4,
after the refill. A five-buffer run with the refill forwarded as well found no
error (13,295,280 states), so the case is gone.
The test stays useful: after the sequence the buffer should be filled to 256
cells and drained, and the free count must return to 256 with every payload
intact. Case 1 is covered by continuous line traffic from an empty buffer with
grants two, three and four edges apart. The testbench also keeps the directed
test for a freed buffer taken while its reads are pending: 255 cells stored,
continuous arrivals and an arrival in the slot of a last-cell grant.

Decisions taken while modelling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The free list is two lists with alternating pops and pushes (case 1). A
  single list would need the link read data to feed the bank 0 address and
  the header registers directly, and even then it falls short when grants
  three edges apart take every other link read.
- Queue registers change at the enqueue edge and the link write follows one
  edge later, so a queue never waits for its link word and a dequeue needs
  forwarding from at most two writes (cases 2 and 3).
- The next-edge forwarding is limited to dequeue reads (case 6). A refill
  read's word belongs to a buffer that has already left the free list, so a
  write to it at the next edge is never a free-list write.
- The delay line pushes or relinks at p + 6. Any edge from p + 5 on would keep
  the buffer unwritten until after its bank 1 read, and p + 6 makes the relink
  coincide with the join edge of the interface specification, so the queue
  registers and the request controller's count change at one edge.
- An arrival that meets the delay line at the write port waits one edge, and
  relinks never wait, which puts the relink first when both join one queue at
  one edge.
- The free list is popped at h + 1 while the cell is enqueued only at s + 1,
  so the ingress holds the buffer in ``header_buffer`` between the two.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model has no bad headers, stray beats, ``enable``, ``port_active``, resets
or free-list build, and it starts with the lists as the build leaves them.
Data are checked at the bank reads, so the read data and fabric output
registers are not modelled. Queue numbers, leaf masks and the lowest-leaf
encoder are reduced to two queues, and at most one multicast cell is held.
The committed size has four buffers, where a free list holds at most two, and
the five-buffer run is made by changing the constant.
