source flow/lib/stage.tcl
source flow/lib/scan.tcl

set database $env(SCAN_DB)
set out_dir $env(SCAN_DIR)
if {![file exists $database]} {
    stage_error "$database is missing, the level is not placed"
}
read_db $database
set block [ord::get_db_block]
file mkdir $out_dir

proc cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# scan inputs and scan outputs that a net reaches through buffers and inverters, each with the
# inversion picked up on the way
proc chain_reach {net inverted} {
    set reached {}
    foreach port [$net getBTerms] {
        set name [string map {\\ {}} [$port getName]]
        if {[$port getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} $name]} {
            lappend reached [list port $name $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend reached [list flop $inst $inverted]
        } elseif {[regexp {^(BUF|INV)} $master -> kind]} {
            set output [cell_output $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend reached {*}[chain_reach [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
            }
        }
    }
    return $reached
}

# chains from every scan input
set chain_count 0
foreach port [$block getBTerms] {
    if {[regexp {^scan_in\\?\[[0-9]+\\?\]$} [$port getName]]} {
        incr chain_count
    }
}
if {$chain_count == 0} {
    stage_error "the level has no scan_in port"
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr scan_flops
    }
}

set lengths {}
set inversions {}
set faults 0
for {set k 0} {$k < $chain_count} {incr k} {
    set net [[find_port "scan_in\[$k\]"] getNet]
    set length 0
    set inverted 0
    set fault ""
    while {$fault eq ""} {
        set reached [expr {$net eq "NULL" ? {} : [chain_reach $net 0]}]
        if {[llength $reached] != 1} {
            set fault "broken after $length flops, [llength $reached] scan inputs or outputs follow"
            break
        }
        lassign [lindex $reached 0] kind object stage_inverted
        set inverted [expr {$inverted ^ $stage_inverted}]
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$k\]"} {
                set fault "ends on $object after $length flops"
            }
            break
        }
        incr length
        set output [cell_output $object]
        if {$length > $scan_flops} {
            set fault "loops back on itself"
        } elseif {$output eq "NULL"} {
            set fault "broken at [$object getName], which has no output"
        } else {
            set inverted [expr {$inverted ^ ([[$output getMTerm] getName] eq "QN")}]
            set net [$output getNet]
        }
    }
    if {$fault ne ""} {
        puts "chain $k FAIL: $fault"
        incr faults
        continue
    }
    set polarity [expr {$inverted ? "inverted" : "true"}]
    puts [format "chain %2d  scan_in\[%d\] to scan_out\[%d\]  %d flops  %s" $k $k $k $length $polarity]
    lappend lengths $length
    lappend inversions $inverted
}
if {$faults > 0} {
    stage_error "$faults of $chain_count chains do not reach their scan output"
}
set chained [tcl::mathop::+ {*}$lengths]
if {$chained != $scan_flops} {
    stage_error "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
}

# chain facts for the testbench, first chain last in each vector
set facts [open $out_dir/scan_chains.svh w]
puts $facts "localparam int CHAIN_COUNT = $chain_count;"
puts $facts "localparam logic \[16 * CHAIN_COUNT - 1:0\] CHAIN_LENGTHS = {[join [lmap length [lreverse $lengths] {format "16'd%d" $length}] {, }]};"
puts $facts "localparam logic \[CHAIN_COUNT - 1:0\] CHAIN_INVERTED = $chain_count'b[join [lreverse $inversions] {}];"
close $facts

# the design in shift mode, test_mode high and every other input low
set connections {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    regsub {\[[0-9]+\]$} [string map {\\ {}} [$port getName]] {} bus
    if {[dict exists $connections $bus]} {
        continue
    }
    switch -glob -- "$bus [$port getIoType]" {
        {clk *} - {scan_en *} - {scan_in *} - {scan_out *} {dict set connections $bus $bus}
        {test_mode *} {dict set connections $bus "1'b1"}
        {* INPUT} {dict set connections $bus "'0"}
        default {dict set connections $bus ""}
    }
}
set wrapper [open $out_dir/scan_design.v w]
puts $wrapper "module scan_design (\n    input clk,\n    input scan_en,\n    input \[[expr {$chain_count - 1}]:0\] scan_in,\n    output \[[expr {$chain_count - 1}]:0\] scan_out\n);\n"
puts $wrapper "    [$block getName] u_[$block getName] ("
puts $wrapper [join [lmap {bus value} $connections {format "        .%s(%s)" $bus $value}] ",\n"]
puts $wrapper "    );\n\nendmodule"
close $wrapper

# the stitching leaves each old scan output net, named like its port, with a buffer still driving it.
# write_verilog would join that net to the port, so it is renamed in this session only.
foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net ne "NULL" && $net ne [$port getNet]} {
        puts "scan: net [$net getName] is not on port [$port getName], written as [$net getName]_unloaded"
        $net rename "[$net getName]_unloaded"
    }
}

# taps and other cells without a signal pin have no model
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[llength [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]] == 0} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $out_dir/netlist.v
puts "scan: $chain_count chains hold all $scan_flops scan flops, netlist written to $out_dir/netlist.v"
