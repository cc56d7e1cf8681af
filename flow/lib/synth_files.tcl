package require json

# every file in rtl/ while the design's json is missing
set design [lindex $argv 0]
if {![file exists $design]} {
    puts [lsort [glob rtl/*.sv]]
    exit
}

set channel [open $design]
set files [dict get [json::json2dict [read $channel]] files]
close $channel
puts [lsearch -all -inline $files rtl/*]
