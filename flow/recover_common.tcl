source [file join [file dirname [info script]] tree_common.tcl]

proc lib_cell {master} {
    if {![info exists ::lib_cells($master)]} {
        set ::lib_cells($master) [lindex [get_lib_cells $master] 0]
    }
    return $::lib_cells($master)
}

proc is_register {master} {
    set cell [lib_cell $master]
    expr {$cell ne "" && [get_property $cell is_sequential] && ![get_property $cell is_clock_gate]}
}

# the clock network: every cell reached from a clock's source through buffers, inverters, clock
# gates and delay cells, down to the registers and macros
proc trace_clock_cells {} {
    set block [ord::get_db_block]
    set waiting {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "no net on the clock source [get_full_name $source]"
            }
            lappend waiting [$bterm getNet]
        }
    }
    set seen {}
    set ::clock_cells {}
    while {[llength $waiting]} {
        set net [lindex $waiting end]
        set waiting [lrange $waiting 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $::env(FP_MACRO_MASTER) || [is_register $master]} {
                continue
            }
            dict set ::clock_cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend waiting [$output getNet]
                }
            }
        }
    }
    if {[dict size $::clock_cells] == 0} {
        error "no clock cells found"
    }
    return [dict size $::clock_cells]
}

# cell classes of the power record
proc cell_class {cell} {
    set master [get_property $cell ref_name]
    if {$master eq $::env(FP_MACRO_MASTER)} {
        return macro
    }
    if {[dict exists $::clock_cells [get_full_name $cell]]} {
        return clock
    }
    if {[is_register $master]} {
        return register
    }
    set lib [lib_cell $master]
    if {[get_property $lib is_buffer] || [get_property $lib is_inverter]} {
        return buffer
    }
    return logic
}

# the cells that timing sees, taps and fill left out
proc timed_cells {} {
    set cells {}
    foreach cell [get_cells *] {
        if {[get_lib_cells -quiet -of_objects $cell] ne ""} {
            lappend cells $cell
        }
    }
    return $cells
}

proc slack_ps {object kind} {
    set value [get_property $object slack_$kind]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return INF
    }
    format %.2f $value
}

# setup at SS and hold at FF of every pin and port, each the worst of the paths through it; the
# endpoints are the data inputs of registers and macros and the output ports
proc write_slacks {path} {
    if {![info exists ::clock_cells]} {
        puts "clock network: [trace_clock_cells] cells"
    }
    set out [open $path w]
    puts $out [join {instance pin master class endpoint setup_ps hold_ps} \t]
    foreach cell [timed_cells] {
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set class [cell_class $cell]
        foreach pin [get_pins -of_objects $cell] {
            set port [get_property $pin liberty_port]
            set endpoint [expr {$class in {register macro} && [get_property $pin direction] eq "input"
                && ![get_property $port is_clock]}]
            puts $out [join [list $name [get_property $pin name] $master $class $endpoint \
                [slack_ps $pin max] [slack_ps $pin min]] \t]
        }
    }
    foreach port [get_ports *] {
        set endpoint [expr {[get_property $port direction] eq "output"}]
        puts $out [join [list PORT [get_full_name $port] - port $endpoint [slack_ps $port max] [slack_ps $port min]] \t]
    }
    close $out
}
