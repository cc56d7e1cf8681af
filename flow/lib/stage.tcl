proc stage_error {message} {
    puts "STAGE ERROR: $message"
    error $message
}

# a constraint that matches nothing is only a warning in the timer, so it stops the stage here
proc read_constraints {sdc} {
    tee -variable messages [list read_sdc $sdc]
    set missing [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
    if {$missing > 0} {
        stage_error "$sdc: $missing constraints match nothing"
    }
}

proc check_constraints {} {
    if {![check_setup -verbose]} {
        stage_error "check_setup found unconstrained or unclocked timing"
    }
}

proc macro_instances {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# every macro upright, on the manufacturing grid, inside the core and clear of the others
proc check_macros {{orientations {R0 MY}}} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set macros [macro_instances]
    foreach inst $macros {
        set name [$inst getName]
        lassign [box_of $inst] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$inst getOrient] ni $orientations} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend faults "$name at ($x, $y) is off the manufacturing grid"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
    }
    foreach first $macros {
        lassign [box_of $first] ax0 ay0 ax1 ay1
        foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
            lassign [box_of $second] bx0 by0 bx1 by1
            if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    foreach fault $faults {
        puts "macro: $fault"
    }
    if {[llength $faults] > 0} {
        stage_error "[llength $faults] macro placement faults"
    }
    puts "macros: [llength $macros] placed legally"
}

# every supply pin of every instance on a supply net of its own kind, and each net in one piece
proc check_supplies {} {
    set block [ord::get_db_block]
    set faults 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                if {$faults < 20} {
                    puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
                }
                incr faults
            }
        }
    }
    if {$faults > 0} {
        stage_error "$faults supply pins unconnected"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            if {[catch {check_power_grid -net [$net getName] -error_file [stage_file [$net getName]_grid.rpt]} message]} {
                stage_error "supply net [$net getName] fails the grid check: $message"
            }
        }
    }
    puts "supplies: every supply pin connected"
}

proc check_legal {} {
    if {[catch {check_placement -verbose -report_file_name [stage_file placement.rpt]} message]} {
        stage_error "check_placement rejects the placement: $message"
    }
}

proc stage_file {name} {
    file mkdir $::build_dir/reports
    return $::build_dir/reports/$name
}

# written under a temporary name first, so a stage that stops leaves no database behind
proc save_stage {stage} {
    set path $::build_dir/$stage.odb
    write_db $path.tmp
    file rename -force $path.tmp $path
}

# common figures of a stage: area, utilization (cells, taps and macros over the core), cell count,
# threshold voltage shares and the worst setup paths with their logic depth
proc report_stage {stage {path_count 10}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    array set flavour {L 0 SL 0 R 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
            incr flavour($vt)
        }
    }

    set lines {}
    lappend lines [format "%-28s %s" stage $stage]
    lappend lines [format "%-28s %.1f" "core area (um2)" $core_area]
    lappend lines [format "%-28s %.1f" "cell area (um2)" $cell_area]
    lappend lines [format "%-28s %.1f" "macro area (um2)" $macro_area]
    lappend lines [format "%-28s %.1f" "utilization (%)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    lappend lines [format "%-28s %d" "cells (without taps)" $cells]
    foreach vt {L SL R} name {LVT SLVT RVT} {
        lappend lines [format "%-28s %.1f" "$name (% of cells)" [expr {100.0 * $flavour($vt) / max($cells, 1)}]]
    }
    lappend lines [format "%-28s %.3f" "worst setup slack (ns)" [expr {[sta::worst_slack_cmd max] * 1e9}]]
    lappend lines [format "%-28s %.3f" "total negative slack (ns)" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
    lappend lines ""
    lappend lines [format "%-48s %-48s %9s %6s" startpoint endpoint "slack ns" depth]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -sort_by_slack] {
        set pins [[$path_end path] pins]
        set start [lindex $pins end]
        set depth [llength [lsearch -all [lmap pin $pins {get_property $pin direction}] output]]
        if {![sta::Pin_is_top_level_port $start]} {
            incr depth -1
        }
        lappend lines [format "%-48s %-48s %9.3f %6d" [get_full_name $start] [get_full_name [lindex $pins 0]] [expr {[$path_end slack] * 1e9}] $depth]
    }
    set channel [open [stage_file $stage.rpt] w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
