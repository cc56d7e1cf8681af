Partition clock tree, routing and first sign-off
================================================

The placed partition of commit f740dd5 (``NUM_QUEUES`` = 30) was taken through
``make cts-voq_port``, ``make route-voq_port``, ``make final-voq_port`` and
``make gds-voq_port``, with four threads and eight in the routing stage. Every
stage after placement loads the slow and fast libraries in one session, so
repair sees setup and hold together. The SRAM views are typical only, so every
slack figure that involves a macro is an estimate.

First run
---------

============================== ============ ============ ============ ============
figure                         placement    clock tree   global route detailed
                                                         and repair   route, fill
============================== ============ ============ ============ ============
cells (taps and fill aside)    24,176       29,971       30,676       30,676
utilization                    57.4%        60.6%        60.9%        60.9%
slow setup WNS (ns)            +0.089 [1]_  +0.002       -0.022       +0.015
slow setup TNS (ns)            0            0            -1.219       0
slow hold WNS (ns)             not timed    +0.034       +0.032       +0.025
fast setup WNS (ns)            not timed    +0.264       +0.260       +0.298
fast hold WNS (ns)             -0.015 [1]_  +0.019       +0.005       -0.001
register clock latency, slow   ideal        270 to 338   280 to 351   258 to 332
register clock latency, fast   ideal        157 to 199   161 to 215   143 to 196
global-route overflow          not run      not routed   0            0
detailed-route violations      not routed   not routed   not routed   0
stage time                     about 3 min  6.1 min      19 min       1.3 min
============================== ============ ============ ============ ============

.. [1] With the clock ideal. The fast-corner hold figure was read in a separate
   session on the placed database and is not part of the placement stage.

Latencies are in ps and include the gated branches. Parasitics are the
placer's estimate up to the clock tree, the global route's in the routing
stage and the kit's extraction rules (OpenRCX) after fill. The routing
stage's own report still shows -0.022 ns, because it is written from the
global-route estimate. Hold is repaired with a 20 ps margin and with
``scan_en`` free, so the scan shift paths are repaired in the same pass. The
clock tree stage inserted 5,130 hold buffers, most of them on scan-in pins,
and the routing stage added 705 more. The routed design uses 32.8% of the M2
tracks, 37.0% of M3, 15.3% of M4, 15.8% of M5 and 6.7% of M6 (global route).

Clock tree
----------

The register tree is built from ``BUFx12_ASAP7_75t_L`` with clock wires
estimated on M5 and no non-default rule. It has 648 buffers, five levels from
the root to the registers of the ungated tree and one tree below each of the
34 clock gates. The first run stopped in the tree builder::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx14_ASAP7_75t_SL.

The tree is therefore built without dummy loads (``-dont_use_dummy_load``).

The SRAM clock pins are taken off the clock net before the tree is built, and
each macro then gets its own ``BUFx12`` just outside its clock pin, fed from a
tree net with no clock gate above it. The tap is chosen so that the macro pin
sees the clock about 60 ps ahead of the mean register arrival at the slow
corner. In the first run the search found only two candidate nets, because
the tree builder names its balancing buffers ``delaybuf`` and the search
followed ``clkbuf`` names alone::

    sram clock: 2 ungated tree buffers, macro clock target 246.8 ps at the slow corner
    sram clock: u_buffer.u_queue_mgr.u_link_ram.u_high from clkbuf_2_0_0_clk, 185.1 ps

The macros were then 65 to 98 ps early. The search now follows any buffer up
to the clock port (349 candidates), places and legalizes the macro buffers
before it chooses, and corrects the choice by the measured delay of buffer and
wire. The macros sort by name, so the choice repeats from run to run.

========================================== ============ ============
macro clock pin                            lead, slow   lead, fast
========================================== ============ ============
``u_bank0.u_low/clk``                      66 ps        42 ps
``u_bank0.u_high/clk``                     52 ps        33 ps
``u_bank1.u_low/clk``                      66 ps        42 ps
``u_bank1.u_high/clk``                     67 ps        42 ps
``u_link_ram.u_low/rclk``, ``wclk``        71 ps        46 ps
``u_link_ram.u_high/rclk``, ``wclk``       66 ps        40 ps
========================================== ============ ============

The leads are measured against the mean register arrival after the tree
stage's repair, with placement parasitics.

