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
set core_registers [dict create]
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
        if {$clock eq "clk"} {
            dict set core_registers $name 1
        }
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

# worst setup path at SS to the D pin of every clk register; the scan inputs are left out,
# because the chains join neighbours rather than units that exchange data
if {$corner eq "ss"} {
    set data_pins {}
    foreach name [dict keys $core_registers] {
        lappend data_pins [get_pins $name/D]
    }
    set scene [[lindex [sta::scenes] 0] name]
    set ends [find_timing_paths -to $data_pins -path_delay max -scenes $scene \
                  -group_path_count [llength $data_pins] -endpoint_path_count 1]
    puts $out "kind\tlaunch\tcapture\tslack\tskew"
    set count 0
    foreach end $ends {
        if {![$end is_check] || [$end is_path_delay] || [$end startpoint_clock] eq "NULL"
            || [get_name [$end startpoint_clock]] ne "clk" || [get_name [$end endpoint_clock]] ne "clk"} {
            continue
        }
        set start [$end startpoint]
        if {[get_property $start is_port]} {
            continue
        }
        set launch [get_full_name [get_cells -of_objects $start]]
        if {![dict exists $core_registers $launch]} {
            continue
        }

        # the timer's clock skew also holds the setup uncertainty, which is a margin and not
        # skew, so it is taken out again; the capture arrival plus the pessimism removal, less
        # the setup time and the required time, is that uncertainty
        set uncertainty [expr {[$end target_clk_arrival] + [$end crpr] - [$end margin] - [$end data_required_time]}]
        set skew [expr {[$end clk_skew] - $uncertainty}]
        puts $out [format "path\t%s\t%s\t%.1f\t%.1f" $launch [get_full_name [get_cells -of_objects [$end pin]]] \
                       [expr {[$end slack] * 1e12}] [expr {$skew * 1e12}]]
        incr count
    }
    if {$count == 0} {
        error "no setup path between clk registers"
    }
}
close $out
