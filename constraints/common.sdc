set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the macros have only a typical view, so they take twice the derate
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# port drivers and loads
# a level may name, in wire_inputs, the inputs that the other level drives over a long wire, each
# pattern with the worst transition that the wire delivers at the pin. sign-off reads a driving cell
# on both edges of every input. the flow's sessions and the timing views set wire_transitions, and
# there those inputs keep the driving cell for the early analysis while the late one takes the
# wire's transition, so that the first cell behind the pin is repaired and modelled at the slew it
# sees at the top.
set driven_ports [all_inputs]
if {[info exists ::wire_transitions] && $::wire_transitions && [info exists wire_inputs]} {
    set wire_ports {}
    dict for {pattern transition} $wire_inputs {
        foreach port [get_ports $pattern] {
            dict set wire_ports [get_full_name $port] $transition
        }
    }
    set driven_ports {}
    foreach port [all_inputs] {
        if {[dict exists $wire_ports [get_full_name $port]]} {
            set_driving_cell -min -lib_cell BUFx4_ASAP7_75t_R -pin Y $port
            set_input_transition -max [dict get $wire_ports [get_full_name $port]] $port
        } else {
            lappend driven_ports $port
        }
    }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_ports
set_load 5 [all_inputs]
set_load 5 [all_outputs]
