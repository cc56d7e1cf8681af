source flow/voq_port/setup.tcl

read_kit_lef
read_kit_liberty slow
read_verilog $netlist
link_design $design
source flow/lib/rc.tcl
read_constraints $sdc
check_constraints

# outline
initialize_floorplan -die_area {0 0 130 134} -core_area {1.08 1.08 128.92 132.92} -site asap7sc7p5t
make_kit_tracks
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# data macros
# each half of the beat is one facing pair, bank 0 mirrored with its pins east and bank 1 upright with
# its pins west, so every write and read data bit of both banks meets in the channel between them.
# the pairs stand back to back from the west core edge, so no short row is left beside a macro.
set ram_width 16.72

# with 35% of the tracks a global route of the placed partition overflows first in these channels,
# and with the usual 75% it has no overflow anywhere, so 15.12 um is kept
set channel 15.12
set ram_y [expr {$core_y0 + 23.76}]
set x $core_x0
foreach half {low high} {
    fix_macro [instance_named fakeram_256x128 *bank0*$half] $x $ram_y MY
    set x [expr {$x + $ram_width + $channel}]
    fix_macro [instance_named fakeram_256x128 *bank1*$half] $x $ram_y R0
    set x [expr {$x + $ram_width}]
}

# link macros
# stacked against the east core edge with their pins west, facing the queue registers
set link_width 8.36
set link_height 33.6
set link_y [expr {$core_y0 + 32.4}]
foreach half {low high} {
    fix_macro [instance_named fakeregfile_128x64 *$half] [expr {$core_x1 - $link_width}] $link_y R0
    set link_y [expr {$link_y + $link_height}]
}
check_macros

# pins
# the south and north edges take pins on M5 tracks (x = 0.012 + 0.048 k). the line group uses every
# third track within x = 10 to 50, the fabric group every second and the control group every third
# track from x = 28 to 75.
set line_data [ports_in_order line_data*]
set line_pins [concat [lrange $line_data 0 127] line_valid line_sop line_ready [lrange $line_data 128 end]]
place_pin_row $line_pins M5 south 11.388 0.144

set fabric_data [ports_in_order fab_data*]
set fabric_pins [concat [lrange $fabric_data 0 127] fab_valid fab_sop [lrange $fabric_data 128 end]]
set x [place_pin_row $fabric_pins M5 north 28.524 0.096]

set control_pins {}
foreach pattern {rst_n gnt_* req_* csr_* scan_en scan_in* scan_out*} {
    lappend control_pins {*}[ports_in_order $pattern]
}
place_pin_row $control_pins M5 north [expr {$x + 1.344}] 0.144

place_pin -pin_name clk -layer M4 -location {0.1 67.02} -pin_size {0.2 0.024} -placed_status
set unplaced [lmap port [[ord::get_db_block] getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {$port getName} else continue
}]
if {[llength $unplaced] > 0} {
    stage_error "pins without a place: $unplaced"
}

# taps
# rows stop 1.08 um short of every macro, which keeps the macro pins free for access
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 1.08

swap_scan_flops scan_en
source flow/voq_port/pdn.tcl

check_macros
check_supplies
report_design_area
save_stage floorplan
