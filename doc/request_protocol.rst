Hihi-VOQ request protocol specification
=======================================

A port tells the remote arbiter about its stored cells with request entries
and sends one cell for every grant entry that the arbiter returns. The request
controller of the partition ``voq_port`` (module ``voq_req_ctrl``) keeps one
request FIFO per queue, picks the queue to request in each cycle, checks every
grant entry, and runs the clear and the ignore window that bring the port and
the arbiter back into agreement after a reset or a lost word. The scheme is the
request FIFO controller of "High Performance Routing Engine for an Advanced
Input-Queued Switch Fabric" (section III), here with ``REQ_DEPTH`` = 16
requests per queue, a round-robin pick and at most one entry per cycle.

Pins, entry formats and register offsets are given in the Hihi-VOQ interface
specification. This document fixes the behaviour that specification leaves
open inside the partition. Edges are rising edges of ``clk`` at the partition,
and "sampled at edge n" has the interface specification's meaning.

Queue state
-----------

Each queue q has three registers:

=============== ============= ================================================================
register        width         content
=============== ============= ================================================================
``fifo[q]``     ``REQ_DEPTH`` outstanding requests, thermometer coded: bit i is set when more
                              than i requests are outstanding
``length[q]``   9             cells that joined q and are not granted (``QUEUE_LENGTH``)
``pending[q]``  9             cells of q not yet requested
=============== ============= ================================================================

``pending[q]`` always equals ``length[q]`` minus the number of ones in
``fifo[q]``. It is kept as a register of its own and reloaded from
``length[q]`` on a clear, so no population count is needed. The request FIFO
controller of the source paper keeps the same difference between its own
queue length and the policing module's (section III).

The registers change at an edge as follows. All changes of one edge are
applied together.

================================== ================== ============ =====================
event                              ``fifo[q]``        ``length``   ``pending``
================================== ================== ============ =====================
cell joins q (arrival or relink)   unchanged          +1           +1
request for q written              shifts in a one    unchanged    -1
grant for q accepted one edge ago  drops the oldest   -1           unchanged
clear written                      all zero           unchanged    reloaded from length
================================== ================== ============ =====================

An arrival and a relink can join one queue at the same edge and add two. A cell
joins at the edge at which the buffer's ``arrival_valid`` or ``relink_valid``
is sampled, which is the edge after its second beat was taken, or edge p + 6
of the grant that sent its previous leaf.

Requests
--------

A queue is eligible when ``pending[q]`` is not zero and ``fifo[q]`` is not full.
The pick takes two cycles. At every edge the eligibility of all queues is
registered from the queue state. In the next cycle a round-robin search picks
one registered queue, starting after the queue last requested (after reset,
at queue 0), and at the following edge the request register (``req_valid``,
``req_queue``) takes it, ``fifo[q]`` shifts in a one and ``pending[q]`` falls
by one.

The registered eligibility does not yet show the request written at the last
edge, and that request is the only update that can make a queue ineligible.
The pick therefore skips the queue requested at the previous edge. One queue is
then requested at most every other cycle, which equals the grant rate of one
lane, while several queues together still fill every cycle. A cell that joins
at edge j can be requested at edge j + 2 at the earliest.

No request is written at an edge that samples ``rst_n`` low, at an edge at
which a clear is pending or written, or in the ignore window. The pick of such
a cycle is dropped and the queue keeps its eligibility. ``req_queue`` is 0
whenever ``req_valid`` is 0.

The search is a parallel-prefix OR over the queues, once over the queues after
the last requested one and once over all of them. Its depth grows with the
logarithm of ``NUM_QUEUES``, five OR stages at 32 and six at 48. The priority
mask for the next pick is the prefix of the search that won, so updating it
adds no depth.

Let R be the request loop at the partition's pins: the number of edges from
the edge that writes a request into ``req_valid`` to the first edge at which
its grant can be sampled on ``gnt_valid``. At the arbiter's round trip of 16,
with two request stages and two grant stages in the top, R is 20. A request
stays in its FIFO until one edge after its grant, so a backlogged queue that is
granted in every second cycle holds R/2 + 1 = 11 requests after each request,
and the registered eligibility needs one place more, so ``REQ_DEPTH`` = 16
keeps its lane full up to R = 29, a round trip of 25 cycles.

Grants
------

A grant entry sampled at edge p on ``gnt_valid`` and ``gnt_queue`` is accepted
when all of these held before edge p:

