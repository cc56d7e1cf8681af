source flow/voq_port/session.tcl
source flow/lib/eco.tcl
source flow/eco/saturate.tcl

# the signed-off partition of release 1.1 with its sign-off extraction
set start $::env(ECO_START)
read_db $start.odb
read_corners {slow fast}
source flow/lib/rc.tcl
set clock_tree_built 1
read_constraints $sdc
foreach corner {slow fast} {
    read_spef -corner $corner $start.spef
}
check_macros
check_supplies
report_corners saturate_before

eco_snapshot
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# the four error counters, each with its event register and its clear
set planned_cells 28
set planned_nets 100
foreach {label index event} {
    beats_dropped 2 beat_dropped_reg
    headers_dropped 3 header_dropped_reg
    grants_ignored 4 grant_ignored_reg
    resyncs 5 resync_taken_reg
} {
    set clear_n [eco_output [eco_instance "u_csr.clear\[$index\]_reg"]]
    eco_saturate $label "^u_csr\\.count\\\[$index\\\]\\\[(\\d+)\\\]_reg\$" $event $clear_n
}

eco_clear_fill 1.0
set moved [eco_legalize]
eco_reroute $moved {}
eco_fill
check_legal
check_supplies
eco_report $planned_cells $planned_nets $moved
eco_save
