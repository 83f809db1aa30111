source [file join [file dirname [info script]] .. select_flops.tcl]

# a register of a named rank with at least four loads that a copy can take, and a gate-level cell
# of its family within the stage's reach of the spare; the nearest such pair wins, or in a recovered
# base the one with the least setup slack
set best ""
foreach entry $registers {
    lassign $entry register family
    set name [$register getName]
    set loads [logic_loads $register]
    if {![regexp {^(.+\.s\d+)_} $name] || [llength $loads] < 4} {
        continue
    }
    set at [centre $register]
    foreach spare $spare_flops {
        lassign $spare flop spot
        set gap [distance $at $spot]
        if {$gap > $reach} {
            continue
        }
        set nearest [family_gap $family $spot]
        set taken [nearest_loads $loads $spot]
        set pins [list $name/D {*}[lmap iterm $taken {pin_name $iterm}]]
        if {$nearest > $clock_reach || ![fits $pins] || [reaches_sram $register] || ![touched $pins]} {
            continue
        }
        set rank [key $gap $pins]
        if {$best eq "" || $rank < [lindex $best 0]} {
            set best [list $rank $register $flop $taken [llength $loads] $family $nearest $gap]
        }
    }
}
if {$best eq ""} {
    error "no register near a free spare flop with its loads' slack to spare"
}
lassign $best rank register flop taken count family nearest gap

# change list and name map
set copy eco_flop_copy
set out [open $::env(SELECT_CHANGES) w]
puts $out "# action\tpin or instance\tnet"
puts $out [format "# a copy of %s on the spare %.1f um away takes %d of its %d loads; the nearest cell" \
    [$register getName] [um $gap] [llength $taken] $count]
puts $out [format "# of its gate family %s is %.1f um from the spare" $family [um $nearest]]
puts $out "connect\t[$flop getName]/D\t[[[$register findITerm D] getNet] getName]"
puts $out "drive\t[$flop getName]/QN\t$copy"
foreach iterm $taken {
    puts $out "move\t[pin_name $iterm]\t$copy"
}
puts $out "clock\t[$flop getName]"
puts $out "scan\t[$flop getName]"
close $out

set out [open $::env(SELECT_NAMES) w]
puts $out "# spare\tserves"
puts $out "[$flop getName]\t[$register getName]"
close $out

puts [format "select: %s copies %s, %.1f um away, and takes %d of its %d loads; nearest cell of %s %.1f um" \
    [$flop getName] [$register getName] [um $gap] [llength $taken] $count $family [um $nearest]]