Routing
-------

Global routing on M2 to M6 at the placer's 25% derating left no overflow after
one extra iteration. The first detailed route stopped on a deprecated option
(``DRT-0509``), and the second found no access to macro pins::

    [WARNING DRT-0418] Term u_buffer.u_bank0.u_high/rd_out[0] has no pins on routing grid
    [ERROR DRT-0255] Maze Route cannot find path of net u_buffer_u_queue_mgr_u_link_ram_u_high_clock_tap_clk
        in worker of routeBox ( 119700 95760 ) ( 123690 99750 ).

Every signal pin of the six macros stood 24 nm off the M4 tracks
(y = 0.012 + 0.048 k), since the floorplan places the macros at y = 24.84,
33.48 and 67.08 um. The routing stage now moves each macro up onto the grid,
which its 1.08 um halo absorbs, and draws the power grid again so that the
macro vias follow. The warnings then disappeared, and detailed routing
converged in five iterations (8,322, 879, 511, 24 and 0 violations) in
10 minutes on eight threads. The kit has no antenna rules, so no diodes were
inserted. The better fix is to place the macros on the track grid in the
floorplan, after which the shift in the routing stage is zero.

First sign-off run
------------------

The first whole run, ``signoff run signoff/voq_port.toml -j 8``, took 11
minutes on the final database and GDS of this run and ended::

    SIGNOFF FAIL voq_port (not signed off): 7 passed; failed: gatesim, equiv, rtl, crossings, placement,
    macros, grid, antenna, power, corners, parasitics, sdc, constrained, exceptions; open: structure,
    routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, goals

Every check under "failed" passed on the partition and failed only because
its pending row covered both levels with nothing failing under it at this
one. Those rows now name the top alone. The checks that failed on the
partition itself are these.

============= ====================================================================================
check         finding
============= ====================================================================================
slack         setup -0.006 ns in func at SS (``rst_n`` into the request FIFO of queue 10,
              14 endpoints), output hold -0.002 ns in shift at FF (``scan_out[5]``, 3 endpoints)
clocks        clock-pin slew at TT up to 83.1 ps on 32 of 4,249 pins, against 60 ps
electrical    slew up to 89.8 ns at the SE pins of all 4,284 scan flip-flops, in both modes
routing       8,152 M2, 600 M3, 467 M4 and 131 M5 min-area markers, 2,664 corner-spacing markers
drc           7,651 V1.M2.EN.2, 686 M3.S.6, 111 M2.S.6 and 3 V1.S.3 markers, 3 M2 wires
              missing from the GDS
lvs           the same 3 M2 wires missing from the GDS
ir            1.97% on VDD and 4.27% on VSS, against 0.8%, worst at the link register file
              ``u_low`` on the east edge
structure     15 constant outputs (``csr_rdata[17]`` and up) and 32 unread inputs (``csr_wdata``)
              without an ``[[allow]]`` entry
record        no row in the runs table, since no whole run has passed
============= ====================================================================================

Its figures were a setup slack of -0.006 ns, a hold slack of -0.002 ns,
49.1 mW, 211,910 um of wire and 3,993 um2 of cell area. The bench, coverage,
mutants, size, design and fault checks passed, and the checks of equivalence,
the netlist against the RTL, gate-level simulation, crossings, placement,
macros, the grid, power, corners, parasitics and the constraints passed on
the partition.

The causes, and the fixes put into the second run:

* ``scan_en`` drove every SE pin from the port. The placement's port buffering
  skips an input under case analysis, and repair left the net alone for the
  same reason. The clock tree stage now puts a buffer on the port and repairs
  slew and capacitance with ``scan_en`` free.
* The final stage wrote its database after ``extract_parasitics``, which drops
  the router's patches (the routing check says so in a note). The database,
  DEF and netlist are now written before extraction. The fill is plain
  filler cells, because decap cells placed after routing can break spacing to
  the wires.
* The TT clock slew sits on leaves of 18 flip-flops over about 30 um
  (``clknet_8_82__leaf_clk_regs`` spans 27 by 33 um). Leaf clusters are now
  held to 20 um and 16 sinks.
* Setup repair gets a 15 ps margin and hold repair 30 ps, to cover the sign-off
  extraction and the shift mode's tighter output hold (-45 ps against -20 ps
  in func) at ``scan_out``.

