source [file join [file dirname [info script]] tree_common.tcl]
load_corners_stage
read_timing
bar_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set macro_master $::env(FP_MACRO_MASTER)
set halo [expr {round($::env(FP_MACRO_HALO) * $dbu)}]

# SRAM clock pins leave the clock before the tree; each is hung on it again at the end, ahead of
# its launch registers
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    dict set macros $inst [$clock_pin getNet]
    $clock_pin disconnect
}

# spines: the west strip, each channel between two macros and the east strip, found from the
# placed macros; the band above the macros belongs to the spine below each point of it
set edges {}
set band_bottom 0
foreach inst [dict keys $macros] {
    set box [$inst getBBox]
    lappend edges [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    set band_bottom [expr {max($band_bottom, [$box yMax] + $halo)}]
}
set band_y [expr {($band_bottom + [$core yMax]) / 2}]
set spines {}
set left [$core xMin]
foreach edge [concat [lsort -integer -index 0 $edges] [list [list [$core xMax] [$core xMax]]]] {
    lassign $edge low high
    if {$low - $left >= 2 * $dbu} {
        lappend spines [list $left $low]
    }
    set left [expr {max($left, $high)}]
}
puts "clock spines (um): [join [lmap spine $spines {format %.1f-%.1f {*}[lmap x $spine {expr {$x / double($dbu)}}]}] {, }]"

proc spine_x {index} {
    lassign [lindex $::spines $index] low high
    expr {($low + $high) / 2}
}

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {iterms} {
    set xs [lmap iterm $iterms {lindex [centre $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [centre $iterm] 1}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# a register's tap: its spine, and one of CTS_SPINE_SEGMENTS lengths of the channel or the band
set segments $::env(CTS_SPINE_SEGMENTS)
set step [expr {($band_bottom - [$core yMin]) / double($segments)}]
# the big clock buffers draw their current where the rails are fed: each stands midway between
# the nearest VDD and VSS straps of the top supply layer, found from the supply nets
proc strap_centres {name} {
    set layer [lindex $::env(SUPPLY_LAYERS) end]
    set xs {}
    foreach swire [[$::block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getDY] > [$box getDX]} {
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    if {[llength $xs] == 0} {
        error "no straps of $name on $layer"
    }
    lsort -integer -unique $xs
}
set power_straps [strap_centres VDD]
set ground_straps [strap_centres VSS]

proc nearest {values x} {
    lindex [lsort -real -index 1 [lmap value $values {list $value [expr {abs($value - $x)}]}]] 0 0
}

proc fed_x {x} {
    expr {([nearest $::power_straps $x] + [nearest $::ground_straps $x]) / 2}
}

proc spine_at {x} {
    set spine 0
    set distance inf
    set index 0
    foreach edge $::spines {
        lassign $edge low high
        set gap [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
        if {$gap < $distance} {
            set distance $gap
            set spine $index
        }
        incr index
    }
    return $spine
}

proc tap_of {iterm} {
    lassign [centre $iterm] x y
    set segment [expr {$y >= $::band_bottom ? $::segments : min(int(($y - [$::core yMin]) / $::step), $::segments - 1)}]
    list [spine_at $x] $segment
}

proc tap_distance {first second} {
    lassign $first spine segment
    lassign $second other_spine other_segment
    expr {abs([spine_x $spine] - [spine_x $other_spine]) + abs($segment - $other_segment) * $::step}
}

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc place {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

proc add_buffer {master name input x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    set output [clock_net ${name}_net]
    [$inst findITerm Y] connect $output
    place $inst $x $y
    return $output
}

# leaves: the registers of one gate-level cell, sorted along the longer side of their spread,
# in runs of CTS_CLUSTER_SIZE, each on a leaf buffer at its centroid
proc leaf_clusters {iterms} {
    set xs [lmap iterm $iterms {lindex [centre $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [centre $iterm] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap pair [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [centre $iterm] $axis]}]] {lindex $pair 0}]
    set count [expr {int(ceil([llength $sorted] / double($::env(CTS_CLUSTER_SIZE))))}]
    set size [expr {int(ceil([llength $sorted] / double($count)))}]
    set clusters {}
    for {set index 0} {$index < [llength $sorted]} {incr index $size} {
        lappend clusters [lrange $sorted $index [expr {$index + $size - 1}]]
    }
    return $clusters
}

proc hang_leaves {clusters net name} {
    set index 0
    foreach cluster $clusters {
        set leaf [add_buffer $::env(CTS_LEAF_BUFFER) ${name}_leaf$index $net {*}[centroid $cluster]]
        foreach iterm $cluster {
            $iterm disconnect
            $iterm connect $leaf
        }
        incr index
    }
}

# registers of clk: ungated ones by tap, and each clock gate's by tap; a tap with fewer than
# CTS_GATE_MIN_SINKS of a gate's registers gives them to the gate's nearest tap that has more
set clock_port [$block findNet clk]
set gates {}
set ungated {}
foreach iterm [$clock_port getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        dict lappend ungated [tap_of $iterm] $iterm
    }
}
set gate_groups {}
foreach gate $gates {
    set groups {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            dict lappend groups [tap_of $iterm] $iterm
        }
    }
    set sizes [lsort -integer -decreasing -stride 2 -index 1 [dict map {tap iterms} $groups {llength $iterms}]]
    set kept [list [lindex $sizes 0]]
    foreach {tap count} [lrange $sizes 2 end] {
        if {$count >= $::env(CTS_GATE_MIN_SINKS)} {
            lappend kept $tap
        }
    }
    dict for {tap iterms} $groups {
        if {$tap ni $kept} {
            set nearest [lindex [lsort -real -index 1 [lmap other $kept {list $other [tap_distance $tap $other]}]] 0 0]
            dict lappend groups $nearest {*}$iterms
            dict unset groups $tap
        }
    }
    dict set gate_groups $gate $groups
}

# trunk along the band from a root buffer at the clock pin: trunk buffers of up to
# CTS_TRUNK_FANOUT spines each, midway between their outer spines, and CTS_SPINE_BUFFERS spine
# buffers down each spine, each in the middle of the lengths that it drives
lassign [[lindex [$clock_port getBTerms] 0] getFirstPinLocation] found pin_x pin_y
set root_net [add_buffer $::env(CTS_ROOT_BUFFER) clock_root $clock_port [fed_x $pin_x] $band_y]
set fanout $::env(CTS_TRUNK_FANOUT)
set parts $::env(CTS_SPINE_BUFFERS)
set part_length [expr {int(ceil(($segments + 1) / double($parts)))}]
proc part_of {segment} {
    expr {($::segments - $segment) / $::part_length}
}
proc segment_y {segment} {
    expr {$segment == $::segments ? $::band_y : [$::core yMin] + ($segment + 0.5) * $::step}
}
set indices [lsearch -all [lrepeat [llength $spines] x] x]
set trunks [expr {int(ceil([llength $spines] / double($fanout)))}]
set per_trunk [expr {int(ceil([llength $spines] / double($trunks)))}]
set spine_nets {}
for {set trunk 0} {$trunk < $trunks} {incr trunk} {
    set members [lrange $indices [expr {$trunk * $per_trunk}] [expr {($trunk + 1) * $per_trunk - 1}]]
    set trunk_x [expr {([spine_x [lindex $members 0]] + [spine_x [lindex $members end]]) / 2}]
    set trunk_net [add_buffer $::env(CTS_TRUNK_BUFFER) clock_trunk_$trunk $root_net [fed_x $trunk_x] $band_y]
    foreach spine $members {
        for {set part 0} {$part < $parts} {incr part} {
            set ys [lmap segment [lsearch -all [lrepeat [expr {$segments + 1}] x] x] {
                expr {[part_of $segment] == $part ? [segment_y $segment] : [continue]}
            }]
            set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
            dict set spine_nets $spine $part [add_buffer $::env(CTS_SPINE_BUFFER) clock_spine_${spine}_$part $trunk_net \
                [fed_x [spine_x $spine]] $y]
        }
    }
}

# gate level: every clock gate of clk stands among its registers at their tap, copied for each
# further tap and for each CTS_GATE_MAX_LEAVES leaves, and the ungated registers of a tap hang on
# buffers at the same level, so that every register sees root, trunk, spine, gate level and leaf
set gate_level {}
set max_leaves $::env(CTS_GATE_MAX_LEAVES)
dict for {gate groups} $gate_groups {
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    set original [[$gate findITerm GCLK] getNet]
    [$gate findITerm CLK] disconnect
    set first 1
    dict for {tap iterms} $groups {
        lassign $tap spine segment
        set clusters [leaf_clusters $iterms]
        for {set index 0} {$index < [llength $clusters]} {incr index $max_leaves} {
            set part [lrange $clusters $index [expr {$index + $max_leaves - 1}]]
            if {$first} {
                set cell $gate
                set net $original
                set first 0
            } else {
                set name "[$gate getName]_tap${spine}_${segment}_$index"
                set cell [odb::dbInst_create $block [$gate getMaster] $name]
                [$cell findITerm ENA] connect $enable
                [$cell findITerm SE] connect $test
                set net [clock_net ${name}_net]
                [$cell findITerm GCLK] connect $net
            }
            [$cell findITerm CLK] connect [dict get $spine_nets $spine [part_of $segment]]
            place $cell {*}[centroid [concat {*}$part]]
            hang_leaves $part $net [$cell getName]
            lappend gate_level $net
        }
    }
}
dict for {tap iterms} $ungated {
    lassign $tap spine segment
    set clusters [leaf_clusters $iterms]
    for {set index 0} {$index < [llength $clusters]} {incr index $max_leaves} {
        set part [lrange $clusters $index [expr {$index + $max_leaves - 1}]]
        set name clock_free_${spine}_${segment}_$index
        set net [add_buffer $::env(CTS_MATCH_BUFFER) $name [dict get $spine_nets $spine [part_of $segment]] {*}[centroid [concat {*}$part]]]
        hang_leaves $part $net $name
        lappend gate_level $net
    }
}
puts "clock structure: [llength $spines] spines, [llength $gate_level] gate-level cells"

# the ring clock: its ungated registers hang on a matched cell, as the core's do, and the tree
# builder grows a tree below the root, each gate and that cell
set ring_clock [$block findNet ring_clk]
set ring_free {}
set ring_gates {}
foreach iterm [$ring_clock getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend ring_gates [[[$iterm getInst] findITerm GCLK] getNet]
    } else {
        lappend ring_free $iterm
    }
}
set ring_free_net [add_buffer $::env(CTS_MATCH_BUFFER) clock_free_ring $ring_clock {*}[centroid $ring_free]]
foreach iterm $ring_free {
    $iterm disconnect
    $iterm connect $ring_free_net
}
set ring_level [concat $ring_gates [list $ring_free_net]]
set ring_nets [concat [list $ring_clock] $ring_level]
puts "ring clock: [llength $ring_gates] gates, [llength $ring_free] ungated registers"
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -clk_nets [lmap net $ring_nets {$net getName}] \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -apply_ndr none
detailed_placement
read_tree_timing placement

# matched delay: the registers of each gate-level cell are timed at SS, and every cell whose
# mean arrival lies more than CTS_BALANCE_TOLERANCE ps ahead of the latest one's gets delay
# buffers in front, one for each CTS_DELAY_STEP ps of the gap, over a few rounds
proc register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend pins {*}[register_pins [$output getNet]]
        } else {
            lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + $arrival}]
    }
    expr {$sum / [llength $pins]}
}

