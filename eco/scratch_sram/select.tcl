source [file join [file dirname [info script]] .. select_flops.tcl]

proc clock_arrival {pin scene} {
    sta::with_output_to_variable text {
        report_arrival -scene $scene -digits 3 [get_pins $pin]
    }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at $pin"
    }
    return $late
}

set gate_level [dict create]
foreach entry $registers {
    dict set gate_level [[lindex $entry 0] getName] [lindex $entry 1]
}

# the launch register behind an SRAM input: its QN reaches the pin through one inverter and at
# times hold cells, each net with the one load, so that the copy can take the inverter
proc launch_path {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 6} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match INV* $master]} {
            set register [[[$cell findITerm A] getNet] getFirstOutput]
            if {$register eq "NULL" || ![dict exists $::gate_level [[$register getInst] getName]]} {
                return ""
            }
            return [list [$register getInst] [$cell findITerm A]]
        }
        if {![regexp {^(HB|BUF)} $master]} {
            return ""
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

# the copied register shares the clock net of the SRAM's earliest launch register, which the
# stage gives the copy, and the nearest such pair wins
set best ""
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $::env(FP_MACRO_MASTER)} {
        continue
    }
    set name [$macro getName]
    set earliest ""
    foreach start [get_fanin -to [get_pins "$name/we_in $name/ce_in $name/addr_in* $name/wd_in*"] -startpoints_only -flat] {
        set register [$block findInst [get_full_name [get_cells -of_objects $start]]]
        if {$register eq "NULL" || [$register findITerm CLK] eq "NULL"} {
            continue
        }
        set at [clock_arrival [$register getName]/CLK ss]
        if {$earliest eq "" || $at < [lindex $earliest 1]} {
            set earliest [list $register $at]
        }
    }
    set clock_net [[[lindex $earliest 0] findITerm CLK] getNet]
    foreach iterm [$macro getITerms] {
        if {![regexp {^(we_in|ce_in|addr_in|wd_in)} [[$iterm getMTerm] getName]]} {
            continue
        }
        set path [launch_path $iterm]
        if {$path eq ""} {
            continue
        }
        lassign $path register load
        if {[[$register findITerm CLK] getNet] ne $clock_net} {
            continue
        }
        set at [centre $register]
        foreach spare $spare_flops {
            lassign $spare flop spot
            set gap [distance $at $spot]
            set pins [list [$register getName]/D [pin_name $iterm]]
            if {$gap > $reach || ![fits $pins] || ![touched $pins]} {
                continue
            }
            set rank [key $gap $pins]
            if {$best eq "" || $rank < [lindex $best 0]} {
                set best [list $rank $register $flop $load $iterm [lindex $earliest 0] $gap]
            }
        }
    }
}
if {$best eq ""} {
    error "no launch register of an SRAM on its earliest register's clock net near a free spare flop"
}
lassign $best rank register flop load pin earliest gap

# change list and name map
set copy eco_sram_copy
set out [open $::env(SELECT_CHANGES) w]
puts $out "# action\tpin or instance\tnet"
puts $out [format "# a copy of %s on the spare %.1f um away takes the inverter in front of %s; the" \
    [$register getName] [um $gap] [pin_name $pin]]
puts $out "# original shares the clock net of the earliest launch register [$earliest getName]"
puts $out "connect\t[$flop getName]/D\t[[[$register findITerm D] getNet] getName]"
puts $out "drive\t[$flop getName]/QN\t$copy"
puts $out "move\t[pin_name $load]\t$copy"
puts $out "clock\t[$flop getName]"
puts $out "scan\t[$flop getName]"
close $out

set out [open $::env(SELECT_NAMES) w]
puts $out "# spare\tserves"
puts $out "[$flop getName]\t[$register getName]"
close $out

puts [format "select: %s copies %s, %.1f um away, and drives %s through %s; earliest launch register %s" \
    [$flop getName] [$register getName] [um $gap] [pin_name $pin] [[$load getInst] getName] [$earliest getName]]