- ``rst_n`` is high and the partition's logic is out of reset,
- no clear is pending and the ignore window is closed,
- the grant register did not take an accepted grant at edge p - 1,
- ``gnt_queue`` is below ``NUM_QUEUES`` and bit 0 of its FIFO is set.

The check is made ahead of the grant register, so ``deq_valid`` and
``deq_queue`` reach the buffer straight from flip-flops written at edge p. The
buffer needs about half of the next cycle for its head lookup. The grant pins
arrive about 0.35 ns into the cycle, and the check is a select of one FIFO
head bit by ``gnt_queue`` and an AND with flags that come from registers.

An accepted grant removes the oldest request of its queue and one cell from
``length`` at edge p + 1, so ``QUEUE_LENGTH`` shows it from p + 1. The next
grant to the port cannot be accepted before p + 2, so the check never sees the
one-edge lag.

=================================== ==============================================================
entry sampled at edge p             effect
=================================== ==============================================================
grant, accepted                     ``deq_valid`` high after p, queue state changed at p + 1
grant, not accepted, queue below 63 counted in ``GRANTS_IGNORED`` at p + 1
resync (queue 63)                   counted in ``RESYNCS`` at p + 1, clear pending after p
any entry during reset              dropped and not counted (``rst_n`` sampled low at p, or the
                                    logic in reset at p)
=================================== ==============================================================

Clear and ignore window
-----------------------

A port resynchronises after its reset, on a resync entry and on a dropped
grant word, which the top delivers to every port as queue 63. A resync sampled
at edge p makes a clear pending. The clear is written into the request
register at the next edge that samples ``rst_n`` high, normally p + 1. Call
that edge k. At edge k every FIFO is emptied, ``pending`` is reloaded from
``length`` and a window counter is loaded with ``csr_resync_cycles`` (N).
Grants sampled at edges k + 1 to k + N are ignored and counted, and no request
is written at those edges. A grant sampled at edge k, with the clear still
pending, is ignored and counted too. The first request can be written at edge
k + N + 1.

A resync sampled inside the window makes a new clear pending. That clear is
written at the next edge and restarts the window from there. A resync sampled
at edge k itself is merged into the clear written at k and counted, and no
second clear is sent, because whatever it reports happened before that clear
left the port.

N must be at least R. The arbiter answers a request word with a bad CRC,
including one that carried the port's clear, with a resync in its next grant
word, and that resync reaches the port at edge k + R at the earliest. With
N of R or more it falls inside the window and restarts it before any new
request leaves. With N = R - 1 the port requests again while the arbiter still
holds its old requests (see the model counterexamples below). At R = 20 this is
the interface specification's minimum of 20, and the reset value of 24 leaves
four cycles of margin. ``csr_resync_cycles`` is read at the edge that writes
the clear. N = 0 leaves no window.

Events at one edge
------------------

=============================================== ==============================================================
events                                          outcome
=============================================== ==============================================================
arrival and relink to one queue                 ``length`` and ``pending`` rise by two
join and accepted grant applied on one queue    ``length`` unchanged, ``pending`` +1, oldest request removed
request and accepted grant applied on one queue ``fifo[q]`` keeps its count, ``pending`` -1, ``length`` -1
join at the edge that writes a clear            included in the reloaded ``pending``
accepted grant applied at the edge of a clear   cannot happen, because a grant is accepted only with no clear
                                                pending and a resync needs an entry of its own, so the
                                                earliest clear is one edge after the grant is applied
resync and grant for one port in one word       cannot happen (one entry per port). A dropped grant word
                                                loses its grant and arrives as resync, and the clear
                                                requests that cell again from the reloaded ``pending``
resync at the edge that writes a clear          merged into that clear and counted
resync inside the window                        new clear at the next edge, window restarts
grant in the word after an accepted grant       ignored and counted. The arbiter has then given up a
                                                request that the port still holds, and the two disagree
                                                until the next resync
grant for a queue from ``NUM_QUEUES`` to 62     ignored and counted
pick ready at a clear or inside the window      clear written, no request, the queue stays eligible
counter event at the edge of a clearing write   the counter is 1 after that edge
=============================================== ==============================================================

Reset
-----

Edge e is the first edge that samples the partition's ``rst_n`` low and edge r
the first that samples it high, as in the interface specification.

- From edge e, grant entries are dropped without being counted, and
  ``req_valid`` is 0 after every edge that samples ``rst_n`` low. A grant
  accepted at edge e - 1 or earlier still reaches the buffer and its cell
  drains.
