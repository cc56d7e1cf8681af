Partition placement at 30 queues
================================

The partition was taken from its synthesized netlist through floorplan, scan
swap and stitching, timing-driven global placement, repair and detailed
placement, and a global route on M2 to M6, with ``make place-voq_port``,
``make abstract-voq_port`` and ``make groute-voq_port`` at commit 17ce445
(``NUM_QUEUES`` = 30), four threads. Timing is at the slow corner with the
clock ideal, 5% derates, 10% on the macros, 33 ps of setup uncertainty, scan
flip-flops and clock gates in. Parasitics are the placer's estimate, then the
global route's. The SRAM views are typical only, so the slack figures are
estimates.

From the stage reports::

    stage                        place
    core area (um2)              16841.3
    cell area (um2)              3492.5
    macro area (um2)             6179.7
    utilization (%)              57.4
    cells (without taps)         24188
    SLVT (% of cells)            4.3
    worst setup slack (ns)       0.089
    total negative slack (ns)    0.000

    [INFO GRT-0018] Total wirelength: 232063 um
    Total          1597264        322260           20.18%             0 /  0 /  0
    global route overflow: 0
    worst setup slack (ns)       0.068

================================ ============ ============
figure                           placement    global route
================================ ============ ============
worst setup slack (ns)           +0.089       +0.068
total negative slack (ns)        0            0
overflow                         not routed   0
utilization                      57.4%        57.4%
================================ ============ ============

The worst paths after placement run from ``line_sop`` to the bank 0 address
register (ten cells deep). After the global route they run from ``rst_n`` to
the request FIFO of one queue (twelve cells deep, +0.068 ns). Both start at a
partition input whose budget (500 ps for the line, 350 ps for ``rst_n``) leaves
the rest of the cycle. The twelve scan chains hold 354 or 355 flip-flops each.

The global route uses 31% of M2, 33% of M3, 14% of M4 and M5 and 5% of M6.
The placer's own congestion estimate showed 2.8% of its tiles overflowed
during routability-driven placement, which the global route does not confirm.

Utilization is 57.4% against the 52% at which the outline is fixed at RTL
freeze, so the outline grows then. Hold, the clock tree and the early SRAM
clock were not run. The layout picture of this run is ``voq_port_place.png``.
