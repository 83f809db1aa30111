set platform $::env(PLATFORM_DIR)
set lefs [file join $platform lef]
read_lef [file join $lefs asap7_tech_1x_201209.lef]
read_lef [file join $lefs asap7sc7p5t_28_L_1x_220121a.lef]
read_lef [file join $lefs asap7sc7p5t_28_SL_1x_220121a.lef]
read_lef [file join $lefs $::env(FP_MACRO_MASTER).lef]

# workload power at the typical corner, leakage at SS (100 C)
define_corners tt ss
set libs [file join $platform lib NLDM]
foreach {corner tag} {tt TT ss SS} {
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [glob [file join $libs asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]]
        }
        read_liberty -corner $corner [file join $libs asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
    }
    read_liberty -corner $corner [file join $libs $::env(FP_MACRO_MASTER).lib]
}
read_def $::env(POWER_DEF)
foreach corner {tt ss} {
    read_spef -corner $corner $::env(POWER_SPEF)
}
read_sdc $::env(SYNTH_SDC)
set_propagated_clock [all_clocks]

# the sign-off's activity file keys every pin by its name with dots for slashes and sets it on
# the pins it finds; without one, every pin toggles at the default rate
set activity $::env(POWER_ACTIVITY)
if {$activity eq ""} {
    set_power_activity -global -activity 0.1
    set source "default activity 0.1 per cycle"
} else {
    if {![file readable $activity]} {
        error "cannot read the activity file $activity"
    }
    namespace eval ::so {}
    source $activity
    set source $activity
}

set table [open $::env(POWER_TABLE) w]
puts $table "# activity $source"
puts $table [join {instance master internal_w switching_w leakage_w total_w leakage_ss_w} \t]
set cells {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match FILLER* $master] && ![string match TAPCELL* $master]} {
        lappend cells $cell
    }
}

# one corner after the other, since the power of a cell at another corner than the last one
# propagates the activity again
foreach cell $cells {
    set typical($cell) [sta::instance_power $cell [sta::find_scene tt]]
}
foreach cell $cells {
    set slow($cell) [lindex [sta::instance_power $cell [sta::find_scene ss]] 2]
}
set annotated 0
set unannotated 0
foreach cell $cells {
    puts $table [join [list [get_full_name $cell] [get_property $cell ref_name] {*}$typical($cell) $slow($cell)] \t]
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} {
            incr [expr {[lindex [get_property $pin activity] 2] eq "user" ? "annotated" : "unannotated"}]
        }
    }
}
puts $table "# outputs annotated $annotated, left at the default $unannotated"
close $table
puts "power table: outputs annotated $annotated, left at the default $unannotated"
