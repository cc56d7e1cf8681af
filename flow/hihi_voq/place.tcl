source flow/hihi_voq/setup.tcl

read_stage floorplan
set_kit_dont_use

# the clock stays ideal until the tree is built. timing-driven global
# placement diverged on this floorplan (GPL-0305), so placement follows
# wirelength and routability and the repairs below take the timing
global_placement -routability_driven -density 0.6 -pad_left 1 -pad_right 1

# the strip regions only steer global placement. the detailed placer keeps
# every cell outside a group out of the regions, and port and repair buffers
# join no group, so the groups are dissolved once the units are in place
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# the top's own two chains, stitched by location. the reset synchronizer's
# first stage never ends a chain
stitch_scan_chains scan_in scan_out 2 450 {u_reset_sync.first_stage*}

# port buffers, then electrical and setup repair around legalization
estimate_parasitics -placement
buffer_ports

# the line and fabric buses run straight between a port buffer and a
# partition pin, over the other row where a repeater cannot stand. resizer
# repeaters on them land in a channel, off the straight path, and the global
# route then takes them round the partitions, so these nets keep no repeater
foreach inst [partitions] {
  foreach iterm [$inst getITerms] {
    if {[regexp {^(line|fab)_} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch true
    }
  }
}
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement

global_connect
check_legal
check_partitions
check_supplies
check_constraints
report_stage place
save_stage place

# picture of the partitions, the keep-out and the cells, wide enough that a
# single cell shows
set ::env(QT_QPA_PLATFORM) offscreen
save_image -area [list 0 0 $die_width $die_height] -width 3000 \
  -display_option {Layers/* false} -display_option {Tracks/* false} \
  -display_option {Instances/Physical/* false} \
  $build_dir/place.png
