source [file join [file dirname [info script]] .. flow tree_common.tcl]
load_corners_stage
read_tree_timing $::env(STAGE_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

# a copied register lies within 10 um of its spare flop, with 150 ps of setup at SS and 25 ps of
# hold at FF to spare on its D pin and on the loads that the copy takes
set reach [expr {10 * $dbu}]
set clock_reach [expr {$::env(ECO_CLOCK_REACH) * $dbu}]
set setup_spare 150
set hold_spare 25

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    lassign $first ax ay
    lassign $second bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc slack {pin kind} {
    set value [get_property [get_pins $pin] slack_$kind]
    expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : -1e9}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_source {inst} {
    for {set depth 0} {$depth < 50} {incr depth} {
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        foreach bterm [[$input getNet] getBTerms] {
            return [$bterm getName]
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
    }
    return ""
}

# a family is the set of copies of one clock gate, or the clock_free cells, as in the stage
proc family {cell} {
    set name [$cell getName]
    if {[string match clock_free_* $name]} {
        return clock_free
    }
    regsub {_tap\d+_\d+_\d+$} $name {} name
    return $name
}

# free spare flops and clock gates by group, and the registers of clk with their gate-level cell
set spare_flops {}
set spare_gates [dict create]
set registers {}
set families [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp "^${prefix}(\\d+)_" [$inst getName] -> group]} {
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"
                || [$iterm isInputSignal] && ($net eq "NULL" || ![string match $prefix*_tie_* [$net getName]])} {
                set free 0
            }
        }
        if {$free && [string match SDFHx1_* $master]} {
            lappend spare_flops [list $inst [centre $inst] $group]
        } elseif {$free && [string match ICGx1_* $master]} {
            dict set spare_gates $group $inst
        }
        continue
    }
    if {![string match SDFH* $master]} {
        continue
    }
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]
        || [clock_source [$driver getInst]] ne "clk"} {
        continue
    }
    set cell [$driver getInst]
    lappend registers [list $inst [family $cell]]
    dict set families [family $cell] [$cell getName] [centre $cell]
}

# a buffer or delay cell that hold repair put on a scan link carries the chain, so a copy that
# took it would cut its original out of the chain
proc feeds_scan {iterm} {
    set inst [$iterm getInst]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set next {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            if {[[$load getMTerm] getName] eq "SI"} {
                return 1
            }
            lappend next [$load getInst]
        }
        if {[llength $next] != 1} {
            return 0
        }
        set inst [lindex $next 0]
    }
    return 0
}

# loads of a register's QN that a copy can take: none where it drives a port or an SRAM, and
# never a scan pin or a scan link's buffer, which the chain order holds
proc logic_loads {register} {
    set output [[$register findITerm QN] getNet]
    if {$output eq "NULL" || [$output isDoNotTouch] || [llength [$output getBTerms]]} {
        return {}
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return {}
        }
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE} && ![feeds_scan $iterm]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# a copy that reaches an SRAM through logic would fall under the stage's SRAM rule
proc reaches_sram {register} {
    foreach end [get_fanout -from [get_pins [$register getName]/QN] -endpoints_only -flat] {
        if {[get_property [get_cells -of_objects $end] ref_name] eq $::env(FP_MACRO_MASTER)} {
            return 1
        }
    }
    return 0
}

# in a base that the recovery stage changed, the flop changes take registers whose paths run through
# changed cells and lie nearest the guard band, so that the proof spends the recovered margin; the
# pins that a change loads then keep the guard band rather than 150 ps
set changed [dict create]
if {[info exists ::env(RECOVER_CHANGES)] && $::env(RECOVER_CHANGES) ne ""} {
    set text [open $::env(RECOVER_CHANGES)]
    gets $text
    while {[gets $text line] >= 0} {
        dict set changed [lindex [split $line \t] 0] 1
    }
    close $text
    if {[dict size $changed] == 0} {
        error "no changes in $::env(RECOVER_CHANGES)"
    }
    set setup_spare [expr {$::env(RECOVER_GUARD_BAND) * [get_property [get_clocks clk] period]}]
}

proc touched {pins} {
    if {[dict size $::changed] == 0} {
        return 1
    }
    set scene [[lindex [sta::scenes] 0] name]
    foreach pin $pins {
        foreach end [find_timing_paths -to [get_pins $pin] -path_delay max -scenes $scene -group_path_count 1] {
            foreach step [[$end path] pins] {
                set name [get_full_name $step]
                if {[string first / $name] > 0 && [dict exists $::changed [string range $name 0 [expr {[string last / $name] - 1}]]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# a candidate's key: its distance, or in a recovered base the least setup slack on its pins
proc key {gap pins} {
    if {[dict size $::changed] == 0} {
        return $gap
    }
    tcl::mathfunc::min {*}[lmap pin $pins {slack $pin max}]
}

proc fits {pins} {
    foreach pin $pins {
        if {[slack $pin max] < $::setup_spare || [slack $pin min] < $::hold_spare} {
            return 0
        }
    }
    return 1
}

# the loads nearest to a spot, half of them and at most three
proc nearest_loads {loads spot} {
    set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [distance [centre [$iterm getInst]] $spot]}]]
    lmap pair [lrange $sorted 0 [expr {min(3, [llength $loads] / 2) - 1}]] {lindex $pair 0}
}

proc family_gap {family spot} {
    tcl::mathfunc::min {*}[lmap cell [dict values [dict get $::families $family]] {distance $spot $cell}]
}

proc um {value} {
    expr {$value / double($::dbu)}
}
