Release 1.2 eco: saturating error counters
==========================================

Release 1.2 changes one behaviour of release 1.1: the five error counters
(``GNT_CRC_ERRORS`` of the top, ``BEATS_DROPPED``, ``HEADERS_DROPPED``,
``GRANTS_IGNORED`` and ``RESYNCS`` of each port) hold at 0xFFFF instead of
wrapping, as the interface specification's register map gives it. The change
is made as an eco on the signed-off databases of release 1.1. The committed
``rtl/`` and ``tb/`` stay the frozen design, and ``eco/rtl.patch`` and
``eco/tb.patch`` are applied by ``make eco-src`` to a copy under
``build/eco/src``, from which the eco levels are synthesized and tested.

Plan
----

Every register of the netlist is a scan flop with only ``QN``, which carries
the inverted value. The eco stage (``flow/eco/saturate.tcl``) finds each
counter's 16 registers by name, walks the fan-in of their ``D`` pins back to
registers and ports, and takes as the counter's increment logic the cells in
between. The event register's ``QN`` enters that logic at a few pins, directly
or behind buffers that may also serve other logic. Those pins move to a gated
event,

    event_n' = event_n | (saturated & clear_n)

so a counter at 0xFFFF sees no event unless the clearing write of that cycle
loads it, and reset keeps its own path. The stage stops if any cell that the
moved pins reach drives anything but the counter's own logic and registers.

The cells, all LVT and none of the ``xp`` drives that the flow bars:

========================= =========================================== ===== ======
part                      cells                                       cells nets
========================= =========================================== ===== ======
all ones, per counter     4 ``OR4x1`` over the 16 ``QN``, 1 ``OR4x1``   5
saturated, per counter    1 ``INVx1``                                     1
gated event, per counter  1 ``AO21x1``                                    1
top clear decode          2 ``AND4x1``, ``NOR3x1``, ``AND4x1``,           5
                          ``INVx1`` over the word offset, the pending
                          top access and the write flag
========================= =========================================== ===== ======

Planned before the run, from the netlist of release 1.1:

========================== ============ ================================================
level                      cells added  nets added or rewired
========================== ============ ================================================
``voq_port``               28           100: 7 new per counter, and per counter the 16
                                        register outputs, the clear register's and the
                                        event register's output
``hihi_voq``               12           42: 12 new, the 10 word offset outputs, the
                                        pending and write flags, the 16 register
                                        outputs, the event register's output and the
                                        buffer behind it, which also feeds the
                                        interrupt status and keeps that load
========================== ============ ================================================

No cell of release 1.1 is removed, moved or resized: every existing cell is
locked while the legalizer places the new ones, and fill is taken out only
within 1 um of the new cells and placed again after routing. Only the nets
above lose their wires before the incremental global and detailed route; the
detailed router can still rip up and repair a neighbour where a new wire
crosses it. The sign-off configurations ``signoff/voq_port_eco.toml`` and
``signoff/hihi_voq_eco.toml`` keep ports, pins, pin order, outline, clock tree
and placement of release 1.1 under ``[frozen]``, and set goals of no cell
removed or moved, at most the planned cells added, and the planned nets plus
10% for that repair of neighbours.

A counter's longest path gains the all-ones tree and the gated event ahead of
the increment logic, about 80 ps at SS, against at least 370 ps of slack on
those endpoints in release 1.1.

Trial on the release 1.1 databases
----------------------------------

The stages ran first on the final databases of the whole run at 23ecb57
(release 1.1), outside ``make signoff``. Three things changed the scripts
before the commit that the whole run builds:

- The first partition run stopped on its own check, ``eco: cone cell
  place1013 also drives _42224_/C``. ``place1013`` buffers the core reset,
  which every counter's logic shares. The check now follows only what the
  moved event pins reach, and the reset's buffers keep their loads.
- The first top run stopped with ``eco: _2762_ on the event path also drives
  _2815_/A1``. The CRC error register feeds the counter through a buffer,
  ``_2762_``, whose output also sets ``IRQ_STATUS`` bit 0. The search now
  passes through buffers and moves only the counter's pins behind them, so the
  buffer keeps the interrupt load, and the top's plan counts its output net.
- The partition's sign-off on the trial database passed ``frozen`` (28 cells
  added, none removed, moved or resized) and failed the goal of 100 nets,
  with 106 rerouted. A comparison of the DEF of release 1.1 with the eco's
  found the six extra nets (``_03626_``, ``net885``, ``net886``,
  ``_17909_``, ``_21290_`` and ``u_buffer.u_cell_reader.beat_data[54]``)
  with their pins unchanged and new wires: the detailed router's repair of
  neighbours crossed by new wires. The goal now allows the plan plus 10%.

The trial's own reports (``saturate.rpt``, ``saturate_corners.rpt``):

=================== ================= ================= ================= =================
level, corner       setup before (ns) setup after (ns)  hold before (ns)  hold after (ns)
=================== ================= ================= ================= =================
``voq_port``, SS    +0.013            +0.014            +0.043            +0.043
``voq_port``, FF    +0.230            +0.229            +0.013            +0.013
``hihi_voq``, SS    +0.017            +0.015            +0.052            +0.051
``hihi_voq``, FF    +0.208            +0.209            +0.012            +0.012
=================== ================= ================= ================= =================

The stage's detailed route left no violation at either level, and neither
reported a slew or capacitance miss. The partition stage took about 5
minutes and the top's 20, most of it the detailed router's passes over the
whole block. The worst paths through the new cells end on the counters'
registers with 371 ps of setup slack at SS in the partition and 298 ps in
the top. The partition's
sign-off on the trial database then passed (29 checks).

Equivalence of the top
----------------------

The top's sign-off on the trial database passed 29 checks and failed one::

    ERROR equiv        5 of 6 items passed, 80 s
            error registers: 1 of 610 registers' next states are undecided: u_req_framer.req_word[57]_reg

``req_word[57]`` is bit 1 of the request word's CRC, an XOR over 32 of the
entry register's bits, whose RTL the eco does not touch. The check compared
the final netlist with a whole synthesis of the patched RTL, and that
synthesis maps the top's logic differently from release 1.1 (30 ``XOR2`` and
231 ``XNOR2`` against 21 and 237), and the check gave up on the two CRC
trees at its bound of 50,000 conflicts. The miter that it
left (``abc.rest.aig``, 188 AND nodes) was decided by ``yosys-abc`` with
``&sat -C 5000000``, so the trees are equal, but the sign-off does not pass
an undecided point.

The top's reference is therefore written by ``flow/eco/reference.tcl`` from
two netlists: release 1.1's synthesis, with the fan-in of the 16
``GNT_CRC_ERRORS`` registers taken from the synthesis of the patched RTL (73
cells) in place of the 54 cells that fed those registers alone. Every other
register keeps the logic that release 1.1 synthesized from the same RTL. The
partition's reference stays the whole synthesis of the patched RTL, which
its check decides. On the trial database:

================================================== ================================
reference (``files.synth``)                        ``signoff --only equiv``
================================================== ================================
whole synthesis of the patched RTL                 ERROR, 1 register undecided
release 1.1's synthesis, unchanged                 FAIL, the 16 ``GNT_CRC_ERRORS``
                                                   registers differ
release 1.1's synthesis with the patched fan-in    PASS, 6 of 6
================================================== ================================

``size``, ``structure`` and ``gatesim`` also passed on that reference
(2,299 cells, 24 of 24 simulations). The LEF comparison in front of the top's
stage (``cmp``) was seen to stop on a copy of the partition's abstract with
the clock pin moved from M4 to M5 (``differ: byte 251, line 16``).
