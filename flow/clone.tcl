source [file join [file dirname [info script]] common.tcl]
load_stage
read_timing
bar_cells

# the repaired placement is legalized first, so that the slack before and after cloning is
# measured on the same footing
detailed_placement
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set min_fanout $::env(CLONE_MIN_FANOUT)
set slack_margin $::env(CLONE_SLACK_MARGIN)
set loads_per_copy $::env(CLONE_LOADS_PER_COPY)
set max_copies $::env(CLONE_MAX_COPIES)
set input_margin $::env(CLONE_INPUT_MARGIN)
set inverter [$db findMaster $::env(CLONE_INVERTER)]
if {$inverter eq "NULL"} {
    error "no master $::env(CLONE_INVERTER)"
}

# expected risk groups by register name; a register takes the first group that matches, and
# every other register of any unit is a candidate too, under the group other
set risks {
    color  {^u_settings\.settings[01]\[(169|170)\]|_color\[}
    column {_column\[0\]\$|left_distance|span_last}
    frame  {^u_settings\.settings[01]\[|tag}
}

# synthesis names each register after its cell, and the name's suffix tells whether it has a reset
proc has_reset {name} {
    return [regexp {\$_(SDFFE?_PP[01]|DFF_PN[01])} $name]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc is_tree_cell {inst} {
    set master [$inst getMaster]
    return [expr {[llength [$master getMTerms]] <= 4 && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# leaves below a register's output through buffers and inverters, each with its polarity, the
# buffers and inverters passed on the way, and the count of ports reached
proc tree_loads {net polarity} {
    set leaves {}
    set cells {}
    set ports [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            set out [[output_iterm $inst] getNet]
            set flip [string match INV* [[$inst getMaster] getName]]
            lappend cells $inst
            if {$out ne "NULL"} {
                lassign [tree_loads $out [expr {$polarity ^ $flip}]] more_leaves more_cells more_ports
                lappend leaves {*}$more_leaves
                lappend cells {*}$more_cells
                incr ports $more_ports
            }
        } else {
            lappend leaves [list $iterm $polarity]
        }
    }
    return [list $leaves $cells $ports]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc slack_ps {name {pin QN}} {
    set slack [get_property [get_pins [plain $name]/$pin] slack_max]
    if {![string is double -strict $slack]} {
        error "no setup slack at [plain $name]/$pin"
    }
    return $slack
}

# k-means on load locations, seeded evenly along x because the datapath runs west to east
proc clusters {points count} {
    set sorted [lsort -real -index 0 $points]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centres [lrange [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]] 0 1]
    }
    for {set round 0} {$round < 50} {incr round} {
        set members [lrepeat $count {}]
        set index 0
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $centres $i] cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            lset members $best [concat [lindex $members $best] $index]
            incr index
        }
        set moved {}
        for {set i 0} {$i < $count} {incr i} {
            set group [lindex $members $i]
            if {[llength $group] == 0} {
                lappend moved [lindex $centres $i]
                continue
            }
            set sx 0.0
            set sy 0.0
            foreach member $group {
                set sx [expr {$sx + [lindex $points $member 0]}]
                set sy [expr {$sy + [lindex $points $member 1]}]
            }
            lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }
    set result {}
    for {set i 0} {$i < $count} {incr i} {
        if {[llength [lindex $members $i]] > 0} {
            lappend result [list [lindex $centres $i] [lindex $members $i]]
        }
    }
    return $result
}

proc place_at {inst x y} {
    set core [$::block getCoreArea]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set left [expr {max([$core xMin], min([$core xMax] - $width, int($x - $width / 2.0)))}]
    set bottom [expr {max([$core yMin], min([$core yMax] - $height, int($y - $height / 2.0)))}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

# candidates
set wns_before [sta::worst_slack -max]
set tns_before [sta::total_negative_slack -max]
set candidates {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set group other
    foreach {risk pattern} $risks {
        if {[regexp $pattern $name]} {
            set group $risk
            break
        }
    }
    if {[$inst findITerm QN] eq "NULL" || [$inst findITerm SI] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [tree_loads $net 0] leaves cells ports
    set fanout 0
    foreach leaf $leaves {
        if {[[[lindex $leaf 0] getMTerm] getName] ne "SI"} {
            incr fanout
        }
    }
    lappend candidates [list $name $group $fanout [slack_ps $name] $inst $ports [slack_ps $name D]]
}
if {[llength $candidates] == 0} {
    error "no scan register found"
}
if {[llength [lsearch -all -regexp -index 0 $candidates {\$_S?DFF}]] == 0} {
    error "no register name carries its cell's suffix from synthesis, so resets cannot be told"
}
puts "clone: [llength $candidates] scan registers read"
foreach candidate [lrange [lsort -integer -decreasing -index 2 $candidates] 0 19] {
    puts [format "  %-48s %-6s fanout %4d slack %7.1f ps" {*}[lrange $candidate 0 3]]
}

# cloning: each cluster of loads gets its own copy at its centroid, and the original takes the
# cluster nearest to it; scan inputs stay on the original so that a stitched chain is kept
set records {}
set copies 0
foreach candidate [lsort -index 0 $candidates] {
    # the copies share the data input, whose net then spans every cluster, so a register whose
    # input is itself short of slack is left alone
    # a register without a reset can power up apart from its copies, and a clock gate that stays
    # shut until the first line keeps them apart, so such registers are not cloned
    lassign $candidate name group fanout slack inst ports input_slack
    if {$fanout <= $min_fanout || $slack >= $slack_margin || $ports > 0 || $input_slack < $input_margin ||
            ![has_reset $name]} {
        continue
    }
    set qn [[$inst findITerm QN] getNet]
    lassign [tree_loads $qn 0] leaves cells
    set moving {}
    set scan_loads {}
    set points {}
    foreach leaf $leaves {
        lassign $leaf iterm polarity
        if {[[$iterm getMTerm] getName] eq "SI"} {
            if {$polarity} {
                error "$name feeds a scan input through an inverter"
            }
            lappend scan_loads $iterm
            continue
        }
        lappend moving $leaf
        lappend points [centre [$iterm getInst]]
    }
    set count [expr {min($max_copies, int(ceil([llength $moving] / double($loads_per_copy))))}]
    if {$count < 2} {
        continue
    }
    set groups [clusters $points $count]

    lassign [centre $inst] ox oy
    set own 0
    set own_distance Inf
    for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i 0] cx cy
        set distance [expr {($ox - $cx) ** 2 + ($oy - $cy) ** 2}]
        if {$distance < $own_distance} {
            set own $i
            set own_distance $distance
        }
    }

    foreach leaf $moving {
        [lindex $leaf 0] disconnect
    }
    foreach iterm $scan_loads {
        $iterm disconnect
    }
    foreach cell $cells {
        set out [[output_iterm $cell] getNet]
        odb::dbInst_destroy $cell
        if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
            odb::dbNet_destroy $out
        }
    }

    foreach iterm $scan_loads {
        $iterm connect $qn
    }

    set members_of {}
    for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] centroid members
        lassign $centroid cx cy
        if {$i == $own} {
            set copy $inst
            set copy_name $name
            set escaped [$inst getName]
            set net $qn
        } else {
            set copy_name "${name}_clone$i"
            # the database keeps the escaped brackets of the original's name, or the DEF and SPEF
            # read the copy's brackets as a bus index and lose its parasitics
            set escaped "[$inst getName]_clone$i"
            set copy [odb::dbInst_create $block [$inst getMaster] $escaped]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set source [$iterm getNet]
                if {$pin in {QN SI} || [[$iterm getMTerm] getSigType] in {POWER GROUND} || $source eq "NULL"} {
                    continue
                }
                [$copy findITerm $pin] connect $source
            }
            set net [odb::dbNet_create $block "${escaped}_qn"]
            [$copy findITerm QN] connect $net
            [$copy findITerm SI] connect $net
            incr copies
        }
        place_at $copy $cx $cy

        set inverted NULL
        foreach member $members {
            lassign [lindex $moving $member] iterm polarity
            if {$polarity} {
                if {$inverted eq "NULL"} {
                    set flip [odb::dbInst_create $block $inverter "${escaped}_inverter"]
                    [$flip findITerm A] connect $net
                    set inverted [odb::dbNet_create $block "${escaped}_qn_inverted"]
                    [$flip findITerm Y] connect $inverted
                    place_at $flip $cx $cy
                }
                $iterm connect $inverted
            } else {
                $iterm connect $net
            }
        }
        lappend members_of $copy_name [llength $members]
    }
    lappend records [list $name $group $fanout $slack $members_of $input_slack]
}
puts "clone: [llength $records] registers cloned into $copies copies"
global_connect