- A chain of six flip-flops without reset shifts ``rst_n``. Its last stage is
  the synchronous reset of the rest of the partition, which is held in reset at
  edges e + 6 to r + 5 and takes its first values at r + 6.
- The reset leaves every FIFO, ``length``, ``pending``, counter and the window
  at zero and a clear pending. The clear is written at edge r + 6. A grant
  sampled at r + 6 is ignored and counted, the window covers r + 7 to
  r + 6 + N, and the first request can be written at r + 7 + N.

Stored cells are discarded by the buffer's own reset, so ``length`` starts
from zero. The arbiter may still hold requests from before the reset, and the
clear removes them.

Port registers
--------------

The port registers (module ``voq_port_csr``) answer the port window on the
register bus. A read with ``csr_valid`` sampled at edge c registers the word
offset at c and selects the word in the next cycle, and ``csr_rdata`` takes it
at c + 1 and holds it for one cycle. It is 0 at every other time. The address
register at c gives the 32-to-1 select of queue lengths (48-to-1 at most) a
whole cycle.

A write sampled at edge c to a counter clears it at c + 1, whatever the data.
Writes to other offsets are ignored. No port register holds written data, so
the register bus carries no write data.

=================== =========================================== ==========================
register            event                                       counted at
=================== =========================================== ==========================
``CELLS_IN``        buffer's ``cell_in`` pulse                  the edge after the pulse
``CELLS_OUT``       buffer's ``cell_out`` pulse                 the edge after the pulse
``BEATS_DROPPED``   buffer's ``beat_dropped`` pulse             the edge after the pulse
``HEADERS_DROPPED`` buffer's ``header_dropped`` pulse           the edge after the pulse
``GRANTS_IGNORED``  grant entry not accepted, sampled at p      p + 1
``RESYNCS``         resync entry or dropped word, sampled at p  p + 1
=================== =========================================== ==========================

``STATUS`` shows the buffer's ``free_count`` and ``free_ready``, and
``QUEUE_LENGTH`` q shows ``length[q]``. Offsets of queues from ``NUM_QUEUES``
on read 0.

Timing
------

======================================== =========================================================
path                                     arrangement
======================================== =========================================================
grant pins to grant register             check ahead of the register, ``deq_valid`` straight from
                                         a flip-flop
eligibility to request register          registered eligibility, then the search, the FIFO shift
                                         and the ``pending`` update in one cycle
queue state                              one clock gate per queue, enabled from registered
                                         eligibility, the grant register, the join inputs, a
                                         pending clear and reset. ``scan_en`` is the test enable
window and clear                         flags from registers, ready before the grant pins arrive
``QUEUE_LENGTH`` read                    address register, then the select into ``csr_rdata``
======================================== =========================================================

The clock gate enable covers every change to its queue, because a request can
only go to a queue that was registered as eligible.

A trial synthesis of the request controller alone (yosys and abc with the
slow-corner libraries, ideal clock, no wires, 32 queues) gave these paths.
They are estimates until the partition is placed.

======================================== ============ ============== ===========
path                                     cells deep   arrival (ps)   slack (ps)
======================================== ============ ============== ===========
pick to ``pending`` (deepest)            16           829            241
grant pins to grant register             9            639            422
join inputs to a queue's clock gate      7            378            649
======================================== ============ ============== ===========

The grant path counts from an input delay of 350 ps and the join path from
150 ps. The controller came to
7,838 cells, 1,209 of them flip-flops and 32 clock gates.

Protocol model
--------------

The exchange between one port and the arbiter is model-checked in Murphi
(``make model``, rumur with four threads). One rule is one clock edge: the
arbiter takes the oldest request entry and sends a grant entry, and the port
takes the oldest grant entry and writes a request entry. Both paths are shift
registers of fixed length, so the loop R is the sum of their lengths. At every
edge the port may request any eligible queue or none, which covers the
round-robin pick and its skip, and the arbiter may grant any queue it holds a
request for, but not in two consecutive words. Between edges a cell can join
either queue.

Faults are choices of the edge rule: a request word with a bad CRC (lost at the
arbiter, which then sends resync), a grant word with a bad CRC (delivered to
the port as resync), and a port reset of any length, which discards the port's
cells. A grant carries a flag that is set when the arbiter takes a clear while
the grant is on its way. A one-way rule ends all faults, so that liveness is
judged on fault-free paths from every reachable state. Idle fields of entries
are undefined.

