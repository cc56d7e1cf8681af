set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set mode $::env(SYNTH_MODE)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT SLVT RVT} {
    foreach file [glob $kit/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
        read_liberty $file
    }
}
read_liberty $kit/fakeram_256x128.lib
read_liberty $kit/fakeregfile_128x64.lib

# timing models of the black boxes, from their own synthesis
foreach model $::env(SYNTH_MODELS) {
    read_liberty $model
}
read_verilog $out/synth.v
link_design $top
read_sdc constraints/$top/$mode.sdc

set report $out/synth_timing_$mode.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report

# deepest logic between registers, and the memories' read and write paths
set registers [all_registers]
report_checks -path_delay max -from $registers -to $registers -fields {fanout} -digits 1 >> $report
set macros [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"]
if {[llength $macros] > 0} {
    report_checks -path_delay max -from $macros -fields {fanout} -digits 1 >> $report
    report_checks -path_delay max -to $macros -fields {fanout} -digits 1 >> $report
}

report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report
check_setup -verbose >> $report

# a model of this level for the one above, before any layout exists
# the netlist has no clock tree yet, so the model's clock tree arcs (the unbuffered clock net) are dropped
# and the model stays ideal like the partition's own timing
if {$mode eq "func"} {
    write_timing_model -library_name ${top}_synth -cell_name $top $out/synth_model.lib.tmp
    set channel [open $out/synth_model.lib.tmp]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set group {}
    set depth 0
    foreach line $lines {
        if {$depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
            set depth 1
            set group [list $line]
            continue
        }
        if {$depth == 0} {
            lappend kept $line
            continue
        }
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0 && ![string match *clock_tree_path* [join $group]]} {
            lappend kept {*}$group
        }
    }
    set channel [open $out/synth_model.lib w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    file delete $out/synth_model.lib.tmp
}
