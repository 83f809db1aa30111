set platform $::env(PLATFORM_DIR)
set design_top $::env(DESIGN_TOP)

proc read_libraries {} {
    set libs [file join $::platform lib NLDM]
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [glob [file join $libs asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]]
        }
        read_liberty [file join $libs asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
    }
    read_liberty [file join $libs fakeram7_2048x39.lib]
}

proc read_layouts {} {
    set lefs [file join $::platform lef]
    read_lef [file join $lefs asap7_tech_1x_201209.lef]
    read_lef [file join $lefs asap7sc7p5t_28_L_1x_220121a.lef]
    read_lef [file join $lefs asap7sc7p5t_28_SL_1x_220121a.lef]
    read_lef [file join $lefs fakeram7_2048x39.lef]
}

proc load_stage {} {
    read_libraries
    read_db $::env(STAGE_IN).odb
}

proc save_stage {} {
    write_db $::env(STAGE_OUT).odb
    write_def $::env(STAGE_OUT).def
}

# timing setup shared by the stages that time
proc read_timing {} {
    read_sdc $::env(SYNTH_SDC)
    source [file join $::platform setRC.tcl]
    lassign [split $::env(SIGNAL_LAYERS) -] low high
    lassign [split $::env(CLOCK_LAYERS) -] clock_low clock_high
    set_routing_layers -signal $low-$high -clock $clock_low-$clock_high
}

# the same cells that synthesis leaves alone stay out of repair
proc bar_cells {} {
    set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* ICG* \
        DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL]
}
