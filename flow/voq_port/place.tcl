source flow/voq_port/setup.tcl

read_db $build_dir/floorplan.odb
read_kit_liberty slow
source flow/lib/rc.tcl
read_constraints $sdc
set_kit_dont_use

# the partition routes on M2 to M6, the top routes over it on M7
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25

# the clock stays ideal until the tree is built
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1
source flow/voq_port/scan.tcl

repair_placement

global_connect
check_macros
check_supplies
check_legal
check_constraints
report_stage place
write_def $build_dir/place.def
save_stage place