proc balance {label nets} {
    set registers {}
    foreach net $nets {
        dict set registers [$net getName] [register_pins $net]
    }
    set delays 0
    set target ""
    for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
        set means [dict map {name pins} $registers {mean_arrival $pins}]
        set latest [lindex [lsort -real -stride 2 -index 1 $means] end-1]
        if {$target eq ""} {
            set target [dict get $means $latest]
        }
        set early [dict filter $means script {name mean} {expr {$target - $mean > $::env(CTS_BALANCE_TOLERANCE)}}]
        puts [format "%s balance round %d: gate-level means %.1f to %.1f ps (latest %s), target %.1f ps, %d of %d early" \
            $label $round [tcl::mathfunc::min {*}[dict values $means]] [dict get $means $latest] $latest $target \
            [dict size $early] [dict size $means]]
        if {[dict size $early] == 0} {
            break
        }

        # a chain of delay buffers beside the gate-level cell, rounded down so that no net overtakes
        # the target
        dict for {name mean} $early {
            set count [expr {int(($target - $mean) / $::env(CTS_DELAY_STEP))}]
            if {$count == 0} {
                continue
            }
            set cell [[[$::block findNet $name] getFirstOutput] getInst]
            set input [get_pins "[$cell getName]/[expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]"]
            lassign [$cell getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $input \
                    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
                    -buffer_name clock_delay -net_name clock_delay_net
                incr delays
            }
        }
        estimate_parasitics -placement
    }
    puts "$label matched delay: $delays buffers"
}

