set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# threshold voltages
# the first flavour gives flops, ties and clock buffers, and SLVT is capped
# at 35% of cells
set vt_flavours {L SL}
set vt_names {L LVT SL SLVT}

proc corner_libs {corner} {
    global lib_dir vt_flavours vt_names
    set libs {}
    foreach flavour $vt_flavours {
        set vt [dict get $vt_names $flavour]
        foreach group {INVBUF SIMPLE AO OA} {
            lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
        }
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $libs
}

# corners
set corners {slow fast}
set corner_names {slow SS fast FF typical TT}

# the fakeram models are single-corner typical views
set kit_macros {fakeregfile_64x64 fakeram7_64x256}
set macro_lib_dir $lib_dir
set macro_lef_dir $platform_dir/lef

# physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# cells
set primary [lindex $vt_flavours 0]
set tie_high TIEHIx1_ASAP7_75t_$primary
set tie_low TIELOx1_ASAP7_75t_$primary
set tap_cell TAPCELL_ASAP7_75t_$primary

# DFFHQx4 has no scan twin, so flops are mapped to DFFHQN only
set dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}
set synthesis_dont_use [concat $dont_use {SDF*}]

# via resistance in ohms for extraction
# the technology LEF gives the cuts none, and set_layer_rc -via only reaches
# the placement estimates. These are the platform's values.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
