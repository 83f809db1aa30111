source [file join [file dirname [info script]] common.tcl]
load_stage

# registers are measured where legalization puts them, since global placement leaves some in
# the gaps between macros, which hold no rows
detailed_placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set clearance_sites $::env(SPARE_CLEARANCE_SITES)
set group_width $::env(SPARE_GROUP_WIDTH)
set cover $::env(SPARE_COVER)
set reserve_distance $::env(SPARE_RESERVE_DISTANCE)
set reserve_groups $::env(SPARE_RESERVE_GROUPS)

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {int(round($value * $::dbu))}]
}

# group content
set content {}
foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    for {set i 0} {$i < $count} {incr i} {
        lappend content $master
    }
}
set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]
set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]
if {$tie_high eq "NULL" || $tie_low eq "NULL"} {
    error "no tie master $::env(SPARE_TIE_HIGH) or $::env(SPARE_TIE_LOW)"
}
lappend content $tie_high $tie_low
set content [lsort -decreasing -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $content]

# regions: the gaps between macro columns that hold rows (strips at the core's sides, channels
# between), and the band above the macros
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set columns {}
set macro_top $core_bottom
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend columns [list [um [$box xMin]] [um [$box xMax]]]
        set macro_top [expr {max($macro_top, [um [$box yMax]])}]
    }
}
if {[llength $columns] == 0} {
    error "no macro found"
}
set columns [lsort -real -index 0 $columns]

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}

proc rows_between {left right} {
    foreach row $::rows {
        lassign $row - x0 x1
        if {$x0 >= $left - 1e-3 && $x1 <= $right + 1e-3} {
            return 1
        }
    }
    return 0
}

set regions {}
set left $core_left
set index 0
foreach column [concat $columns [list [list $core_right $core_right]]] {
    lassign $column start end
    if {$start - $left > 0.5 && [rows_between $left $start]} {
        set kind [expr {$left == $core_left || $start == $core_right ? "strip" : "channel"}]
        lappend regions [list $kind$index $left $core_bottom $start $macro_top]
        incr index
    }
    set left [expr {max($left, $end)}]
}

# the wide-word derivative's macro columns run the core's full height and leave no band
set band_rows 0
foreach row $rows {
    if {[lindex $row 3] >= $macro_top - 1e-3} {
        incr band_rows
    }
}
if {$band_rows} {
    lappend regions [list band $core_left $macro_top $core_right $core_top]
}
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    puts [format "spares: region %-9s x %7.2f to %7.2f, y %7.2f to %7.2f" $name $x0 $x1 $y0 $y1]
}

proc region_of {x y} {
    foreach region $::regions {
        lassign $region name x0 y0 x1 y1
        if {$x >= $x0 - 0.5 && $x <= $x1 + 0.5 && $y >= $y0 - 0.5 && $y <= $y1 + 0.5} {
            return $region
        }
    }
    return ""
}

# taps and end caps, with the clearance that a metal-only change needs at a pin next to them
set site_width [um [[[lindex $rows 0 0] getSite] getWidth]]
set clearance [expr {$clearance_sites * $site_width}]
set blocked [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend blocked [um [$box yMin]] [list [expr {[um [$box xMin]] - $clearance}] [expr {[um [$box xMax]] + $clearance}]]
}

proc is_free {row_y x0 x1} {
    if {![dict exists $::blocked $row_y]} {
        return 1
    }
    foreach span [dict get $::blocked $row_y] {
        lassign $span b0 b1
        if {$x0 < $b1 - 1e-6 && $x1 > $b0 + 1e-6} {
            return 0
        }
    }
    return 1
}

# one group near (x, y): rows nearest the point first, each filled inside a window of the group's
# width, widest cells first
set groups {}
proc place_group {x y} {
    set region [region_of $x $y]
    if {$region eq ""} {
        return ""
    }
    lassign $region - rx0 ry0 rx1 ry1
    set candidates {}
    foreach row $::rows {
        lassign $row handle x0 x1 y0 y1
        if {$x1 < $rx0 || $x0 > $rx1 || $y0 < $ry0 - 1e-3 || $y1 > $ry1 + 1e-3} {
            continue
        }
        lappend candidates [list [expr {abs(($y0 + $y1) / 2.0 - $y)}] $row]
    }
    set placements {}
    set remaining $::content
    set site $::site_width
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign [lindex $candidate 1] handle x0 x1 y0 y1
        if {[lindex $candidate 0] > 8.0} {
            break
        }
        set inner0 [expr {$x0 + $::clearance}]
        set inner1 [expr {$x1 - $::clearance}]
        set window [expr {min($::group_width, $inner1 - $inner0)}]
        set w0 [expr {max($inner0, min($inner1 - $window, $x - $window / 2.0))}]
        set w0 [expr {$x0 + ceil(($w0 - $x0) / $site - 1e-6) * $site}]
        set w1 [expr {$w0 + $window}]
        set cursor $w0
        set left_over {}
        foreach master $remaining {
            set width [um [$master getWidth]]
            set spot $cursor
            while {$spot + $width <= $w1 + 1e-6 && ![is_free $y0 $spot [expr {$spot + $width}]]} {
                set spot [expr {$spot + $site}]
            }
            if {$spot + $width > $w1 + 1e-6} {
                lappend left_over $master
                continue
            }
            lappend placements [list $master $spot $y0 [$handle getOrient]]
            dict lappend ::blocked $y0 [list $spot [expr {$spot + $width}]]
            set cursor [expr {$spot + $width}]
        }
        set remaining $left_over
        if {[llength $remaining] == 0} {
            break
        }
    }
    if {[llength $remaining] > 0} {
        error [format "spares: no room for a group near (%.2f, %.2f)" $x $y]
    }
    set sx 0.0
    set sy 0.0
    foreach placement $placements {
        lassign $placement master px py
        set sx [expr {$sx + $px + [um [$master getWidth]] / 2.0}]
        set sy [expr {$sy + $py + [um [$master getHeight]] / 2.0}]
    }
    set count [llength $placements]
    set group [list [expr {$sx / $count}] [expr {$sy / $count}] [lindex $region 0] $placements]
    lappend ::groups $group
    return $group
}

