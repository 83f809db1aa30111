source [file join [file dirname [info script]] common.tcl]
load_stage
source $::env(PLAN_TCL)

# rows stop a halo short of every macro, and each row piece gets its own taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_MASTER) \
    -endcap_master $::env(TAP_MASTER) \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# each constant load gets its own tie cell
repair_tie_fanout -separation $::env(TIE_SEPARATION)

# the new tie cells sit at their loads' pins, some inside a macro halo; global placement
# puts them in rows instead
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
    }
}

save_stage
