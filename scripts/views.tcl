set level $::env(VIEW_LEVEL)
set view $::env(VIEW)
set out $::env(VIEW_OUT)
source flow/$level/session.tcl

# abstract, written as the partition's
if {$view eq "lef"} {
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $out
    exit
}

# netlists, every instance with supplies, then without fill and taps
if {$view eq "netlist"} {
    read_db $build_dir/final.odb
    write_verilog -include_pwr_gnd $::env(VIEW_SUPPLY_OUT)
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
            odb::dbInst_destroy $inst
        }
    }
    write_verilog $out
    exit
}

# constraints of one mode as the final stage reads them, with both corners and the built tree
if {[regexp {^sdc_(\w+)$} $view -> mode]} {
    set sdc constraints/$level/$mode.sdc
    open_stage final
    write_sdc -no_timestamp $out
    exit
}

# timing model at one corner, from the routed database and its parasitics
read_db $build_dir/final.odb
read_kit_liberty $view
if {$level eq "hihi_voq"} {
    read_liberty $abstract_dir/voq_port_$view.lib
}
source flow/lib/rc.tcl

# the view writer counts a driving cell on the clock port into every arc, so the functional
# constraints are read without the one on the clock
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
    set clock_ports [lmap pin [get_property [all_clocks] sources] {get_full_name $pin}]
    set ports [lmap port [lindex $args end] {
        if {[get_full_name $port] in $clock_ports} continue else {set port}
    }]
    set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}
set clock_tree_built 1
# with the top's wire transitions at the partition's inputs, as the flow writes its views
set ::wire_transitions 1
read_constraints $sdc
read_spef $build_dir/final.spef
write_timing_model -library_name ${design}_$view -cell_name $design $out