proc distance {ax ay bx by} {
    return [expr {hypot($ax - $bx, $ay - $by)}]
}

# base cover: evenly down each channel and strip and along the band, as many as the cover
# distance needs and at least the settings' counts
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {$name eq "band"} {
        set reach [expr {2 * sqrt($cover ** 2 - ($height / 2.0) ** 2)}]
        set count [expr {max($::env(SPARE_BAND_GROUPS), int(ceil($width / $reach)))}]
        for {set i 0} {$i < $count} {incr i} {
            place_group [expr {$x0 + ($i + 0.5) * $width / $count}] [expr {($y0 + $y1) / 2.0}]
        }
    } else {
        set reach [expr {2 * sqrt($cover ** 2 - ($width / 2.0) ** 2)}]
        set count [expr {max($::env(SPARE_REGION_GROUPS), int(ceil($height / $reach)))}]
        for {set i 0} {$i < $count} {incr i} {
            place_group [expr {($x0 + $x1) / 2.0}] [expr {$y0 + ($i + 0.5) * $height / $count}]
        }
    }
}
puts "spares: [llength $groups] groups for the base cover"

# registers, by their masters
set reserve_pattern "^([join [lmap rank $::env(SPARE_RESERVE_RANKS) {string map {. \\.} $rank}] |])_"
proc read_registers {} {
    set ::registers {}
    set ::reserved {}
    foreach inst [$::block getInsts] {
        if {![regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]] || [string match $::prefix* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set point [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [$inst getName]]
        lappend ::registers $point
        if {[regexp $::reserve_pattern [$inst getName]]} {
            lappend ::reserved $point
        }
    }
}
read_registers
if {[llength $reserved] == 0} {
    error "spares: no register of the ranks $::env(SPARE_RESERVE_RANKS)"
}
puts "spares: [llength $registers] registers, [llength $reserved] in the reserved ranks"

proc nearest {x y} {
    set best 1e9
    foreach group $::groups {
        set best [expr {min($best, [distance $x $y [lindex $group 0] [lindex $group 1]])}]
    }
    return $best
}

# a register that global placement left in a halo goes to the nearest region
proc projection {x y} {
    set best {}
    set gap 1e9
    foreach region $::regions {
        lassign $region name x0 y0 x1 y1
        set dx [expr {max(0.0, max($x0 - $x, $x - $x1))}]
        set dy [expr {max(0.0, max($y0 - $y, $y - $y1))}]
        if {hypot($dx, $dy) < $gap} {
            set gap [expr {hypot($dx, $dy)}]
            set best $region
        }
    }
    lassign $best name x0 y0 x1 y1
    if {$name eq "band"} {
        return [list [expr {min($x1 - 2.0, max($x0 + 2.0, $x))}] [expr {($y0 + $y1) / 2.0}]]
    }
    return [list [expr {($x0 + $x1) / 2.0}] [expr {min($y1 - 1.0, max($y0 + 1.0, $y))}]]
}

# reserve spots: centre lines of every region, 2 um apart
set spots {}
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$name eq "band"} {
        for {set x [expr {$x0 + 2.0}]} {$x < $x1 - 2.0} {set x [expr {$x + 2.0}]} {
            lappend spots [list $x [expr {($y0 + $y1) / 2.0}]]
        }
    } else {
        for {set y [expr {$y0 + 2.0}]} {$y < $y1 - 2.0} {set y [expr {$y + 2.0}]} {
            lappend spots [list [expr {($x0 + $x1) / 2.0}] $y]
        }
    }
}

proc groups_within {x y reach} {
    set count 0
    foreach group $::groups {
        if {[distance $x $y [lindex $group 0] [lindex $group 1]] <= $reach} {
            incr count
        }
    }
    return $count
}

