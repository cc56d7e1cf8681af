source flow/voq_port/setup.tcl
source flow/voq_port/corners.tcl
suppress_message STA 1111
suppress_message STA 1140

# a stage after the tree, from the database of the one before with both corners and the built clock
proc open_stage {previous} {
    read_db $::build_dir/$previous.odb
    read_corners {slow fast}
    source flow/lib/rc.tcl
    set ::clock_tree_built 1
    read_constraints $::sdc
}

# setup first, then hold with scan_en free so that the shift paths get hold repair too
proc repair_corners {} {
    repair_design
    repair_timing -setup -repair_tns 100
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 20
    read_constraints $::sdc
}
