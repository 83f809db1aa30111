source [file join [file dirname [info script]] tree_common.tcl]
source [file join [file dirname [info script]] handoff_standalone.tcl]

# the routed block with both corners, as the hand-off SDC was written, so that the project's SDC
# takes the same reference register for its port budgets
read_corners
read_db $::env(STAGE_IN).odb
set routed [expr {$::env(HANDOFF_WIRES) eq "routed"}]
if {$routed} {
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $::env(HANDOFF_SPEF)
    }
} else {
    wire_values
    estimate_parasitics -placement
}
if {$::env(HANDOFF_STANDALONE)} {
    read_standalone_sdc $::env(HANDOFF_SDC)
} else {
    set ::clock_tree_built $routed
    read_sdc $::env(HANDOFF_SDC)
}
if {$routed} {
    set_propagated_clock [all_clocks]
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $::env(HANDOFF_SPEF)
    }
}

proc worst_slack {scene delay args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# crossing registers, by the patterns of the constraints
set crossings {
    request_sync {*u_ring?u_request_sync?first_stage*/D}
    acknowledge_sync {*u_settings?u_acknowledge_sync?first_stage*/D}
    new_data_sync {*u_settings?u_new_data_sync?first_stage*/D}
    loaded_sync {*u_settings?u_loaded_sync?first_stage*/D}
    staging {*u_settings?staging?*/D}
}

# worst setup and hold slack of every port with the constraints' own budgets, of every crossing
# and of the whole block; a path that the constraints leave out has no row
set rows {}
foreach scene [sta::scenes] {
    set corner [string toupper [$scene name]]
    set items {}
    foreach port [all_inputs -no_clocks] {
        lappend items [get_full_name $port] [list -from $port]
    }
    foreach port [all_outputs] {
        lappend items [get_full_name $port] [list -to $port]
    }
    foreach {name pattern} $crossings {
        set pins [get_pins -hierarchical $pattern]
        if {[llength $pins] == 0} {
            error "no pin matches $pattern"
        }
        lappend items $name [list -to $pins]
    }
    lappend items block {}
    foreach {name selection} $items {
        foreach {quantity delay} {setup max hold min} {
            set slack [worst_slack [$scene name] $delay {*}$selection]
            if {$slack ne ""} {
                lappend rows [format "%s\t%s\t%s\t%.2f" $corner $quantity $name $slack]
            }
        }
    }
}

set out [open $::env(HANDOFF_TABLE) w]
puts $out "# source $::env(STAGE_IN).odb"
puts $out "# constraints $::env(HANDOFF_SDC)"
puts $out "corner\tquantity\tname\tps"
puts $out [join $rows \n]
close $out
puts "slacks: [llength $rows] figures in $::env(HANDOFF_TABLE)"