# any register still out of reach gets a group on its region's centre line; then the reserve
# beside the ranks of the next change takes the spot that serves the most registers still short
# of groups within the reserve distance
proc top_up {} {
    for {set round 0} {$round < 40} {incr round} {
        set worst {0 {}}
        foreach register $::registers {
            lassign $register x y
            set gap [nearest $x $y]
            if {$gap > [lindex $worst 0]} {
                set worst [list $gap $register]
            }
        }
        if {[lindex $worst 0] <= $::cover} {
            break
        }
        lassign [lindex $worst 1] x y name
        place_group {*}[projection $x $y]
        puts [format "spares: group added for %s at %.1f um" $name [lindex $worst 0]]
    }
    puts "spares: [llength $::groups] groups after the cover"

    for {set round 0} {$round < 200} {incr round} {
        set short {}
        foreach register $::reserved {
            lassign $register x y
            if {[groups_within $x $y $::reserve_distance] < $::reserve_groups} {
                lappend short $register
            }
        }
        if {[llength $short] == 0} {
            break
        }
        set best {0 {}}
        foreach spot $::spots {
            lassign $spot sx sy
            if {[nearest $sx $sy] < $::group_width} {
                continue
            }
            set served 0
            foreach register $short {
                if {[distance $sx $sy [lindex $register 0] [lindex $register 1]] <= $::reserve_distance - 2.0} {
                    incr served
                }
            }
            if {$served > [lindex $best 0]} {
                set best [list $served $spot]
            }
        }
        if {[lindex $best 0] == 0} {
            error "spares: [llength $short] registers of the reserved ranks stay short of $::reserve_groups groups"
        }
        if {[catch {place_group {*}[lindex $best 1]} message]} {
            puts $message
            set ::spots [lsearch -all -inline -not -exact $::spots [lindex $best 1]]
        }
    }
    puts "spares: [llength $::groups] groups after the reserve"
}

# cells: every input on the group's own ties, clock, enable and data pins of the flops and the
# gate low, outputs open
set low_pins {CLK ENA SE D SI}
set created 0
proc create_groups {first} {
    global block prefix tie_high tie_low low_pins created
    for {set index $first} {$index < [llength $::groups]} {incr index} {
        set tag [format "%s%02d" $prefix $index]
        set high_net [odb::dbNet_create $block "${tag}_tie_high"]
        set low_net [odb::dbNet_create $block "${tag}_tie_low"]
        set counts [dict create]
        foreach placement [lindex $::groups $index 3] {
            lassign $placement master x y orient
            set base [lindex [split [$master getName] _] 0]
            dict incr counts $base
            set inst [odb::dbInst_create $block $master "${tag}_${base}_[expr {[dict get $counts $base] - 1}]"]
            $inst setOrient $orient
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus FIRM
            incr created

            if {$master eq $tie_high} {
                [$inst findITerm H] connect $high_net
                $inst setDoNotTouch 1
                continue
            }
            if {$master eq $tie_low} {
                [$inst findITerm L] connect $low_net
                $inst setDoNotTouch 1
                continue
            }
            set sequential [expr {[$inst findITerm CLK] ne "NULL"}]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {$sequential || [$mterm getName] in $low_pins} {
                    $iterm connect $low_net
                } else {
                    $iterm connect $high_net
                }
            }
            if {!$sequential} {
                $inst setDoNotTouch 1
            }
        }
        $high_net setDoNotTouch 1
        $low_net setDoNotTouch 1
    }
    global_connect
}

top_up
create_groups 0

# the groups take room that global placement had given to logic, most of it in the narrow
# channels beside the reserved ranks; legalization alone pushed cells up to 50 um away there, so
# placement goes on from the present places with the groups fixed, and the registers that it
# moves out of reach get further groups, until a round needs none
read_timing
bar_cells
for {set round 1} {$round <= $::env(SPARE_ROUNDS)} {incr round} {
    global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
    detailed_placement
    read_registers
    set first [llength $groups]
    top_up
    if {[llength $groups] == $first} {
        break
    }
    create_groups $first
    puts "spares: round $round added [expr {[llength $groups] - $first}] groups"
}
if {$round > $::env(SPARE_ROUNDS)} {
    puts "spares: the last round's groups are placed without a further round of placement"
}
estimate_parasitics -placement
report_stage spares

# placed cover, for the log; the spare report measures it on every layout
set far 0
foreach register $registers {
    lassign $register x y
    set far [expr {max($far, [nearest $x $y])}]
}
set fewest 1000
foreach register $reserved {
    lassign $register x y
    set fewest [expr {min($fewest, [groups_within $x $y $reserve_distance])}]
}
puts [format "spares: %d groups, %d cells; farthest register %.1f um from a group, reserved ranks have at least %d groups within %.0f um" \
    [llength $groups] $created $far $fewest $reserve_distance]

save_stage
