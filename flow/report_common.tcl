source [file join [file dirname [info script]] common.tcl]

# one corner a run, so that the arrival and slack properties belong to that corner; the SRAM has
# one typical view, which every corner shares
proc read_corner_libraries {corner} {
    set libs [file join $::platform lib NLDM]
    set tag [string toupper $corner]
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [glob [file join $libs asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]]
        }
        read_liberty [file join $libs asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
    }
    read_liberty [file join $libs $::env(FP_MACRO_MASTER).lib]
}

# a tree exists once the clock port drives something other than gates, registers and macros
proc clock_tree_built {clock_port} {
    set net [[ord::get_db_block] findNet $clock_port]
    if {$net eq "NULL"} {
        error "no net $clock_port"
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$iterm isOutputSignal]} {
            continue
        }
        if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
            return 1
        }
    }
    return 0
}

# a stage with routing comes with its SPEF, a placed stage gets placement estimates
proc load_report_stage {corner} {
    if {$corner ni {ss ff}} {
        error "unknown corner $corner"
    }
    read_corner_libraries $corner
    read_db $::env(STAGE_IN).odb
    read_timing
    set spef [expr {[info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : ""}]
    if {$spef ne ""} {
        if {![file exists $spef]} {
            error "no SPEF $spef"
        }
        read_spef $spef
        set ::parasitics "extracted ([file tail $spef])"
    } else {
        estimate_parasitics -placement
        set ::parasitics "placement estimate"
    }
    set ::tree_built [expr {[clock_tree_built clk] && [clock_tree_built ring_clk]}]
    if {$::tree_built} {
        set_propagated_clock [all_clocks]
    }
}
