# release 1.2: an error counter holds at 0xffff
#
# every register of the netlist has only QN, which carries the inverted value. a counter is held
# by blocking its event where it enters the increment logic: the gated event goes low-active to
# the same sinks, as
#   event_n' = event_n | (saturated & clear_n)
# so a clearing write still loads the event, and reset keeps its own path.

set eco_flavour L
set eco_added {}
set eco_touched {}

proc eco_plain_name {name} {
    string map {\\ {}} $name
}

proc eco_instance {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[eco_plain_name [$inst getName]] eq $name} {
            return $inst
        }
    }
    stage_error "eco: no instance $name"
}

proc eco_sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

proc eco_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    stage_error "eco: [$inst getName] drives nothing"
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# the registers of one counter, bit 0 first
proc eco_counter_registers {pattern} {
    set bits {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [eco_plain_name [$inst getName]] -> bit]} {
            dict set bits $bit $inst
        }
    }
    if {[dict size $bits] != 16} {
        stage_error "eco: $pattern matches [dict size $bits] registers, not 16"
    }
    lmap bit [lsort -integer [dict keys $bits]] {dict get $bits $bit}
}

# combinational cells between the registers' D pins and the registers and ports before them
proc eco_cone {registers} {
    set cone {}
    set leaves {}
    set nets [lmap inst $registers {[$inst findITerm D] getNet}]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [eco_driver $net]
        if {$driver eq "NULL" || [eco_sequential $driver]} {
            dict set leaves [$net getName] $driver
            continue
        }
        dict set cone [$driver getName] $driver
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    list $cone $leaves
}

# everything that the event pins reach stays in the cone or ends at the counter's registers
proc eco_check_exclusive {sinks cone registers} {
    set ends [lmap inst $registers {$inst getName}]
    set todo [lmap iterm $sinks {$iterm getInst}]
    set seen {}
    while {[llength $todo]} {
        set inst [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach iterm [[eco_output $inst] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set sink [$iterm getInst]
            if {[dict exists $cone [$sink getName]]} {
                lappend todo $sink
            } elseif {!([$sink getName] in $ends && [[$iterm getMTerm] getName] eq "D")} {
                stage_error "eco: [$inst getName] on the event path also drives [$sink getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return [dict size $seen]
}

# pins of the cone on a net or behind its buffers, which can serve other logic too
proc eco_cone_sinks {net cone} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend sinks {*}[eco_cone_sinks [eco_output $inst] $cone]
        } elseif {[dict exists $cone [$inst getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc eco_touch {net} {
    dict set ::eco_touched [$net getName] 1
}

# a new cell beside the pins it joins, placed later by the legalizer
proc eco_cell {name function inputs} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster ${function}_ASAP7_75t_$::eco_flavour]
    if {$master eq "NULL"} {
        stage_error "eco: no master $function"
    }
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    set x 0
    set y 0
    dict for {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        eco_touch $net
        set location [[eco_driver $net] getLocation]
        incr x [lindex $location 0]
        incr y [lindex $location 1]
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            [$inst findITerm [$mterm getName]] connect $output
        }
    }
    eco_touch $output
    $inst setLocation [expr {$x / [dict size $inputs]}] [expr {$y / [dict size $inputs]}]
    $inst setPlacementStatus PLACED
    lappend ::eco_added $inst
    return $output
}

# one counter: 16 registers, the register of its event and the low-active clear
proc eco_saturate {label pattern event_register clear_n} {
    set registers [eco_counter_registers $pattern]
    lassign [eco_cone $registers] cone leaves
    set event_n [eco_output [eco_instance $event_register]]
    if {![dict exists $leaves [$event_n getName]]} {
        stage_error "eco: $event_register does not feed $label"
    }
    set sinks [eco_cone_sinks $event_n $cone]
    if {[llength $sinks] == 0} {
        stage_error "eco: no sink of $event_register in the logic of $label"
    }
    set path [eco_check_exclusive $sinks $cone $registers]
    puts "eco: $label, 16 registers, [dict size $cone] cells of increment logic, [llength $sinks] event pins, $path cells on the event path"

    # all ones, from the inverted outputs
    set groups {}
    foreach group {0 1 2 3} {
        set inputs {}
        foreach pin {A B C D} bit [lrange $registers [expr {4 * $group}] [expr {4 * $group + 3}]] {
            dict set inputs $pin [eco_output $bit]
        }
        lappend groups [eco_cell eco_${label}_ones$group OR4x1 $inputs]
    }
    set not_saturated [eco_cell eco_${label}_not_saturated OR4x1 [dict create A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $groups 3]]]
    set saturated [eco_cell eco_${label}_saturated INVx1 [dict create A $not_saturated]]

    # the gated event
    set gated [eco_cell eco_${label}_event AO21x1 [dict create A1 $saturated A2 $clear_n B $event_n]]
    foreach iterm $sinks {
        eco_touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $gated
    }
    return $registers
}

# fill is taken out only around the new cells, and the legalizer moves nothing else
proc eco_clear_fill {radius} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {int($radius * $dbu)}]
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lassign [$inst getLocation] x y
        foreach added $::eco_added {
            lassign [$added getLocation] ax ay
            if {abs($x - $ax) <= $reach && abs($y - $ay) <= $reach} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    puts "eco: $removed fill cells removed within $radius um of the new cells"
}

proc eco_fill {} {
    set masters {}
    foreach flavour {R L SL} {
        lappend masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    filler_placement -prefix ECO_FILLER_ $masters
    global_connect
}

# what the stage added and touched, against the plan
proc eco_report {planned_cells planned_nets moved} {
    set lines {}
    lappend lines [format "%-34s %8s %8s" figure planned done]
    lappend lines [format "%-34s %8d %8d" "cells added" $planned_cells [llength $::eco_added]]
    lappend lines [format "%-34s %8d %8d" "nets added or touched" $planned_nets [dict size $::eco_touched]]
    set others [lmap inst $moved {if {$inst in $::eco_added} continue else {$inst getName}}]
    lappend lines [format "%-34s %8d %8d" "existing cells moved or resized" 0 [llength $others]]
    foreach inst $::eco_added {
        lappend lines [format "  %-40s %-22s %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    set channel [open [stage_file saturate.rpt] w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# the final database, netlist and DEF are written ahead of extraction, which drops the router's
# patches
proc eco_save {} {
    write_def $::build_dir/final.def
    write_verilog $::build_dir/final.v
    save_stage final

    eco_extract $::build_dir/final.spef
    report_clock_skew -setup
    report_clock_skew -hold
    report_corners saturate
    eco_report_electrical saturate_electrical.rpt
    report_stage saturate
    report_checks -through [get_pins eco_*/Y] -path_delay max -group_path_count 10 -format end > [stage_file saturate_paths.rpt]
    report_checks -through [get_pins eco_*/Y] -path_delay min -group_path_count 10 -format end >> [stage_file saturate_paths.rpt]
}
