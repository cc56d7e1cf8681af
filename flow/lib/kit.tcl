set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_flavours {R L SL}
set kit_macros {fakeram_256x128 fakeregfile_128x64}
set kit_corners {slow SS typical TT fast FF}

proc read_kit_lef {} {
    global kit_dir kit_flavours kit_macros
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $kit_flavours {
        read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $kit_macros {
        read_lef $kit_dir/lef/$macro.lef
    }
}

# the macros ship one typical view, which stands in at every corner
proc read_kit_liberty {corner} {
    global kit_dir kit_flavours kit_macros kit_corners
    set process [dict get $kit_corners $corner]
    set nldm $kit_dir/lib/NLDM
    foreach flavour $kit_flavours {
        set vt ${flavour}VT
        read_liberty $nldm/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty $nldm/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach macro $kit_macros {
        read_liberty $nldm/$macro.lib
    }
}

# the resizer keeps off the kit's weak sizes, flops without a scan twin and the clock gates,
# whose size their wrapper sets
proc set_kit_dont_use {} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}]
}

proc make_kit_tracks {} {
    global kit_dir
    source $kit_dir/openRoad/make_tracks.tcl
}
