source [file join [file dirname [info script]] recover_common.tcl]
load_corners_stage
read_tree_timing $::env(STAGE_SPEF)
bar_cells
report_stage before_recover

set period [get_property [get_clocks clk] period]
set band [expr {$::env(RECOVER_GUARD_BAND) * $period}]
set floor [expr {$band + $::env(RECOVER_ROUTE_MARGIN)}]
set hold_margin $::env(RECOVER_HOLD_MARGIN)
puts [format "recover: guard band %.1f ps of the %.1f ps period, cells changed only above %.1f ps, hold kept at %.1f ps" \
    $band $period $floor $hold_margin]
write_slacks $::env(RECOVER_BEFORE)

# masters by function and Vt, for the next lower drive and the LVT twin; a lower drive must also
# be no larger, since XOR2x2 and XNOR2x2 take less area than their x1
set families {}
foreach lib_cell [get_lib_cells *] {
    set name [get_property $lib_cell name]
    if {[info exists area($name)]} {
        continue
    }
    set area($name) [get_property $lib_cell area]
    set barred($name) [get_property $lib_cell dont_use]
    if {[regexp {^(.+?)x(p?)([0-9]+)(p[0-9]+)?f?_ASAP7_75t_(L|SL)$} $name -> base point whole fraction vt]} {
        set drive($name) [expr {$point eq "p" ? "0.$whole" : "$whole.[string range $fraction 1 end]0"}]
        set family($name) $base/$vt
        dict lappend families $base/$vt $name
    }
}

proc smaller {master} {
    if {![info exists ::family($master)]} {
        return ""
    }
    set best ""
    foreach other [dict get $::families $::family($master)] {
        if {$::barred($other) || $::drive($other) >= $::drive($master) || $::area($other) > $::area($master)} {
            continue
        }
        if {$best eq "" || $::drive($other) > $::drive($best)
            || ($::drive($other) == $::drive($best) && $::area($other) < $::area($best))} {
            set best $other
        }
    }
    return $best
}

proc low_vt {master} {
    if {![string match *_SL $master]} {
        return ""
    }
    set twin [regsub {_SL$} $master _L]
    expr {[info exists ::area($twin)] ? $twin : ""}
}

proc slack_value {pin kind} {
    set value [get_property $pin slack_$kind]
    expr {[string is double -strict $value] ? $value : 1e30}
}

proc through {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        set worst [expr {min($worst, [slack_value $pin max])}]
    }
    return $worst
}

# a change is judged on the cell's own pins, the drivers of its inputs, whose load it changes,
# and, for a register whose clock pin load changes, every register on the same clock net
proc watched_pins {cell} {
    set pins [get_pins -of_objects $cell]
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set clocked [get_property [get_property $pin liberty_port] is_clock]
        foreach other [get_pins -quiet -of_objects $net] {
            if {$clocked} {
                if {[get_property [lindex [get_lib_cells -of_objects [get_cells -of_objects $other]] 0] is_sequential]} {
                    lappend pins {*}[get_pins -of_objects [get_cells -of_objects $other]]
                }
            } elseif {[get_property $other direction] eq "output"} {
                lappend pins $other
            }
        }
        lappend pins {*}[get_ports -quiet -of_objects $net]
    }
    return $pins
}

proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# a pin passes if it stays above the floor (hold above the margin), or if it was already below
# and lost nothing
proc fits {pins before} {
    foreach pin $pins {
        lassign [dict get $before $pin] setup hold
        set new_setup [slack_value $pin max]
        set new_hold [slack_value $pin min]
        if {$new_setup < $::floor && $new_setup < $setup - 1e-3} {
            return 0
        }
        if {$new_hold < $::hold_margin && $new_hold < $hold - 1e-3} {
            return 0
        }
    }
    return 1
}

# a batch is made at once and each change in it judged; the failed ones are taken back and the
# rest judged again, since taking a change back also changes its drivers' load
proc try_batch {changes} {
    set before {}
    set watched {}
    foreach change $changes {
        set cell [lindex $change 0]
        set pins [watched_pins $cell]
        dict set watched $cell $pins
        foreach pin $pins {
            if {![dict exists $before $pin]} {
                dict set before $pin [list [slack_value $pin max] [slack_value $pin min]]
            }
        }
    }
    foreach change $changes {
        lassign $change cell old new
        replace_cell $cell $new
    }
    set kept $changes
    set rejected {}
    while {[llength $kept]} {
        set failed {}
        set passed {}
        foreach change $kept {
            if {[fits [dict get $watched [lindex $change 0]] $before]} {
                lappend passed $change
            } else {
                lappend failed $change
            }
        }
        if {[llength $failed] == 0} {
            break
        }
        foreach change $failed {
            lassign $change cell old new
            replace_cell $cell $old
        }
        lappend rejected {*}$failed
        set kept $passed
    }
    if {[limit_violations] > $::limits} {
        foreach change $kept {
            lassign $change cell old new
            replace_cell $cell $old
        }
        lappend rejected {*}$kept
        set kept {}
    }
    return [list $kept $rejected]
}

