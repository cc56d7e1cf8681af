set design voq_port
set build_dir [expr {[info exists ::env(PORT_BUILD)] ? $::env(PORT_BUILD) : "build/voq_port"}]
set netlist [expr {[info exists ::env(PORT_NETLIST)] ? $::env(PORT_NETLIST) : "$build_dir/synth.v"}]
set sdc [expr {[info exists ::env(PORT_SDC)] ? $::env(PORT_SDC) : "constraints/voq_port/func.sdc"}]
# the partition is repaired and its views written with the transitions of the top's long wires at
# its inputs, which the constraints apply where this is set
set ::wire_transitions 1

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/place.tcl
suppress_message STA 1212
file mkdir $build_dir
