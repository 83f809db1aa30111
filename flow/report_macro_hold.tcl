source [file join [file dirname [info script]] report_common.tcl]
set corner $::env(CHECK_CORNER)
load_report_stage $corner

set out [open $::env(HOLD_TABLE) w]
puts $out "# stage $::env(STAGE_IN)"
puts $out "# corner $corner"
puts $out "# parasitics $::parasitics"
puts $out "# clocks [expr {$::tree_built ? {propagated} : {ideal}}]"
puts $out "macro\tpin\tslack\tlaunch\tmaster"

set macros [get_cells -hierarchical *u_macro]
if {[llength $macros] == 0} {
    error "no macro found"
}
foreach macro $macros {
    set name [get_full_name $macro]
    set inputs {}
    foreach pin [get_pins $name/* -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk" && [get_nets -quiet -of_objects $pin] ne ""} {
            lappend inputs $pin
        }
    }
    if {[llength $inputs] == 0} {
        error "$name has no connected inputs"
    }
    set timed [dict create]
    foreach path [find_timing_paths -to $inputs -path_delay min -group_path_count [llength $inputs] \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set launch [get_cells -of_objects [$path startpoint]]
        dict set timed [get_full_name [$path pin]] [list [expr {[$path slack] * 1e12}] \
            [get_full_name $launch] [get_property $launch ref_name]]
    }

    # unused write bits are tied off and have no path; any other input without a path is listed
    # without a slack, which the check fails
    foreach pin $inputs {
        set pin_name [get_full_name $pin]
        set port_name [get_property $pin lib_pin_name]
        if {[dict exists $timed $pin_name]} {
            lassign [dict get $timed $pin_name] slack launch master
            puts $out [format "%s\t%s\t%.1f\t%s\t%s" $name $port_name $slack $launch $master]
        } elseif {[get_full_name [get_fanin -to $pin -startpoints_only -flat]] eq $pin_name} {
            puts $out [format "%s\t%s\ttied\t-\t-" $name $port_name]
        } else {
            puts $out [format "%s\t%s\tnone\t-\t-" $name $port_name]
        }
    }
}
close $out
