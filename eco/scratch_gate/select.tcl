source [file join [file dirname [info script]] .. select_flops.tcl]

# two registers of one rank and gate family, each with at least two loads that a copy can take,
# near a group whose two spare flops and clock gate are free, and no cell of the family within
# the stage's reach, so that the group's clock gate serves both copies
set near [dict create]
foreach entry $registers {
    lassign $entry register family
    set name [$register getName]
    set loads [logic_loads $register]
    if {![regexp {^(.+\.s\d+)_} $name -> rank] || [llength $loads] < 2} {
        continue
    }
    set at [centre $register]
    foreach spare $spare_flops {
        lassign $spare flop spot group
        if {[distance $at $spot] <= $reach && [dict exists $spare_gates $group]} {
            dict lappend near "$group $rank $family" [list $register $loads]
        }
    }
}

set best ""
dict for {key candidates} $near {
    lassign $key group rank family
    set flops [lmap spare $spare_flops {expr {[lindex $spare 2] eq $group ? $spare : [continue]}}]
    if {[llength $flops] != 2 || [llength $candidates] < 2} {
        continue
    }
    lassign $flops first second
    if {min([family_gap $family [lindex $first 1]], [family_gap $family [lindex $second 1]]) <= $clock_reach} {
        continue
    }
    foreach one $candidates {
        foreach other $candidates {
            lassign $one register loads
            lassign $other partner partner_loads
            if {$register eq $partner} {
                continue
            }
            set gap [expr {[distance [centre $register] [lindex $first 1]] + [distance [centre $partner] [lindex $second 1]]}]
            if {$gap > 2 * $reach} {
                continue
            }
            set taken [nearest_loads $loads [lindex $first 1]]
            set partner_taken [nearest_loads $partner_loads [lindex $second 1]]
            set pins [list [$register getName]/D [$partner getName]/D {*}[lmap iterm [concat $taken $partner_taken] {pin_name $iterm}]]
            if {![fits $pins] || [reaches_sram $register] || [reaches_sram $partner] || ![touched $pins]} {
                continue
            }
            set rank [key $gap $pins]
            if {$best eq "" || $rank < [lindex $best 0]} {
                set best [list $rank $group $family [list [lindex $first 0] $register $taken] \
                    [list [lindex $second 0] $partner $partner_taken] $gap]
            }
        }
    }
}
if {$best eq ""} {
    error "no group with two free spare flops and its clock gate near two registers of one rank and gate"
}
lassign $best rank group family first second gap
set gate [dict get $spare_gates $group]

# change list and name map; the stage adds the group's clock gate to the map itself
set out [open $::env(SELECT_CHANGES) w]
puts $out "# action\tpin or instance\tnet"
set index 0
foreach copy [list $first $second] {
    lassign $copy flop register taken
    set net eco_gate_copy$index
    puts $out [format "# a copy of %s (gate family %s) takes %d of its %d loads" [$register getName] $family \
        [llength $taken] [llength [logic_loads $register]]]
    puts $out "connect\t[$flop getName]/D\t[[[$register findITerm D] getNet] getName]"
    puts $out "drive\t[$flop getName]/QN\t$net"
    foreach iterm $taken {
        puts $out "move\t[pin_name $iterm]\t$net"
    }
    incr index
}
foreach copy [list $first $second] {
    puts $out "clock\t[[lindex $copy 0] getName]"
}
foreach copy [list $first $second] {
    puts $out "scan\t[[lindex $copy 0] getName]"
}
close $out

set out [open $::env(SELECT_NAMES) w]
puts $out "# spare\tserves"
foreach copy [list $first $second] {
    puts $out "[[lindex $copy 0] getName]\t[[lindex $copy 1] getName]"
}
close $out

puts [format "select: group %s copies %s and %s on %s and %s, %.1f um in all, through %s" $group \
    [[lindex $first 1] getName] [[lindex $second 1] getName] [[lindex $first 0] getName] [[lindex $second 0] getName] \
    [um $gap] [$gate getName]]
