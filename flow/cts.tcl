source [file join [file dirname [info script]] tree_common.tcl]
load_corners_stage
read_timing
bar_cells
source $::env(PLAN_TCL)
set rows [expr {[info exists floorplan_kind] && $floorplan_kind eq "rows"}]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set macro_master $::env(FP_MACRO_MASTER)
set halo [expr {round($::env(FP_MACRO_HALO) * $dbu)}]

# each SRAM's own clock gate leaves the clock before the tree and is hung on it again at the end,
# ahead of its launch registers
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "[$inst getName]: its clock pin is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    dict set macros $inst [list $gate [$clock_pin getNet]]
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
# the wide-word derivative's macro columns fill the core's height and leave no band: its channels
# are cut into lengths over the full height, and the root stands at the top of the core
if {$rows} {
    set band_bottom [$core yMax]
    set band_y [expr {[$core yMax] - $dbu}]
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
}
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

# without a band, every clock buffer stands in a row of one spine, between that spine's own VDD
# and VSS straps; the nearest straps of all can lie over a macro beside a narrow channel
proc spine_near {x members} {
    set best [lindex $members 0]
    set distance inf
    foreach spine $members {
        lassign [lindex $::spines $spine] low high
        set gap [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
        if {$gap < $distance} {
            set distance $gap
            set best $spine
        }
    }
    return $best
}

proc clock_x {x {members {}}} {
    if {!$::rows} {
        return [fed_x $x]
    }
    set spine [spine_near $x [expr {[llength $members] ? $members : [lsearch -all [lrepeat [llength $::spines] x] x]}]]
    lassign [lindex $::spines $spine] low high
    set x [expr {min(max($x, $low), $high)}]
    set power [lmap strap $::power_straps {expr {$strap > $low && $strap < $high ? $strap : [continue]}}]
    set ground [lmap strap $::ground_straps {expr {$strap > $low && $strap < $high ? $strap : [continue]}}]
    if {[llength $power] == 0 || [llength $ground] == 0} {
        return $x
    }
    expr {([nearest $power $x] + [nearest $ground $x]) / 2}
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

# runs: the registers of one clock gate at a tap, halved across the longer side of their spread
# until each part holds at most the region's run size, so that each run is compact; each run is
# driven straight from its own gate-level cell
proc runs_of {iterms size} {
    if {[llength $iterms] <= $size} {
        return [list $iterms]
    }
    set xs [lmap iterm $iterms {lindex [centre $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [centre $iterm] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap pair [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [centre $iterm] $axis]}]] {lindex $pair 0}]
    set count [expr {int(ceil([llength $sorted] / double($size)))}]
    set first [expr {int(round([llength $sorted] * ceil($count / 2.0) / $count))}]
    concat [runs_of [lrange $sorted 0 [expr {$first - 1}]] $size] [runs_of [lrange $sorted $first end] $size]
}

# the pair channels and the west strip have rows of about 2.4 um between the halos, too short for
# the wide gates, so their runs take the narrow gate; the band, the motion channel and the east
# strip take the wide one with longer runs
set spine_names $::env(CTS_SPINE_NAMES)
if {[llength $spine_names] != [llength $spines]} {
    error "[llength $spines] spines found, but CTS_SPINE_NAMES names [llength $spine_names]"
}
if {$rows} {
    set plan [open [file join [file dirname $::env(PLAN_TCL)] plan.json]]
    if {![regexp {"channels":\s*\[([^\]]*)\]} [read $plan] -> channels]} {
        error "the plan names no channels"
    }
    close $plan
    if {[regexp -all -inline {[^\s",]+} $channels] ne $spine_names} {
        error "CTS_SPINE_NAMES ($spine_names) differs from the plan's channels ($channels)"
    }
}
proc gate_kind {tap} {
    lassign $tap spine segment
    if {$segment == $::segments || [lindex $::spine_names $spine] in $::env(CTS_WIDE_SPINES)} {
        return [list $::env(CTS_WIDE_GATE) $::env(CTS_WIDE_RUN)]
    }
    return [list $::env(CTS_NARROW_GATE) $::env(CTS_NARROW_RUN)]
}

proc connect_run {run net} {
    foreach iterm $run {
        $iterm disconnect
        $iterm connect $net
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

# gate level: every clock gate of clk is copied for each run of its registers at each tap, and
# each copy stands at its run's centroid and drives it directly; the ungated registers of a tap
# hang in runs on gates of the same master with the enable tied high, so that gated and ungated
# neighbours see the same cell; every register sees root, trunk, spine and gate level
set gate_level {}
set tap_cells {}
set tie_master [[ord::get_db] findMaster $::env(CTS_TIE_HIGH)]
dict for {gate groups} $gate_groups {
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    set original [[$gate findITerm GCLK] getNet]
    [$gate findITerm CLK] disconnect
    set first 1
    dict for {tap iterms} $groups {
        lassign $tap spine segment
        lassign [gate_kind $tap] master size
        set index 0
        foreach run [runs_of $iterms $size] {
            if {$first} {
                set cell $gate
                $cell swapMaster [[ord::get_db] findMaster $master]
                set net $original
                set first 0
            } else {
                set name "[$gate getName]_tap${spine}_${segment}_$index"
                set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
                [$cell findITerm ENA] connect $enable
                [$cell findITerm SE] connect $test
                set net [clock_net ${name}_net]
                [$cell findITerm GCLK] connect $net
            }
            place $cell {*}[centroid $run]
            connect_run $run $net
            lappend gate_level $net
            dict lappend tap_cells $tap [$cell findITerm CLK]
            incr index
        }
    }
}
dict for {tap iterms} $ungated {
    lassign $tap spine segment
    lassign [gate_kind $tap] master size
    set index 0
    foreach run [runs_of $iterms $size] {
        set name clock_free_${spine}_${segment}_$index
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        lassign [centroid $run] x y
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set high [odb::dbNet_create $block ${name}_enable]
        [$tie findITerm H] connect $high
        [$cell findITerm ENA] connect $high
        [$cell findITerm SE] connect $high
        place $tie $x $y
        set net [clock_net ${name}_net]
        [$cell findITerm GCLK] connect $net
        place $cell $x $y
        connect_run $run $net
        lappend gate_level $net
        dict lappend tap_cells $tap [$cell findITerm CLK]
        incr index
    }
}

# trunk from a root buffer at the clock pin: one trunk buffer for each group of CTS_TRUNK_GROUPS,
# so that units that exchange data share the path down to their trunk buffer; each tap's
# gate-level cells are parted into compact groups of at most CTS_SPINE_FANOUT, each on a spine
# buffer at its centroid's height, and each trunk buffer stands at the centroid of its spine
# buffers, since the branches of a trunk net that runs from the band to the foot of the channels
# were up to 100 ps slower once routed than the ones near the band
lassign [[lindex [$clock_port getBTerms] 0] getFirstPinLocation] found pin_x pin_y
set root_net [add_buffer $::env(CTS_ROOT_BUFFER) clock_root $clock_port [clock_x $pin_x] $band_y]
set root_nets [list $root_net]
# without a band the root's loads lie in two rows, the trunk buffers and the south macros' gates at
# mid-height and the north macros' gates at the top; on one net its far branches reached 368 ps of
# slew against the limit of 320 ps (run r80), so a second root buffer at mid-height below the first
# drives the trunks, and each macro's gate takes the root buffer at its own height
if {$rows} {
    set root_net [add_buffer $::env(CTS_ROOT_BUFFER) clock_root_middle $root_net [clock_x $pin_x] $middle_y]
    lappend root_nets $root_net
}
set trunk_nets {}
set spine_level {}
set grouped {}
set trunk 0
foreach group $::env(CTS_TRUNK_GROUPS) {
    set members {}
    foreach name [split $group ,] {
        set spine [lsearch -exact $spine_names $name]
        if {$spine < 0 || $spine in $grouped} {
            error "trunk group $group: no spine $name, or one named twice"
        }
        lappend members $spine
        lappend grouped $spine
    }
    set trunk_net [add_buffer $::env(CTS_TRUNK_BUFFER) clock_trunk_$trunk $root_net [spine_x [lindex $members 0]] $band_y]
    set spine_buffers {}
    foreach spine $members {
        dict set trunk_nets $spine $trunk_net
        for {set segment 0} {$segment <= $segments} {incr segment} {
            if {![dict exists $tap_cells [list $spine $segment]]} {
                continue
            }
            set index 0
            foreach part [runs_of [dict get $tap_cells [list $spine $segment]] $::env(CTS_SPINE_FANOUT)] {
                lassign [centroid $part] x y
                if {$segment < $segments} {
                    set x [spine_x $spine]
                }
                set net [add_buffer $::env(CTS_SPINE_BUFFER) clock_spine_${spine}_${segment}_$index $trunk_net [clock_x $x [list $spine]] $y]
                foreach iterm $part {
                    $iterm connect $net
                }
                lappend spine_level $net
                lappend spine_buffers [list [clock_x $x [list $spine]] $y]
                incr index
            }
        }
    }
    set xs [lmap point $spine_buffers {lindex $point 0}]
    set ys [lmap point $spine_buffers {lindex $point 1}]
    place [[$trunk_net getFirstOutput] getInst] [clock_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $members] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    incr trunk
}
if {[llength $grouped] != [llength $spines]} {
    error "CTS_TRUNK_GROUPS leaves spines out: [lmap index [lsearch -all [lrepeat [llength $spines] x] x] {expr {$index in $grouped ? [continue] : [lindex $spine_names $index]}}]"
}
puts "clock structure: [llength $spines] spines on [llength $::env(CTS_TRUNK_GROUPS)] trunks, [llength $spine_level] spine buffers, [llength $gate_level] gate-level cells"
foreach master [list $::env(CTS_NARROW_GATE) $::env(CTS_WIDE_GATE)] {
    set count 0
    foreach net $gate_level {
        if {[[[[$net getFirstOutput] getInst] getMaster] getName] eq $master} {
            incr count
        }
    }
    puts "gate level: $count of $master"
}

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
clock_tree_synthesis \
    -clk_nets [lmap net $ring_nets {$net getName}] \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -apply_ndr none
detailed_placement
read_tree_timing placement

# matched delay of the gate-level cells within each spine buffer's group, on the placement's
# estimate; the spine buffers are matched on the global routes, since the routed trunk branches
# differ from the estimate by up to 100 ps
set refresh {estimate_parasitics -placement}
balance core $gate_level $::env(CTS_GATE_PERCENTILE) 0 $::env(CTS_DELAY_CELLS) {} $refresh 1
balance ring $ring_level 100 0 $::env(CTS_DELAY_CELLS) {} $refresh 0

# each SRAM's clock gate stands in the band above the macro's clock pin, or beside the pin where
# there is no band, and takes its clock from the trunk of its spine through one buffer; the groute
# stage judges the source again after the spine match. A trunk or root net that reaches a clock
# gate's pin counts as a leaf net, which the global router takes onto the signal layers (40 to 50
# ps later at the far trunks), so the buffer keeps those nets on the clock layers
set gate_master [[ord::get_db] findMaster $::env(CTS_MACRO_GATE)]
dict for {macro entry} $macros {
    lassign $entry gate old_net
    if {$old_net eq "NULL" || [$old_net getName] ne "clk"} {
        error "[$gate getName] was clocked from [expr {$old_net eq "NULL" ? "nothing" : [$old_net getName]}], not clk"
    }
    set box [[$macro findITerm clk] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {[[$macro getBBox] yMax] + $halo + round(0.5 * $dbu)}]
    if {$rows} {
        # beside the pin, in the channel that the macro's pins face
        set outline [$macro getBBox]
        set side [expr {$px - [$outline xMin] < [$outline xMax] - $px ? -1 : 1}]
        set px [expr {$px + $side * ($halo + round(0.5 * $dbu)) + ($side < 0 ? -[$gate_master getWidth] : 0)}]
        set py [expr {min(([$box yMin] + [$box yMax]) / 2, $band_y)}]
    }
    $gate swapMaster $gate_master
    place $gate $px $py
    set source [dict get $trunk_nets [spine_at $px]]
    if {$rows} {
        set source [lindex $root_nets [expr {abs($py - $band_y) < abs($py - $middle_y) ? 0 : 1}]]
    }
    set feed [add_buffer $::env(CTS_MACRO_FEED) "[$macro getName]_clock_feed" $source $px $py]
    [$gate findITerm CLK] connect $feed
}
estimate_parasitics -placement
macro_clock_sources $root_nets $::env(MACRO_HOLD_MARGIN) {} {estimate_parasitics -placement}

# trunk and spine nets take the wider rule on the upper clock layers
create_ndr -name clock_trunk -width $::env(CTS_TRUNK_WIDTH) -spacing $::env(CTS_TRUNK_SPACING)
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^clock_(root|trunk|spine)_?} [[$driver getInst] getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

detailed_placement
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1
report_stage cts
save_stage
