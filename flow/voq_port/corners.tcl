# the slow and fast libraries in one session, so that repair sees setup and hold at once
proc read_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        rename read_liberty read_liberty_everywhere
        proc read_liberty {path} "read_liberty_everywhere -corner $corner \$path"
        read_kit_liberty $corner
        rename read_liberty {}
        rename read_liberty_everywhere read_liberty
    }
}

# worst setup and hold slack, total negative slack and register clock latency at each corner
proc report_corners {stage {corners {slow fast}}} {
    set lines {}
    lappend lines [format "%-8s %10s %10s %10s %10s %12s %12s %12s" corner "setup ns" "tns ns" "hold ns" "hold tns" "latency min" "latency max" "latency mean"]
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        set times [lmap {pin corners} $latencies {dict get $corners $corner}]
        lappend lines [format "%-8s %10.3f %10.3f %10.3f %10.3f %12.3f %12.3f %12.3f" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}] \
            [expr {[tcl::mathfunc::min {*}$times] * 1e9}] \
            [expr {[tcl::mathfunc::max {*}$times] * 1e9}] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]]
    }
    set channel [open [stage_file ${stage}_corners.rpt] w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
