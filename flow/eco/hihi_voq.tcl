source flow/hihi_voq/session.tcl
source flow/lib/eco.tcl
source flow/eco/saturate.tcl

# the signed-off top of release 1.1, timed over the views of the changed partition
set start $::env(ECO_START)
read_db $start.odb
read_top_corners
read_top_rc
set clock_tree_built 1
read_constraints $sdc
foreach corner {slow fast} {
    read_spef -corner $corner $start.spef
}
check_partitions
check_supplies
report_corners saturate_before

eco_snapshot
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M6 0.25
global_route -use_cugr -allow_congestion -start_incremental

# clear of GNT_CRC_ERRORS: a write to word offset 2 of the top's window
set offset {}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
    lappend offset [eco_output [eco_instance "u_ahb_slave.word_offset\[$bit\]_reg"]]
}
set pending_n [eco_output [eco_instance u_ahb_slave.top_pending_reg]]
set write_n [eco_output [eco_instance access_write_reg]]
set low [eco_cell eco_crc_errors_offset_low AND4x1 [dict create A [lindex $offset 0] B [lindex $offset 2] C [lindex $offset 3] D [lindex $offset 4]]]
set high [eco_cell eco_crc_errors_offset_high AND4x1 [dict create A [lindex $offset 5] B [lindex $offset 6] C [lindex $offset 7] D [lindex $offset 8]]]
set access [eco_cell eco_crc_errors_access NOR3x1 [dict create A [lindex $offset 1] B $pending_n C $write_n]]
set clear [eco_cell eco_crc_errors_clear AND4x1 [dict create A $low B $high C $access D [lindex $offset 9]]]
set clear_n [eco_cell eco_crc_errors_clear_n INVx1 [dict create A $clear]]

set planned_cells 12
set planned_nets 42
eco_saturate crc_errors {^u_top_regs\.crc_errors\[(\d+)\]_reg$} crc_error_reg $clear_n

eco_clear_fill 1.0
set moved [eco_legalize]
eco_reroute $moved {}
eco_fill
check_legal
check_partitions
check_supplies
eco_report $planned_cells $planned_nets $moved
eco_save
