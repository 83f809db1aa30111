source [file join [file dirname [info script]] report_common.tcl]
source [file join [file dirname [info script]] port_timing.tcl]
source [file join [file dirname [info script]] handoff_standalone.tcl]

# the routed block at one corner, as the models were written from it
set corner $::env(HANDOFF_CORNER)
read_corner_libraries $corner
read_db $::env(STAGE_IN).odb
read_spef $::env(HANDOFF_SPEF)
set routed [expr {$::env(HANDOFF_WIRES) eq "routed"}]
read_standalone_sdc $::env(HANDOFF_SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
}
read_spef $::env(HANDOFF_SPEF)

# port figures with the constraints' derates, drivers and loads
constrain_ports
set rows [measure_ports]

# insertion delay at every register and macro clock pin, without derates as the models give it;
# clock gates are inner nodes of the tree
unset_timing_derate
foreach clock {clk ring_clk} {
    set early {}
    set late {}
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        set min [get_property $pin arrival_min_rise]
        set max [get_property $pin arrival_max_rise]
        if {![string is double -strict $min] || ![string is double -strict $max]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend early $min
        lappend late $max
        if {[string match fakeram* $master]} {
            lappend macros $max
        } else {
            lappend flops $max
        }
    }
    if {[llength $flops] == 0} {
        error "clock $clock reaches no register"
    }
    lappend rows [list insertion_min $clock $clock [tcl::mathfunc::min {*}$early]]
    lappend rows [list insertion_max $clock $clock [tcl::mathfunc::max {*}$late]]

    # the spread of the registers and the macros' own range, for the notes
    lappend rows [list register_min $clock $clock [tcl::mathfunc::min {*}$flops]]
    lappend rows [list register_mean $clock $clock [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]]
    lappend rows [list register_max $clock $clock [tcl::mathfunc::max {*}$flops]]
    if {[llength $macros]} {
        lappend rows [list macro_min $clock $clock [tcl::mathfunc::min {*}$macros]]
        lappend rows [list macro_max $clock $clock [tcl::mathfunc::max {*}$macros]]
    }
}

write_rows $::env(HANDOFF_TABLE) [list "corner $corner" "source $::env(STAGE_IN).odb" \
    "parasitics $::env(HANDOFF_SPEF)" "constraints $::env(HANDOFF_SDC)"] $rows
puts "reference at $corner: [llength $rows] figures in $::env(HANDOFF_TABLE)"
