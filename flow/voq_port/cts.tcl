source flow/voq_port/session.tcl
source flow/voq_port/clock.tcl

read_db $build_dir/place.odb
read_corners {slow fast}
source flow/lib/rc.tcl
read_constraints $sdc
set_kit_dont_use
set_routing_layers -signal M2-M6 -clock M2-M6
estimate_parasitics -placement

# sram clock pins off the tree
# the tree builder would give the macros a tree of their own, so their pins are taken off here and
# fed from an early tap once the register tree stands
set sram_pins [sram_clock_pins clk]
foreach pin $sram_pins {
    $pin disconnect
}

# register tree
# leaf clusters stay within 20 um, because leaves of 18 flops over 30 um routed to 83 ps of clock slew
# at the typical corner, over the limit of 60
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -apply_ndr none -dont_use_dummy_load \
    -sink_clustering_enable -sink_clustering_max_diameter 20 -sink_clustering_size 16
detailed_placement

set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

# early sram clock
# each macro gets a buffer of its own on the tree net whose arrival, with that buffer, comes nearest
# to 60 ps ahead of the mean register arrival at the slow corner. the macros need 50 ps of hold on
# every input, and the early clock comes out of their input setup paths.
hang_srams_early $sram_pins 60
report_sram_clock cts_tap $sram_pins

# post-tree repair
# the placement's port buffers skip scan_en, which is held by case analysis, so it gets its own
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port_buffer
repair_corners
detailed_placement
optimize_mirroring
estimate_parasitics -placement

check_legal
check_constraints
report_clock_skew -setup
report_clock_skew -hold
report_sram_clock cts $sram_pins
report_corners cts
report_stage cts
save_stage cts