=========================== =====
size                        value
=========================== =====
queues                      2
``REQ_DEPTH``               3
cells per queue             4
request path stages         2
grant path stages           3
loop R                      5
window N                    5
=========================== =====

The model checks these properties:

- A message that its receiver does not expect is an error: a request beyond
  ``REQ_DEPTH`` at the arbiter, or a grant outside the window and without a
  pending clear for a queue with no outstanding request, for an empty queue,
  or in the word after an accepted grant.
- No grant is accepted that the arbiter sent before it took the port's latest
  clear.
- ``pending`` plus the outstanding requests equals ``length`` for every queue,
  so a cell is neither requested twice nor forgotten.
- When no entry is on its way, no clear is pending, the window is closed and
  the arbiter owes no resync, the port and the arbiter hold the same number of
  requests for every queue.
- From every reachable state a fault-free path leads to a quiet state with no
  stored cell, so stored cells are always granted and leave. Rumur's check that
  every state has a move to a different state also holds.

================================================ ===================================== =========
model                                            first error                           states
================================================ ===================================== =========
as specified (N = R = 5)                         none                                  755,416
N = R - 1                                        request beyond ``REQ_DEPTH``          186,459
N = R - 2                                        grant without an outstanding request  55,069
grants accepted while the clear is pending       grant without an outstanding request  24,020
resync inside the window ignored                 port and arbiter disagree when quiet  20,082
requests allowed inside the window               request beyond ``REQ_DEPTH``          69,580
no clear after port reset                        port and arbiter disagree when quiet  4,580
arbiter silent on a bad request word             port and arbiter disagree when quiet  651
resync at the clear's edge sends a second clear  none                                  839,216
================================================ ===================================== =========

The specified model runs in about 20 seconds. The variants were checked by
editing a copy of the model and are not part of ``make model``.

Decisions
~~~~~~~~~

- The window must be at least R, not R - 1. A lost clear is answered by a
  resync that arrives R edges after the clear left, and only a window that is
  still open then keeps the port from requesting before the restart.
- Grants are ignored from the edge after a resync, and after reset, while the
  clear is pending, not only inside the window.
- A resync at the edge that writes a clear is merged into it. The model passes
  both with and without the merge, and the merge sends fewer clears.
- The arbiter keeps its requests for the port after sending resync and drops
  them when the clear arrives. Grants it sends in between reach the port in
  its window and are ignored.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- The pipelines inside the port: the two-cycle pick, the grant applied one
  edge after the grant register, and the six-edge reset chain. An accepted
  grant changes the queue state at the edge that takes it, and a reset acts at
  once. The events table above argues why the one-edge lag is not visible.
- More than two queues, more than four cells a queue, other ports and the CRC
  itself. A bad word is a whole-word loss, as the interface specification
  defines.
- An arbiter whose resync takes longer than a grant. Its extra delay must be
  added to R.
- Counters and registers.

Model counterexamples
~~~~~~~~~~~~~~~~~~~~~

Each case below is one of the failing traces above, stated as a directed test
of the partition or the subsystem.

1. Lost clear at the end of the window. Set ``RESYNC_CYCLES`` to R, drop the
   request word that carries the port's clear, and answer with resync. The
   resync arrives at the last edge of the window. The port must write a new
   clear at the next edge and no request before the new window ends, and
   ``RESYNCS`` counts one.
2. Stale grant at the window's end. Keep a grant on its way while the port
   sends clear, timed to be sampled at edge k + N. It must be counted in
   ``GRANTS_IGNORED`` and send no cell. A grant for a new request sampled at
   k + N + 1 or later is accepted.
3. Grant at the first edge out of reset. Let the arbiter hold requests of a
   port, reset the port, and send a grant sampled at r + 6. It must be ignored
   and counted, the first entry after reset must be clear, and no cell leaves.
4. Resync inside the window. Drop a grant word a few edges after a clear. A new
   clear must follow at the next edge, the window must restart, and every cell
   stored before must still leave exactly once.
5. Back-to-back resyncs. Drop two consecutive grant words. The port sends one
   clear, counts two in ``RESYNCS``, and sends a second clear only for a resync
   sampled after the edge that wrote the first.
6. No request in the window. With cells stored in several queues, no
   ``req_valid`` may be high at edges k + 1 to k + N after any clear, and
   every stored cell is requested again after the window.
