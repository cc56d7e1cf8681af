# port buffers, electrical repair and setup repair around legalization, with the clock still ideal
proc repair_placement {} {
    estimate_parasitics -placement
    buffer_ports
    repair_design
    detailed_placement

    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100
    detailed_placement
    optimize_mirroring
    estimate_parasitics -placement
}
