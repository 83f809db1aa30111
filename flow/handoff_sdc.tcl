source [file join [file dirname [info script]] tree_common.tcl]

# both corners, as the stages behind the tree read them, so that the port budgets take the
# register nearest the mean clock arrival at SS and at FF together
read_corners
read_db $::env(STAGE_IN).odb
set routed [expr {$::env(HANDOFF_WIRES) eq "routed"}]
if {$routed} {
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $::env(HANDOFF_SPEF)
    }
    set ::clock_tree_built 1
} else {
    wire_values
    estimate_parasitics -placement
}
read_sdc $::env(HANDOFF_MODE_SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
}

# port budgets
# they count from the clock pin of that register (-reference_pin), not from the clock edge plus
# the mean arrival as a number. The arrival moves by about 120 ps from SS to FF, so a number would
# hold at one corner only, while the pin gives every timer the register's own arrival at the
# corner that it times. Note that timers differ in whether an output's capture takes the early or
# the late arrival of that register, so output figures can move between timers by up to that
# spread (about 40 ps at SS).
set draft [file join $::env(HANDOFF_WORK) [file tail $::env(HANDOFF_WRITTEN)].draft]
write_sdc -digits 4 $draft

# one file for every corner
# the writer names the driver's library and the SRAM's library cell of each corner that the
# session holds; the cells alone are named, so that any corner's libraries resolve them
set in [open $draft]
set out [open $::env(HANDOFF_WRITTEN) w]
set derates {}
foreach line [split [read -nonewline $in] \n] {
    if {[string match set_driving_cell* $line]} {
        regsub { -library \S+} $line {} line
    }
    regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
    if {[string match set_timing_derate* $line]} {
        if {$line in $derates} {
            continue
        }
        lappend derates $line
    }
    puts $out $line
}
close $in
close $out
