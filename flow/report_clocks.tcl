source [file join [file dirname [info script]] report_common.tcl]
set corner $::env(CHECK_CORNER)
load_report_stage $corner

if {!$::tree_built} {
    puts "FAIL clock report: $::env(STAGE_IN) has no clock tree, so there is no skew or insertion delay to report"
    exit 1
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc centre {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]]
}
proc clock_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

set out [open $::env(CLOCK_TABLE) w]
puts $out "# stage $::env(STAGE_IN)"
puts $out "# corner $corner"
puts $out "# parasitics $::parasitics"
puts $out "kind\tclock\tinstance\tmacro\tx\ty\tarrival"

# register sinks of each clock; clock gates are inner nodes of the tree, not sinks
foreach clock {clk ring_clk} {
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [get_property $pin full_name]
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || [string match fakeram* $master]} {
            continue
        }
        set name [get_full_name $cell]
        lassign [centre $name] x y
        puts $out [format "sink\t%s\t%s\t-\t%.3f\t%.3f\t%.1f" $clock $name $x $y [clock_arrival $pin]]
        incr count
    }
    if {$count == 0} {
        error "clock $clock has no register sinks"
    }
}

# each macro's clock pin and the registers that launch into its inputs
set macros [get_cells -hierarchical *u_macro]
if {[llength $macros] == 0} {
    error "no macro found"
}
foreach macro $macros {
    set name [get_full_name $macro]
    lassign [centre $name] x y
    puts $out [format "macro\tclk\t%s\t%s\t%.3f\t%.3f\t%.1f" $name $name $x $y [clock_arrival [get_pins $name/clk]]]
    set inputs [get_pins -quiet $name/* -filter "direction == input"]
    set launches {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {$cell ne $name} {
            lappend launches $cell $pin
        }
    }
    if {[llength $launches] == 0} {
        error "no register launches into $name"
    }
    foreach {cell pin} $launches {
        lassign [centre $cell] x y
        puts $out [format "launch\tclk\t%s\t%s\t%.3f\t%.3f\t%.1f" $cell $name $x $y [clock_arrival $pin]]
    }
}
close $out
