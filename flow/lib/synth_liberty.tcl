lassign $argv kit_dir out_dir slvt_weight
file mkdir $out_dir

proc read_liberty_file {path} {
    set channel [open $path rb]
    if {[file extension $path] eq ".gz"} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

proc write_liberty_file {path text} {
    set channel [open $path.tmp wb]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# plain copies for areas and timing
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set source [lindex [lsort [glob $kit_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
        set text [read_liberty_file $source]
        write_liberty_file $out_dir/${group}_${vt}_SS.lib $text

        # abc sees slvt cells as larger, so it picks them only where lvt misses the delay target
        if {$vt eq "SLVT"} {
            set weighted {}
            foreach line [split $text \n] {
                if {[regexp {^(\s*area\s*:\s*)([0-9.eE+-]+)(\s*;.*)$} $line -> head value tail]} {
                    set line $head[format %.5f [expr {$value * $slvt_weight}]]$tail
                }
                lappend weighted $line
            }
            write_liberty_file $out_dir/${group}_${vt}_SS_weighted.lib [join $weighted \n]
        }
    }
}