The three missing M2 wires lie where KLayout's DEF reader joins a path whose
end segment is shorter than its width (five such warnings in the stream log),
and the IR drop follows the grid and the feed points, which the routing
stages do not change. Neither was addressed before the second run.

Second run
----------

The flow was run again from the same placement with those fixes
(``make gds-voq_port``, 22 minutes in all). The repair of ``scan_en`` put 71
buffers on its net, and hold repair at the clock tree stage could not reach
the 30 ps margin everywhere (``RSZ-0064``, +15.5 ps left at the worst endpoint).

============================== ============ ============ ============
figure                         clock tree   global route detailed
                                            and repair   route, fill
============================== ============ ============ ============
cells (taps and fill aside)    33,793       34,421       34,421
utilization                    62.2%        62.4%        62.4%
slow setup WNS (ns)            +0.017       +0.023       +0.026
slow hold WNS (ns)             +0.051       +0.051       +0.034
fast setup WNS (ns)            +0.264       +0.275       +0.302
fast hold WNS (ns)             +0.015       +0.019       +0.012
register clock latency, slow   298 to 384   302 to 422   292 to 397
register clock latency, fast   172 to 236   175 to 271   166 to 242
global-route overflow          not routed   0            0
detailed-route violations      not routed   not routed   0
stage time                     8 min        12 min       1.5 min
============================== ============ ============ ============

Detailed routing converged in five iterations (8,262, 927, 503, 26 and 0
violations) in 7.5 minutes. The SRAM clock pins lead the mean register
arrival by 51 to 63 ps at the slow corner and 30 to 41 ps at the fast corner
after the tree stage.

Second sign-off run
-------------------

The same command on the second run's database and GDS took 9 minutes and
ended::

    SIGNOFF FAIL voq_port (not signed off): 20 passed; failed: routing, drc, lvs, slack, clocks;
    open: structure, ir, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals

Routing, drc, lvs, slack and clocks passed on the partition and failed only
on their pending rows from the first run, which are now removed with the
antenna row (the kit has no antenna rules at either level). A third run of
the same command on the same database, with the pending list as committed,
ended::

    SIGNOFF OPEN voq_port (not signed off): 25 passed; open: structure, ir, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, goals

=========================== ============== ==============
figure                      first run      second run
=========================== ============== ==============
setup slack (ns)            -0.006         +0.016
hold slack (ns)             -0.002         +0.004
clock latency (ns)          not recorded   0.339
clock skew (ns)             not recorded   0.104
port skew (ns)              not recorded   0.047
clock-pin slew over 60 ps   32 pins        0
SE slew over 0.32 ns        4,284 pins     0
pins over 0.32 ns in all    4,284          3 (up to 0.343 ns)
router check markers        12,019         0
DRC rules broken            4              0 (11,518 stock markers)
GDS wires missing           3              0
IR drop VDD / VSS           1.97% / 4.27%  1.97% / 4.26%
cell area (um2)             3,993          4,255
wire length (um)            211,910        209,920
power (mW)                  49.1           48.0
=========================== ============== ==============

The stream log of the second run has no path-joining warning (the first had
five), and no database wire is missing from its GDS, so the patches written
into the DEF also removed the short end segments that KLayout had joined. The open items are these:

* ``ir``: the drop peaks at the link register file ``u_low`` on the east
  edge (124.7, 50.1 um), 4.26% on VSS. The nearest VSS feed points of the
  top's M9 straps lie at x = 106.4 um, and each register file draws 2.0 mW
  there. The grid and the feed points were not changed in these runs.
* ``electrical``: three pins at the slow corner reach 0.343 ns of slew
  against 0.32 ns (``_23486_/A`` first, then a scan-in pin of
  ``beat_data[170]_reg``).
* ``structure``: 15 constant outputs (``csr_rdata[17]`` and up) and 32 unread
  inputs (``csr_wdata``) have no ``[[allow]]`` entry.
* ``record``: the runs table holds no row, since no whole run has passed.

The slow-corner setup margin is small (+0.016 ns at sign-off), on
``rst_n`` paths into the request FIFOs. The macros are moved onto the track
grid in the routing stage rather than placed there by the floorplan. The
SRAM views are typical only, so the timing and IR figures that involve them
are estimates.