balance core $gate_level
balance ring $ring_level

proc arrival {pin corner} {
    sta::with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# the SRAMs take clk ungated, so only nets that reach the port through buffers alone qualify
proc ungated {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}
}

# candidates are the nets of the root, the trunk, the spines and the delay buffers, ahead of the
# gate level; an SRAM takes one of the spine of the channel that its pins face
set candidates {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clock_(root|trunk|spine|delay)} [[$driver getInst] getName]] || ![ungated $net]} {
        continue
    }
    if {[catch {arrival [get_pins [[$driver getInst] getName]/Y] ss} at]} {
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend candidates [list $net $at $x $y]
}
puts "[llength $candidates] tree nets can clock the SRAMs"

# each SRAM hangs on the tree net that brings its clock closest to MACRO_CLOCK_LEAD ahead of the
# earliest register that launches into it, so that no launch register has less lead at FF
set lead $::env(MACRO_CLOCK_LEAD)
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
dict for {macro old_net} $macros {
    if {$old_net eq "NULL" || [$old_net getName] ne "clk"} {
        error "[$macro getName] was clocked from [expr {$old_net eq "NULL" ? "nothing" : [$old_net getName]}], not clk"
    }
    set name [$macro getName]
    set launch {}
    foreach start [get_fanin -to [get_pins "$name/we_in $name/ce_in $name/addr_in* $name/wd_in*"] -startpoints_only -flat] {
        set register [$block findInst [get_full_name [get_cells -of_objects $start]]]
        if {$register ne "NULL" && [$register findITerm CLK] ne "NULL"} {
            lappend launch "[$register getName]/CLK"
        }
    }
    set arrivals [lmap pin [lsort -unique $launch] {arrival [get_pins $pin] ss}]
    set target [expr {[tcl::mathfunc::min {*}$arrivals] - $lead}]

    # a buffer in the band above the pin drives the SRAM clock, so the tap wire stays short
    set clock_pin [$macro findITerm clk]
    set box [$clock_pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {[[$macro getBBox] yMax] + $halo + round(0.5 * $dbu)}]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
    place $buffer $px $py
    set macro_net [clock_net "${name}_clock_net"]
    [$buffer findITerm Y] connect $macro_net
    $clock_pin connect $macro_net
    set input [$buffer findITerm A]

    set best ""
    foreach candidate $candidates {
        lassign $candidate net at x y
        if {$at > $target - 10 || $at < $target - 120 || [spine_at $x] != [spine_at $px]} {
            continue
        }
        $input connect $net
        estimate_parasitics -placement
        set reached [arrival [get_pins $name/clk] ss]
        $input disconnect
        if {$best eq "" || abs($reached - $target) < abs([lindex $best 1] - $target)} {
            set best [list $net $reached]
        }
    }
    if {$best eq ""} {
        error "no tree net near $name arrives before [format %.1f $target] ps"
    }
    lassign $best net reached
    $input connect $net
    puts [format "%s: %d launch registers at %.1f to %.1f ps, target %.1f ps, clock at %.1f ps from %s" $name \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target $reached [$net getName]]
}
detailed_placement
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1
report_stage cts
save_stage
