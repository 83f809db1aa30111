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
    read_liberty [file join $libs $::env(FP_MACRO_MASTER).lib]
}

proc read_layouts {} {
    set lefs [file join $::platform lef]
    read_lef [file join $lefs asap7_tech_1x_201209.lef]
    read_lef [file join $lefs asap7sc7p5t_28_L_1x_220121a.lef]
    read_lef [file join $lefs asap7sc7p5t_28_SL_1x_220121a.lef]
    read_lef [file join $lefs $::env(FP_MACRO_MASTER).lef]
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
    wire_values
}

proc wire_values {} {
    source [file join $::platform setRC.tcl]
    lassign [split $::env(SIGNAL_LAYERS) -] low high
    lassign [split $::env(CLOCK_LAYERS) -] clock_low clock_high
    set_routing_layers -signal $low-$high -clock $clock_low-$clock_high

    # the platform estimates clock wires at 51 ohm/um, but the trunk and spines run on the clock
    # layers at twice the width
    lassign $::env(CLOCK_WIRE_RC) resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance

    # the platform leaves M8 and M9 without resistance
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# worst slacks of a stage: setup at SS, hold at FF (or SS alone before the tree), SLVT share
proc report_stage {name} {
    set scenes [sta::scenes]
    set setup [expr {[sta::worst_slack_scene [lindex $scenes 0] max] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd [lindex $scenes 0] max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene [lindex $scenes end] min] * 1e12}]
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set row [list $name [format %.1f $setup] [format %.1f $tns] [format %.1f $hold] $cells \
        [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]]
    puts "stage [join $row { }]"
    file mkdir $::env(REPORT_DIR)
    set out [open [file join $::env(REPORT_DIR) stages.tsv] a]
    puts $out [join $row \t]
    close $out
}

# the same cells that synthesis leaves alone stay out of repair, except that the scan flops
# may change size among the LVT rising-edge masters; no register becomes SLVT, to keep hold
# into the macros
proc bar_cells {} {
    set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDFL* SDF*_ASAP7_75t_SL DFFHQx4* ICG* \
        DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL]
}
