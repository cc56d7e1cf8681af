source flow/voq_port/setup.tcl

read_db $build_dir/place.odb
read_kit_liberty slow
source flow/lib/rc.tcl
read_constraints $sdc

# the same layers and derating as the placer's congestion estimate
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
tee -variable messages [list global_route -allow_congestion -verbose \
    -congestion_report_file [stage_file groute_congestion.rpt]]
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages - overflow
puts "global route overflow: $overflow"

estimate_parasitics -global_routing
report_stage groute
if {$overflow > 0} {
    stage_error "global route leaves $overflow overflow"
}
save_stage groute
