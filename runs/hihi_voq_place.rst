Top placement and global route over the partition abstracts
===========================================================

The top was floorplanned, given its power grid, placed and globally routed
over eight copies of the placed partition's abstract, with the stages of
``flow/hihi_voq`` at commit 2875bb4 (four threads), the top's netlist from
``make synth-hihi_voq`` and the partition's LEF and Liberty views from the
placement at 30 queues. The stages were run with the same OpenROAD commands
as the make targets. Timing is at the slow corner with an ideal clock, the
partitions timed by their placed timing models, and every figure is an
estimate.

From the stage reports::

    stage                        place
    utilization (%)              73.5
    cells (without taps)         7558
    worst setup slack (ns)       0.009
    total negative slack (ns)    0.000

    stage                        groute
    worst setup slack (ns)       -0.656
    total negative slack (ns)    -5.453
    clk   u_port6/csr_resync_cycles[0]          -0.656      5
    clk   u_ahb_slave.ahb_hrdata[9]_reg/D       -0.405     14

================================ ============ ============
figure                           placement    global route
================================ ============ ============
worst setup slack (ns)           +0.009       -0.656
total negative slack (ns)        0            -5.453
overflow                         not routed   0
utilization of the core          73.5%        73.5%
================================ ============ ============

Congestion of the row channel (y = 140 to 152) and of the band under the
keep-out, by layer, from the global route:

====== ================== =================
layer  row channel use    band use
====== ================== =================
M2     53.2%              88.7%
M3     30.1%              38.1%
M4     54.5%              80.4%
M5     37.8%              28.9%
M6     55.1%              54.1%
M7     8.1%               0.6%
====== ================== =================

The row channel carries the odd ports' line buses and the even ports' fabric
buses on M7 with 8% of its tracks, so the straight routes of the mirrored
north row need no jog there (review finding R6). The band under the keep-out
carries the west-to-east traffic on M2 and M4 at 80 to 89%, with no overflow,
but the router sends some of it round through the column channels, which is
what makes the global route's slack fall: the worst paths are the register
bus to port 6 (``csr_resync_cycles``) and the read data OR tree back to the
AHB-Lite slave's ``ahb_hrdata`` register (review finding R9 holds only in
part). Both paths need a register station near the far partitions; that is
RTL work for the next pass, since ``csr_resync_cycles`` is static and the read
return can take one more wait state only with a change of the interface
specification.

The global router is given M2 to M8 with M8 at zero capacity: with M7 as its
top layer it counted every M7 track over the partitions as used, although the
abstract obstructs only M1 to M6. No signal uses M8 (its usage is 0), and the
floorplan check lists the setting as pending. The cause was not found.

Not run: the clock tree, hold, detailed routing, the IR drop and flat timing.
The layout picture of this run stands beside this record.