# repair the new nets, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

set table [expr {[info exists ::env(CLONE_TABLE)] ? $::env(CLONE_TABLE) : "$::env(STAGE_OUT).clones.tsv"}]
set out [open $table w]
puts $out "# stage $::env(STAGE_IN)"
puts $out "# settings min_fanout $min_fanout slack_margin $slack_margin input_margin $input_margin loads_per_copy $loads_per_copy max_copies $max_copies"
puts $out [format "# setup wns %.1f %.1f" $wns_before [sta::worst_slack -max]]
puts $out [format "# setup tns %.1f %.1f" $tns_before [sta::total_negative_slack -max]]
puts $out "register\trisk\tfanout_before\tslack_before\tinput_before\tcopy\tfanout_after\tslack_after\tinput_after"
foreach record $records {
    lassign $record name group fanout slack members_of input_slack
    foreach {copy_name count} $members_of {
        puts $out [format "%s\t%s\t%d\t%.1f\t%.1f\t%s\t%d\t%.1f\t%.1f" $name $group $fanout $slack $input_slack \
            $copy_name $count [slack_ps $copy_name] [slack_ps $copy_name D]]
    }
}
# a register that also drives a port through its tree is left alone, because the port's
# buffer would need a copy of its own
foreach candidate [lsort -index 0 $candidates] {
    lassign $candidate name group fanout slack inst ports input_slack
    if {$fanout > $min_fanout && [lsearch -exact -index 0 $records $name] < 0} {
        set reason [expr {$ports > 0 ? "port" : $input_slack < $input_margin ? "input" :
            $slack < $slack_margin && ![has_reset $name] ? "reset" : "-"}]
        puts $out [format "%s\t%s\t%d\t%.1f\t%.1f\t%s\t%d\t%.1f\t%.1f" $name $group $fanout $slack $input_slack \
            $reason $fanout [slack_ps $name] [slack_ps $name D]]
    }
}
close $out

save_stage
