# a bus bit split into its own port in the netlist keeps its brackets escaped
proc find_port {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set port [$block findBTerm $candidate]
        if {$port ne "NULL"} {
            return $port
        }
    }
    stage_error "port $name not found"
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [find_port $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# every flop becomes its muxed-scan twin of the same size and threshold, with SE on the enable port
# and SI left open until the chains are stitched by location
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFF([HL])QN(x\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge size flavour]} {
            continue
        }
        set twin [[ord::get_db] findMaster SDF${edge}${size}_$flavour]
        if {$twin eq "NULL"} {
            stage_error "no scan twin for [[$inst getMaster] getName]"
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(DFF|DHL|DLL)}]]
    if {$plain > 0} {
        stage_error "$plain flops or latches have no scan twin"
    }
    puts "scan: $swapped flops swapped for scan flops"
}

proc instance_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains follow vertical strips of equal flop count from west to east. each runs south through the
# strip's west half and back north through its east half, so it starts and ends near the north edge.
proc order_scan_chains {flops chain_count avoid_last} {
    set located [lsort -real -index 1 [lmap inst $flops {list $inst {*}[instance_center $inst]}]]
    set chains {}
    set first 0
    for {set k 0} {$k < $chain_count} {incr k} {
        set size [expr {[llength $located] / $chain_count + ($k < [llength $located] % $chain_count)}]
        set strip [lrange $located $first [expr {$first + $size - 1}]]
        incr first $size
        set half [expr {$size / 2}]
        set down [lsort -real -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set up [lsort -real -increasing -index 2 [lrange $strip $half end]]
        set chain [lmap entry [concat $down $up] {lindex $entry 0}]

        # a chain must not end on a synchronizer's first stage
        set last [lindex $chain end]
        foreach pattern $avoid_last {
            if {[string match $pattern [$last getName]]} {
                set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
            }
        }
        lappend chains $chain
    }
    return $chains
}

# a scan output tied low in the netlist loses its tie cell, and any buffer between, once nothing
# else reads them; a buffer left behind would keep the port's net name and drive it a second time
# in a written netlist
proc release_tie {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            release_tie $input
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc stitch_scan_chains {in_port out_port chain_count max_length {avoid_last {}}} {
    set block [ord::get_db_block]
    set flops [lmap inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {set inst} else continue
    }]
    set count [llength $flops]
    set needed [expr {($count + $max_length - 1) / $max_length}]
    if {$needed > $chain_count} {
        stage_error "$count scan flops need $needed chains of at most $max_length, the design has $chain_count"
    }

    set lengths {}
    set k 0
    foreach chain [order_scan_chains $flops $chain_count $avoid_last] {
        set previous [port_net "$in_port\[$k\]"]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }
        set output [find_port "$out_port\[$k\]"]
        set tie [$output getNet]
        $output disconnect
        $output connect $previous
        if {$tie ne "NULL"} {
            release_tie $tie
        }
        lappend lengths [llength $chain]
        incr k
    }

    set report [open [stage_file scan_chains.rpt] w]
    for {set k 0} {$k < $chain_count} {incr k} {
        set line [format "chain %2d  %s\[%d\] to %s\[%d\]  %d flops" $k $in_port $k $out_port $k [lindex $lengths $k]]
        puts $line
        puts $report $line
    }
    close $report
    puts "scan: $count flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
