set design hihi_voq
set build_dir build/$design
set abstract_dir build/voq_port/abstract
set sdc constraints/$design/func.sdc

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
suppress_message STA 1212
file mkdir $build_dir

# the kit and the partition's abstract, timed at the slow corner
proc read_views {} {
  read_kit_lef
  read_lef $::abstract_dir/voq_port.lef
  read_timing
}

proc read_timing {} {
  read_kit_liberty slow
  read_liberty $::abstract_dir/voq_port_slow.lib
}

# a later stage starts from the database of the one before
proc read_stage {stage} {
  read_db $::build_dir/$stage.odb
  read_timing
  source flow/lib/rc.tcl
  read_constraints $::sdc
}

# floorplan
set die_width 556
set die_height 348
set column_x {6 144 282 420}
set south_row_y 6
set north_row_y 152
set partition_height 134
set halo {111.5 298 166.5 348}
set clock_x 278

# one net's M9 strap pitch, a fifth of the 138 um column pitch, with VDD on
# every partition's center line and VSS halfway between
set m9_pitch 27.6

proc partitions {} {
  instances_of voq_port
}

proc partition {port} {
  [ord::get_db_block] findInst u_port$port
}

proc port_of {inst} {
  regexp {u_port(\d+)$} [$inst getName] - port
  return $port
}

proc to_dbu {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lmap value $box {expr {round($value * $dbu)}}
}

# eight partitions, the south row upright and the north row mirrored
proc check_partitions {} {
  check_macros
  set found [partitions]
  if {[llength $found] != 8} {
    stage_error "found [llength $found] voq_port instances, not 8"
  }
  foreach inst $found {
    set orient [expr {[port_of $inst] % 2 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $orient} {
      stage_error "[$inst getName] has orientation [$inst getOrient], not $orient"
    }
  }
}
