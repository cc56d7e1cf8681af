yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib $::env(SYNTH_LIB)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# kit cells and macros as black boxes
foreach file [glob $lib/*_SS.lib] {
    read_liberty -lib $file
}
read_liberty -lib $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty -lib $kit/fakeram_256x128.lib
read_liberty -lib $kit/fakeregfile_128x64.lib

# the hardened partition as a black box, from its own rtl
set files $::env(SYNTH_FILES)
set partition $::env(SYNTH_BLACKBOX)
if {$partition ne ""} {
    read_slang --threads 4 --top $partition {*}$::env(SYNTH_BLACKBOX_FILES)
    blackbox $partition
    set files [lsearch -all -inline -not $files */$partition.sv]
}

# elaboration
read_slang --threads 4 --top $top {*}$files
hierarchy -check -top $top

# generic synthesis
synth -top $top -flatten -noabc
select -assert-none t:\$_DLATCH* t:\$_SR_* t:\$_DFFSR* t:\$_ALDFF* t:\$_DFF_???_ t:\$_DFFE_????_

# registers keep their rtl names
splitnets
opt_clean -purge
yosys rename -wire -suffix _reg t:\$_*DFF*

# flops, without DFFHQx4 which has no scan twin
dfflibmap -liberty $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use DFFHQx4* -dont_use DFFL* -dont_use DFFASRHQN*
opt -purge

# logic mapped for delay, lvt first and slvt on the critical paths
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

# one round of sop balancing after the first mapping, which shortens wide or-trees and compares
# that the default script leaves as chains
set delay $::env(SYNTH_DELAY_PS)
set script $out/abc.script
set channel [open $script w]
puts $channel "strash; &get -n; &fraig -x; &put; scorr; dc2; strash"
puts $channel "&get -n; &dch -f; &nf -D $delay"
puts $channel "&st; &syn2; &if -g -K 6; &synch2; &nf -D $delay; &put"
puts $channel "buffer; upsize -D $delay; dnsize -D $delay; stime -p"
close $channel
set liberty_args {}
foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_args -liberty $lib/${group}_LVT_SS.lib -liberty $lib/${group}_SLVT_SS_weighted.lib
}
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* BUF*_ASAP7_75t_SL} {
    lappend dont_use -dont_use $pattern
}
abc -script $script -constr $constraints {*}$liberty_args {*}$dont_use
opt_clean -purge

# ties, port buffers and checks
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped
select -assert-none t:\$*

# statistics
package require json
set stat_args {}
foreach file [glob $lib/*_SS.lib] {
    lappend stat_args -liberty $file
}
foreach file {asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib fakeram_256x128.lib fakeregfile_128x64.lib} {
    lappend stat_args -liberty $kit/$file
}

proc measure {selection} {
    global out top stat_args
    tee -q -o $out/stat.json stat -json {*}$stat_args {*}$selection
    set channel [open $out/stat.json]
    set stat [json::json2dict [read $channel]]
    close $channel
    if {![dict exists $stat modules \\$top]} {
        return {0 0.0}
    }
    set module [dict get $stat modules \\$top]
    set area 0.0
    if {[dict exists $module area]} {
        set area [dict get $module area]
    }
    return [list [dict get $module num_cells] $area]
}

set cells t:*_ASAP7_75t_*
lassign [measure $cells] cell_count cell_area
lassign [measure [list $cells t:BUF* t:INV* t:TIE* t:HB* %u %u %u %d]] logic_count
lassign [measure t:DFF*] flop_count
lassign [measure t:ICG*] gate_count
lassign [measure {t:fakeram* t:fakeregfile*}] macro_count macro_area
lassign [measure t:voq_port] block_count
set report [list \
    [format "%-22s %s" design $top] \
    [format "%-22s %d" cells $cell_count] \
    [format "%-22s %d" "logic cells" $logic_count] \
    [format "%-22s %d" flops $flop_count] \
    [format "%-22s %d" "clock gates" $gate_count] \
    [format "%-22s %d" macros $macro_count] \
    [format "%-22s %d" partitions $block_count] \
    [format "%-22s %.1f" "cell area (um2)" $cell_area] \
    [format "%-22s %.1f" "macro area (um2)" $macro_area]]
foreach vt {L SL R} name {LVT SLVT RVT} {
    lassign [measure t:*_ASAP7_75t_$vt] vt_count($vt)
    lappend report [format "%-22s %.1f" "$name (% of cells)" [expr {100.0 * $vt_count($vt) / $cell_count}]]
}
set channel [open $out/synth_stat.txt w]
puts $channel [join $report \n]
close $channel
file delete $out/stat.json

# slvt share is the specification's limit, so a netlist beyond it is not written
if {100.0 * $vt_count(SL) / $cell_count > 28.0} {
    error "SLVT share above 28% of cells"
}

write_verilog -noexpr -noattr -nohex -nodec $out/synth.v.tmp
file rename -force $out/synth.v.tmp $out/synth.v