# large batches first; what fails is tried again in smaller ones, down to single cells
proc try_changes {changes} {
    set accepted {}
    foreach size {1000 100 10 1} {
        set retry {}
        for {set start 0} {$start < [llength $changes]} {incr start $size} {
            lassign [try_batch [lrange $changes $start [expr {$start + $size - 1}]]] kept rejected
            lappend accepted {*}$kept
            lappend retry {*}$rejected
        }
        set changes $retry
        if {[llength $changes] == 0} {
            break
        }
    }
    return $accepted
}

# ends whose hold at FF lies under RECOVER_HOLD_RESERVE are padded by the routed repair, and each
# delay cell in front of such an end takes 25 to 30 ps of its setup at SS, so the cells in their
# fanin stay as routed (one end went from 136 to 19 ps of setup under three pads in a first run)
set reserved_ends {}
foreach pin [get_pins -hierarchical */D] {
    set hold [get_property $pin slack_min]
    if {[string is double -strict $hold] && $hold < $::env(RECOVER_HOLD_RESERVE)} {
        lappend reserved_ends $pin
    }
}
set reserved [dict create]
if {[llength $reserved_ends]} {
    foreach cell [get_fanin -to $reserved_ends -only_cells -flat] {
        dict set reserved [get_full_name $cell] 1
    }
}
puts "recover: [llength $reserved_ends] ends under [format %.1f $::env(RECOVER_HOLD_RESERVE)] ps of hold at FF, [dict size $reserved] cells in their fanin left as routed"

# candidates: cells whose paths all had more than the floor at the start and still have, neither
# in the clock network, nor spare, tie, dont_touch or macro, nor in front of a padded end
set block [ord::get_db_block]
set limits [limit_violations]
set candidates {}
foreach cell [timed_cells] {
    set inst [$block findInst [get_full_name $cell]]
    set master [get_property $cell ref_name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match $::env(SPARE_PREFIX)* [$inst getName]]
        || [string match TIE* $master] || [cell_class $cell] in {clock macro}
        || [dict exists $reserved [get_full_name $cell]]} {
        continue
    }
    # a cell with no timed path (the scan enable's tree, held constant in func) keeps its drive,
    # because the slew limits of the shift mode still see it
    set slack [through $cell]
    if {$slack >= $floor && $slack < 1e29} {
        lappend candidates $cell
        set start_master($cell) $master
        set start_slack($cell) $slack
    }
}
puts "recover: [llength $candidates] candidate cells, limit violations at the start $limits"

# the changes are judged pin by pin, but a slower slew also passes through the other inputs'
# paths of the cells that it reaches, so after each pass every pin is held against the start;
# where one fails, the changed cells on it are taken back first, then those on or beside its
# fanin, whose loads set its drivers' delay
set all_pins [get_pins -of_objects [timed_cells]]
set start_slacks {}
foreach pin $all_pins {
    dict set start_slacks $pin [list [slack_value $pin max] [slack_value $pin min]]
}

proc failing_pins {} {
    set failing {}
    dict for {pin start} $::start_slacks {
        lassign $start setup hold
        set new_setup [slack_value $pin max]
        set new_hold [slack_value $pin min]
        if {($setup >= $::band && $new_setup < $::floor && $new_setup < $setup - 1e-3)
            || ($hold >= $::hold_margin && $new_hold < $::hold_margin)
            || ($hold < $::hold_margin && $new_hold < $hold - $::env(RECOVER_HOLD_TOLERANCE))} {
            lappend failing $pin
        }
    }
    return $failing
}

proc changed {cell} {
    expr {[get_property $cell ref_name] ne $::start_master($cell)}
}

proc settle {kind masters} {
    for {set round 1} {$round <= 4} {incr round} {
        set failing [failing_pins]
        if {[llength $failing] == 0} {
            return
        }
        set cells {}
        if {$round == 1} {
            set cells [get_cells -of_objects $failing]
        } elseif {$round == 4} {
            set cells [get_cells -quiet -of_objects [get_fanout -from $failing -flat]]
        } else {
            set fanin [get_fanin -to $failing -flat]
            set cells [get_cells -of_objects [get_pins -of_objects [get_nets -quiet -of_objects $fanin]]]
        }
        set taken 0
        foreach cell $cells {
            if {[info exists ::start_master($cell)] && [changed $cell]} {
                replace_cell $cell $::start_master($cell)
                incr taken
            }
        }
        puts "recover: $kind pass, [llength $failing] pins fail, $taken changed cells taken back"
    }

    # a pin that no change on or beside its paths explains takes the whole pass back
    set failing [failing_pins]
    if {[llength $failing]} {
        puts "recover: $kind pass leaves [llength $failing] pins under the rule, such as [get_full_name [lindex $failing 0]], so the pass is taken back"
        dict for {cell master} $masters {
            if {[get_property $cell ref_name] ne $master} {
                replace_cell $cell $master
            }
        }
    }
    set failing [failing_pins]
    if {[llength $failing]} {
        error "recover: $kind pass leaves [llength $failing] pins under the rule, such as [get_full_name [lindex $failing 0]]"
    }
}

