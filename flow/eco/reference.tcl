# the top's reference netlist for equivalence: the synthesis of release 1.1 with the fan-in of the
# changed registers taken from the synthesis of the patched rtl.
#
# a whole resynthesis restructures the request word's crc trees, whose rtl is unchanged, and the
# equivalence check gives up on them (50,000 conflicts). this keeps them as release 1.1 built them.
source flow/hihi_voq/setup.tcl
source flow/eco/saturate.tcl

set pattern {^u_top_regs\.crc_errors\[(\d+)\]_reg$}
set mode $::env(REFERENCE_MODE)
set cone_file $::env(REFERENCE_CONE)
read_views

# the patched synthesis: each cone cell with its pins, and where each outside net comes from
if {$mode eq "cone"} {
    read_verilog $::env(REFERENCE_NETLIST)
    link_design $design
    set registers [eco_counter_registers $pattern]
    lassign [eco_cone $registers] cone leaves
    set cells {}
    dict for {name inst} $cone {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
            }
        }
        lappend cells [list $name [[$inst getMaster] getName] $pins]
    }
    set sources {}
    dict for {net driver} $leaves {
        if {$driver eq "NULL"} {
            lappend sources $net port {}
        } else {
            foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend sources $net [eco_plain_name [$driver getName]] [[$iterm getMTerm] getName]
                }
            }
        }
    }
    set ends [lmap inst $registers {list [eco_plain_name [$inst getName]] [[[$inst findITerm D] getNet] getName]}]
    set channel [open $cone_file w]
    puts $channel [list $cells $sources $ends]
    close $channel
    puts "reference: [llength $cells] cells over [llength $ends] registers from the patched synthesis"
    exit
}

# release 1.1's synthesis with those cells in place of its own
read_verilog $::env(REFERENCE_NETLIST)
link_design $design
set block [ord::get_db_block]
set channel [open $cone_file]
lassign [read $channel] cells sources ends
close $channel

set instances {}
foreach inst [$block getInsts] {
    dict set instances [eco_plain_name [$inst getName]] $inst
}
set nets {}
foreach {net driver pin} $sources {
    if {$driver eq "port"} {
        set found [$block findNet $net]
    } elseif {[dict exists $instances $driver]} {
        set found [[[dict get $instances $driver] findITerm $pin] getNet]
    } else {
        stage_error "reference: no $driver in the synthesis of release 1.1"
    }
    if {$found eq "NULL"} {
        stage_error "reference: no net for $net"
    }
    dict set nets $net $found
}
foreach cell $cells {
    lassign $cell name master pins
    foreach {pin net} $pins {
        if {![dict exists $nets $net]} {
            dict set nets $net [odb::dbNet_create $block eco_reference_$net]
        }
    }
}

# the old fan-in loses the registers, and whatever then drives nothing goes
foreach end $ends {
    lassign $end register net
    set d [[dict get $instances $register] findITerm D]
    $d disconnect
    $d connect [dict get $nets $net]
}
set removed 0
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        if {[eco_sequential $inst] || [[$inst getMaster] isBlock]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0 && [[$inst getMaster] getType] ne "CORE_SPACER"} {
            odb::dbInst_destroy $inst
            incr removed
            set swept 1
        }
    }
}
foreach cell $cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_reference_$name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [dict get $nets $net]
    }
}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "reference: $removed cells of release 1.1 removed, [llength $cells] added"
write_verilog $::env(REFERENCE_OUT)
