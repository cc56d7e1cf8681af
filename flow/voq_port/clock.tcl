# arrival of the rising clock at a pin, in ps at one corner
proc clock_arrival_at {pin corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    return [expr {[dict get $times clk $corner] * 1e12}]
}

# macro pins on the clock port's net, the register file's read and write clocks among them
proc sram_clock_pins {port} {
    set pins {}
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# tree buffers with no clock gate between them and the clock port. the tree builder names its
# buffers clkbuf and its balancing buffers delaybuf.
proc ungated_tree_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(clk|delay)buf} [$inst getName]]} {
            continue
        }
        set driver [driver_of [[$inst findITerm A] getNet]]
        while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver eq "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

proc distance_um {first second} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {(abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])) / double($dbu)}]
}

# the tree buffer that brings a macro's pin nearest the target at the slow corner, counting the
# macro buffer's own delay and 0.3 ps a um of wire from the tap, with a slight preference for near taps
proc nearest_tap {buffers arrivals target location delay} {
    set best {}
    foreach inst $buffers arrival $arrivals {
        set distance [distance_um [instance_center $inst] $location]
        set cost [expr {abs($arrival + $delay + 0.3 * $distance - $target) + 0.05 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $inst]
        }
    }
    return [lindex $best 1]
}

# a macro's buffer stands just outside the macro's edge at its clock pin, on the side of the pin
proc tap_location {sram pin} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set macro [$sram getBBox]
    set box [$pin getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
        return [list [expr {[$macro xMin] - 3 * $dbu}] $y]
    }
    return [list [expr {[$macro xMax] + 2 * $dbu}] $y]
}

proc hang_srams_early {pins lead} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set buffers [ungated_tree_buffers]
    set arrivals [lmap inst $buffers {clock_arrival_at [$inst getName]/Y slow}]
    set target [expr {[mean_clock_arrival clk slow] - $lead}]
    puts "sram clock: [llength $buffers] ungated tree buffers, macro clock target [format %.1f $target] ps at the slow corner"

    # buffers placed and legalized first, so that the taps are chosen on their final wires
    set taps {}
    foreach sram [lsort -unique -command compare_names [lmap pin $pins {$pin getInst}]] {
        set name "[string map {. _} [$sram getName]]_clock_tap"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach pin $pins {
            if {[$pin getInst] eq $sram} {
                $pin connect $net
                set clock_pin $pin
            }
        }
        $buffer setLocation {*}[tap_location $sram $clock_pin]
        $buffer setPlacementStatus PLACED
        lappend taps $buffer $clock_pin
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement

    # the tap is picked again from the measured delay of buffer and wires until it settles
    foreach {buffer pin} $taps {
        set location [instance_center $buffer]
        set delay 20.0
        set tap {}
        for {set round 0} {$round < 4} {incr round} {
            set next [nearest_tap $buffers $arrivals $target $location $delay]
            if {$next eq $tap} {
                break
            }
            set tap $next
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
            estimate_parasitics -placement
            set wire [expr {0.3 * [distance_um [instance_center $tap] $location]}]
            set delay [expr {[clock_arrival_at [pin_name $pin] slow] - [clock_arrival_at [$tap getName]/Y slow] - $wire}]
        }
        puts "sram clock: [pin_name $pin] from [$tap getName], [format %.1f [clock_arrival_at [pin_name $pin] slow]] ps"
    }
    estimate_parasitics -placement
}

# each macro's clock arrival against the mean register arrival, at every corner
proc report_sram_clock {stage pins {corners {slow fast}}} {
    set lines [list [format "%-56s %-8s %10s %10s %10s" pin corner "clk ps" "mean ps" "lead ps"]]
    foreach corner $corners {
        set mean [mean_clock_arrival clk $corner]
        foreach pin $pins {
            set arrival [clock_arrival_at [pin_name $pin] $corner]
            lappend lines [format "%-56s %-8s %10.1f %10.1f %10.1f" [pin_name $pin] $corner $arrival $mean [expr {$mean - $arrival}]]
        }
    }
    set channel [open [stage_file ${stage}_sram_clock.rpt] w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
