source [file join [file dirname [info script]] .. .. flow tree_common.tcl]
load_corners_stage
read_tree_timing $::env(STAGE_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

# loads and registers within 5 um of the spare, 200 ps of setup slack at SS to spare, and hold at
# FF under 30 ps
set reach [expr {5 * $dbu}]
set setup_spare 200
set hold_small 30
set period $::env(CORE_PERIOD)

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# untimed pins (scan controls held by case analysis) read as infinite and are passed over
proc slack {pin kind} {
    set value [get_property [get_pins $pin] slack_$kind]
    expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : -1e9}
}

# spare buffers and delay cells
set buffers {}
set delays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $prefix* $name]} {
        continue
    }
    switch -glob [[$inst getMaster] getName] {
        BUFx4_* - BUFx8_* { lappend buffers [list $inst [centre $inst]] }
        HB2xp67_* - HB4xp67_* { lappend delays [list $inst [centre $inst]] }
    }
}

# the buffer: a plain data net of the core clock driven by a logic cell, with at least four loads
# and setup slack to spare, whose loads lie within reach of one spare buffer; it takes the nearest
# loads, at most half of them, so that the driver keeps the rest
set best {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match $prefix* [$inst getName]] || [[$inst getMaster] isBlock]} {
            set driver ""
            break
        }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {SE SI}} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] < 4 || [llength $loads] != [llength [$net getITerms]] - 1} {
        continue
    }
    set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set setup [slack $driver_pin max]
    if {$setup < $setup_spare || $setup > $period} {
        continue
    }
    set places [lmap iterm $loads {list $iterm [centre [$iterm getInst]]}]
    foreach entry $buffers {
        lassign $entry buffer spot
        set near [lsort -integer -index 1 [lmap place $places {
            lassign $place iterm at
            set gap [distance $at $spot]
            expr {$gap <= $reach ? [list $iterm $gap] : [continue]}
        }]]
        set count [expr {min([llength $near], [llength $loads] / 2, 3)}]
        if {$count < 2} {
            continue
        }
        set score [list $count $setup]
        if {$best eq "" || [lindex $score 0] > [lindex $best 0 0]
            || ([lindex $score 0] == [lindex $best 0 0] && $setup > [lindex $best 0 1])} {
            set best [list $score $net $driver_pin $buffer [lmap pair [lrange $near 0 [expr {$count - 1}]] {lindex $pair 0}]]
        }
    }
}
if {$best eq ""} {
    error "no net with loads near a spare buffer"
}
lassign $best score split_net split_driver buffer split_loads
set split_setup [lindex $score 1]

# the delay cell: a register whose D pin holds little at FF and much at SS, near a spare delay cell
set chosen {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $prefix* $name] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set data [$inst findITerm D]
    set net [$data getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || $net eq $split_net} {
        continue
    }
    set hold [slack $name/D min]
    set setup [slack $name/D max]
    if {$hold < -1e6 || $hold > $hold_small || $setup < $setup_spare} {
        continue
    }
    set at [centre $inst]
    foreach entry $delays {
        lassign $entry delay spot
        if {[distance $at $spot] > $reach} {
            continue
        }
        if {$chosen eq "" || $hold < [lindex $chosen 0]} {
            set chosen [list $hold $setup $inst $delay]
        }
    }
}
if {$chosen eq ""} {
    error "no register with hold under $hold_small ps near a spare delay cell"
}
lassign $chosen hold setup register delay

# change list and name map
set split_name "eco_scratch_split"
set hold_name "eco_scratch_hold"
set out [open $::env(SELECT_CHANGES) w]
puts $out "# action\tpin or instance\tnet"
puts $out [format "# %s drives %d loads with %.1f ps of setup slack at SS; its spare buffer takes %d" \
    [$split_net getName] [expr {[llength [$split_net getITerms]] - 1}] $split_setup [llength $split_loads]]
puts $out "connect\t[$buffer getName]/A\t[$split_net getName]"
puts $out "drive\t[$buffer getName]/Y\t$split_name"
foreach iterm $split_loads {
    puts $out "move\t[[$iterm getInst] getName]/[[$iterm getMTerm] getName]\t$split_name"
}
puts $out [format "# %s/D holds %.1f ps at FF and %.1f ps of setup at SS" [$register getName] $hold $setup]
puts $out "connect\t[$delay getName]/A\t[[[$register findITerm D] getNet] getName]"
puts $out "drive\t[$delay getName]/Y\t$hold_name"
puts $out "move\t[$register getName]/D\t$hold_name"
close $out

set out [open $::env(SELECT_NAMES) w]
puts $out "# spare\tserves"
puts $out "[$buffer getName]\t[$split_net getName]"
puts $out "[$delay getName]\t[[[$register findITerm D] getNet] getName]"
close $out

puts [format "select: %s (%.1f ps setup) gives %d loads to %s; %s/D (hold %.1f, setup %.1f ps) takes %s" \
    [$split_net getName] $split_setup [llength $split_loads] [$buffer getName] [$register getName] $hold $setup [$delay getName]]