proc pass {kind} {
    set masters {}
    foreach cell $::candidates {
        dict set masters $cell [get_property $cell ref_name]
    }
    set changes {}
    foreach cell $::candidates {
        set slack [through $cell]
        if {$slack < $::floor} {
            continue
        }
        set master [get_property $cell ref_name]
        set new [expr {$kind eq "vt" ? [low_vt $master] : [smaller $master]}]
        if {$new ne ""} {
            lappend changes [list $cell $master $new $slack]
        }
    }
    set changes [lsort -real -decreasing -index 3 $changes]
    set start [clock seconds]
    set accepted [try_changes [lmap change $changes {lrange $change 0 2}]]
    settle $kind $masters
    set kept 0
    foreach change $accepted {
        lassign $change cell old new
        incr kept [expr {[get_property $cell ref_name] eq $new}]
    }
    puts [format "recover: %s pass, %d of %d changes kept, worst setup %.1f ps, %d s" $kind $kept [llength $changes] \
        [sta::worst_slack -max] [expr {[clock seconds] - $start}]]
    return $kept
}

pass vt
for {set round 1} {$round <= $::env(RECOVER_SIZE_ROUNDS)} {incr round} {
    if {[pass size] == 0} {
        break
    }
}

# the record of changes, each against the master and the worst slack through the cell at the start
set out [open $::env(RECOVER_CHANGES) w]
puts $out [join {instance class from to kind slack_ps} \t]
set changed {}
foreach cell $candidates {
    set master [get_property $cell ref_name]
    if {$master eq $start_master($cell)} {
        continue
    }
    set vt [expr {[string match *_SL $start_master($cell)] && [string match *_L $master]}]
    set resized [expr {[regsub {_S?L$} $start_master($cell) {}] ne [regsub {_S?L$} $master {}]}]
    set kind [expr {$vt && $resized ? "vt+size" : ($vt ? "vt" : "size")}]
    puts $out [join [list [get_full_name $cell] [cell_class $cell] $start_master($cell) $master $kind \
        [format %.2f $start_slack($cell)]] \t]
    lappend changed [list $cell $start_master($cell) $master $resized]
}
close $out
puts "recover: [llength $changed] cells changed"

# the changes are made again under the incremental router; a net keeps its wires where the new
# pin covers every shape of the old one as placed, which holds for every Vt twin and for most
# inputs, so that clock nets in particular are not routed again
proc pin_shapes {inst} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set xs [list [$box xMin] [$box xMax]]
                set ys [list [$box yMin] [$box yMax]]
                if {$orient in {MY R180}} {
                    set xs [list [expr {$width - [$box xMax]}] [expr {$width - [$box xMin]}]]
                }
                if {$orient in {MX R180}} {
                    set ys [list [expr {$height - [$box yMax]}] [expr {$height - [$box yMin]}]]
                }
                dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] {*}$xs {*}$ys]
            }
        }
    }
    return $shapes
}

proc covered {old new} {
    foreach shape $old {
        lassign $shape layer x0 x1 y0 y1
        set inside 0
        foreach other $new {
            lassign $other other_layer ox0 ox1 oy0 oy1
            if {$layer eq $other_layer && $ox0 <= $x0 && $ox1 >= $x1 && $oy0 <= $y0 && $oy1 >= $y1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return 0
        }
    }
    return 1
}

foreach change $changed {
    lassign $change cell old new resized
    if {$resized} {
        replace_cell $cell $old
    }
}
set places [instance_places]
global_route -start_incremental
set redrawn {}
foreach change $changed {
    lassign $change cell old new resized
    if {!$resized} {
        continue
    }
    set inst [$block findInst [get_full_name $cell]]
    set before [pin_shapes $inst]
    replace_cell $cell $new
    set after [pin_shapes $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net ne "NULL" && ![$net isSpecial] && (![dict exists $before $pin] || ![dict exists $after $pin]
            || ![covered [dict get $before $pin] [dict get $after $pin]])} {
            dict set redrawn [$net getName] $net
        }
    }
}
detailed_placement
dict for {name net} $redrawn {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "recover: [dict size $redrawn] nets of resized cells and [clear_moved_wires $places] of moved cells drawn again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/recover_drc.rpt -verbose 1
mend_route_violations $::env(REPORT_DIR)/recover_drc.rpt
save_stage
