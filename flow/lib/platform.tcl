# Platform views

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# Threshold flavours in order of preference, the first one giving flops and clock buffers
set vt_list {L R SL}
set vt_names {L LVT R RVT SL SLVT}

# Synthesis maps to LVT and RVT only and leaves SLVT to timing repair, because
# ABC given all three flavours put 31% of the cells in SLVT, over the 25% allowed.
set synth_vt_list {L R}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set macro_names {fakeram7_128x64 fakeregfile_32x46}

proc cell_libs {corner {flavours ""}} {
    global lib_dir vt_list vt_names
    if {$flavours eq ""} {
        set flavours $vt_list
    }
    set libs {}
    foreach vt $flavours {
        set name [dict get $vt_names $vt]
        foreach group {AO INVBUF OA SIMPLE} {
            lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${name}_${corner}_nldm_2*.lib.gz]
        }
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
    }
    return $libs
}

# The macros ship one typical view, which serves every corner
proc macro_libs {names} {
    global lib_dir
    set libs {}
    foreach name $names {
        lappend libs $lib_dir/$name.lib
    }
    return $libs
}

proc macro_lefs {names} {
    global platform_dir
    set lefs {}
    foreach name $names {
        lappend lefs $platform_dir/lef/$name.lef
    }
    return $lefs
}
