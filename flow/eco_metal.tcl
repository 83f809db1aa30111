source [file join [file dirname [info script]] tree_common.tcl]
load_corners_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set spare_pattern "^${prefix}(\\d+)_(\[A-Za-z0-9\]+)_(\\d+)\$"
set reports $::env(REPORT_DIR)
file mkdir $reports

# the base is extracted here as the changed layout will be, so that before and after compare alike;
# make extracts the result again with sign-off's extractor
extract_parasitics -ext_model_file [file join $::platform rcx_patterns.rules]
write_spef [file join $reports base.spef]
read_tree_timing [file join $reports base.spef]
set summary {}

proc note {line} {
    lappend ::summary $line
    puts "eco: $line"
}

proc slacks {} {
    set scenes [sta::scenes]
    list [expr {[sta::worst_slack_scene [lindex $scenes 0] max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd [lindex $scenes 0] max] * 1e12}] \
        [expr {[sta::worst_slack_scene [lindex $scenes end] min] * 1e12}]
}

proc macro_hold_text {} {
    sta::with_output_to_variable text {
        report_macro_hold
    }
    return $text
}

report_stage before_eco
set before [slacks]
set before_macro_hold [macro_hold_text]

# every cell as it stands, fill and spares too; the ECO changes wires only
proc placements {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}
set start_places [placements]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    lassign [centre $first] ax ay
    lassign [centre $second] bx by
    expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}
}

# spares
proc spare_group {inst} {
    if {[regexp $::spare_pattern [$inst getName] -> group]} {
        return $group
    }
    return ""
}

proc tie_net {group level} {
    set net [$::block findNet "${::prefix}${group}_tie_$level"]
    if {$net eq "NULL"} {
        error "no net ${::prefix}${group}_tie_$level"
    }
    return $net
}

proc signal_iterms {inst} {
    lmap iterm [$inst getITerms] {
        expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}
    }
}

# a spare is free while every input is on its own group's ties and every output is open
proc is_free {inst} {
    set group [spare_group $inst]
    set ties [list "${::prefix}${group}_tie_high" "${::prefix}${group}_tie_low"]
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ni $ties} {
                return 0
            }
        } elseif {$net ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc find_spare {name} {
    set inst [find_inst $name]
    if {[spare_group $inst] eq ""} {
        error "$name is no spare"
    }
    if {[string match TIE* [[$inst getMaster] getName]]} {
        error "$name is a tie cell of its group, which no change may use"
    }
    return $inst
}

proc find_iterm {pin} {
    set slash [string last / $pin]
    if {$slash < 1} {
        error "cannot read the pin '$pin' (instance/pin)"
    }
    set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no pin [string range $pin [expr {$slash + 1}] end]"
    }
    return $iterm
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# dont_touch stays on the spare ties and on the few design nets that carry it, so it is lifted
# for the one connection and set again
proc rewire {iterm net} {
    set old [$iterm getNet]
    set held {}
    foreach side [list $old $net] {
        if {$side ne "NULL" && [$side isDoNotTouch]} {
            $side setDoNotTouch 0
            lappend held $side
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach side $held {
        $side setDoNotTouch 1
    }
}

proc new_net {name {type SIGNAL}} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType $type
    return $net
}

# change list: action, pin or instance, net (or tie level)
set arity {connect 3 drive 3 move 3 tie 3 clock 2 scan 2}
set rows {}
set text [open $::env(ECO_CHANGES)]
set number 0
foreach line [split [read $text] \n] {
    incr number
    set body [string trim [lindex [split $line #] 0]]
    if {$body eq ""} {
        continue
    }
    set fields [lsearch -all -inline -not -exact [split $body \t] {}]
    set action [lindex $fields 0]
    if {![dict exists $arity $action]} {
        error "$::env(ECO_CHANGES):$number: unknown action '$action'"
    }
    if {$action eq "clock" && [llength $fields] in {3 4}} {
        if {[llength $fields] == 4 && [lindex $fields 3] ne "latest"} {
            error "$::env(ECO_CHANGES):$number: a clock line ends in latest or its model register"
        }
        lappend rows [list $number {*}$fields]
        continue
    }
    if {[llength $fields] != [dict get $arity $action]} {
        error "$::env(ECO_CHANGES):$number: $action takes [expr {[dict get $arity $action] - 1}] fields, tab-separated"
    }
    lappend rows [list $number {*}$fields]
}
close $text
if {[llength $rows] == 0} {
    error "$::env(ECO_CHANGES) holds no change"
}

# name map: spare, tab, the register or net it serves
proc read_names {path} {
    set names [dict create]
    set text [open $path]
    set number 0
    foreach line [split [read $text] \n] {
        incr number
        set body [string trimright [lindex [split $line #] 0]]
        if {[string trim $body] eq ""} {
            continue
        }
        set fields [lmap field [split $body \t] {string trim $field}]
        if {[llength $fields] != 2 || [lindex $fields 0] eq "" || [lindex $fields 1] eq ""} {
            error "$path:$number: cannot read '$line'"
        }
        dict set names {*}$fields
    }
    close $text
    return $names
}
set names [read_names $::env(ECO_NAMES)]

# checks ahead of any edit: every spare, pin and net exists, every spare is free, and each new
# net is made once
set used [dict create]
set made [dict create]
foreach row $rows {
    lassign $row number action target net
    if {$action eq "drive"} {
        if {[dict exists $made $net] || [$block findNet $net] ne "NULL"} {
            error "$::env(ECO_CHANGES):$number: net $net exists already"
        }
        dict set made $net $target
    }
}
foreach row $rows {
    lassign $row number action target net
    if {$action in {clock scan}} {
        set inst [find_spare $target]
        if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
            error "$::env(ECO_CHANGES):$number: $target is no spare flop"
        }
        dict set used $target $inst
        continue
    }
    set iterm [find_iterm $target]
    set inst [$iterm getInst]
    if {$action eq "move"} {
        if {![$iterm isInputSignal]} {
            error "$::env(ECO_CHANGES):$number: $target is no input, only loads move"
        }
        if {[$inst isDoNotTouch] && [spare_group $inst] eq ""} {
            error "$::env(ECO_CHANGES):$number: [$inst getName] is dont_touch"
        }
    } else {
        find_spare [$inst getName]
        if {$action eq "drive" ? [$iterm isInputSignal] : ![$iterm isInputSignal]} {
            error "$::env(ECO_CHANGES):$number: $target is [expr {$action eq "drive" ? "no output" : "no input"}]"
        }
    }
    if {[spare_group $inst] ne ""} {
        dict set used [$inst getName] $inst
    }
    if {$action eq "tie"} {
        if {$net ni {high low}} {
            error "$::env(ECO_CHANGES):$number: a tie is high or low, not '$net'"
        }
    } elseif {$action ne "drive" && ![dict exists $made $net]} {
        set found [$block findNet $net]
        if {$found eq "NULL"} {
            error "$::env(ECO_CHANGES):$number: no net $net"
        }
        if {[$found isSpecial] || [$found getSigType] in {POWER GROUND}} {
            error "$::env(ECO_CHANGES):$number: $net is a supply net"
        }
        if {[regexp "^${prefix}\\d+_tie_(high|low)\$" $net]} {
            error "$::env(ECO_CHANGES):$number: $net is a spare tie; use the action tie"
        }
    }
}
dict for {name inst} $used {
    if {![is_free $inst]} {
        error "$name is already used"
    }
    if {![dict exists $names $name]} {
        error "$name is used but not in the name map $::env(ECO_NAMES)"
    }
}
foreach name [dict keys $names] {
    if {![dict exists $used $name]} {
        error "$name is in the name map $::env(ECO_NAMES) but no change uses it"
    }
}

# the moved loads, timed before and after
proc pin_slacks {pin} {
    lmap kind {max min} {
        set value [get_property [get_pins $pin] slack_$kind]
        expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : "-"}
    }
}
set loads [dict create]
foreach row $rows {
    lassign $row number action target
    if {$action eq "move"} {
        dict set loads $target [pin_slacks $target]
    }
}

# a global route session around the edits, so that the nets whose pins change are routed again
foreach adjustment $::env(ROUTE_ADJUSTMENTS) {
    lassign [split $adjustment :] layer value
    set_global_routing_layer_adjustment $layer $value
}
global_route -start_incremental

dict for {name inst} $used {
    $inst setDoNotTouch 0
}
note "[dict size $used] spares used: [join [lsort [dict keys $used]] {, }]"
set moved 0
foreach action {drive connect move tie} {
    foreach row $rows {
        lassign $row number kind target net
        if {$kind ne $action} {
            continue
        }
        set iterm [find_iterm $target]
        switch $action {
            drive {
                rewire $iterm [new_net $net]
            }
            tie {
                rewire $iterm [tie_net [spare_group [$iterm getInst]] $net]
            }
            default {
                rewire $iterm [$block findNet $net]
                incr moved
            }
        }
    }
}
note "[dict size $made] nets made, $moved pins put on other nets"

# clock of a used spare flop: the output net of its rank's gate-level cell nearest to it, or for a
# launch register of an SRAM the net of that SRAM's earliest launch register of the same gate
# family, since the SRAM hold at FF leaves no room for a flop clocked earlier than its rank.
# Gate-level cells drive their runs of registers directly, so a flop on such a net has its rank's
# depth in the tree.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set next [[$inst findITerm $pin] getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# the ring clock's gates are left out, since only flops of clk join a chain
set gate_level_nets [dict create]
proc gate_level_of {register} {
    set net [[$register findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return ""
    }
    set name [$net getName]
    if {![dict exists $::gate_level_nets $name]} {
        set cell [[$net getFirstOutput] getInst]
        set found ""
        if {[string match ICG* [[$cell getMaster] getName]] && [spare_group $cell] eq ""
            && [clock_port [$cell findITerm CLK]] eq "clk"} {
            set found [list $net $cell]
        }
        dict set ::gate_level_nets $name $found
    }
    dict get $::gate_level_nets $name
}

# the copies of one clock gate form a family, and so do the clock_free cells of the ungated registers
proc family {gate} {
    set name [$gate getName]
    if {[string match clock_free_* $name]} {
        return clock_free
    }
    regsub {_tap\d+_\d+_\d+$} $name {} name
    return $name
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]] && ![$master isBlock]
        && [spare_group $inst] eq ""}
}

proc rank_registers {served} {
    set patterns {}
    if {[regexp {^(.+\.s\d+)_} $served -> rank]} {
        lappend patterns ${rank}_*
    }
    lappend patterns "[lindex [split $served .] 0].*"
    foreach pattern $patterns {
        set found {}
        foreach inst [$::block getInsts] {
            if {[string match $pattern [$inst getName]] && [is_register $inst]} {
                lappend found $inst
            }
        }
        if {[llength $found]} {
            return [list $pattern $found]
        }
    }
    error "no register of the base matches $served"
}

# a flop at the end of the change's longest path may take the latest gate-level net of its family
# within reach, since the 5% derates leave the launch ranks' clocks later than the nearest one
proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
            return [clock_arrival [[$iterm getInst] getName]/CLK ss]
        }
    }
    return ""
}

proc clock_arrival {pin scene} {
    sta::with_output_to_variable text {
        report_arrival -scene $scene -digits 3 [get_pins $pin]
    }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at $pin"
    }
    return $late
}

# the base's registers only, since a used spare flop has no clock yet
proc launch_registers {macro} {
    set registers {}
    set inputs [get_pins "$macro/we_in $macro/ce_in $macro/addr_in* $macro/wd_in*"]
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        set inst [$::block findInst [get_full_name [get_cells -of_objects $start]]]
        if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && [spare_group $inst] eq ""} {
            lappend registers $inst
        }
    }
    lsort -unique $registers
}

proc macro_loads {inst} {
    set macros {}
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
            continue
        }
        foreach end [get_fanout -from [get_pins [pin_name $pin]] -endpoints_only -flat] {
            set cell [get_cells -of_objects $end]
            if {[get_property $cell ref_name] eq $::env(FP_MACRO_MASTER)} {
                lappend macros [get_full_name $cell]
            }
        }
    }
    lsort -unique $macros
}

proc free_spare {group base} {
    foreach inst [$::block getInsts] {
        if {[regexp $::spare_pattern [$inst getName] -> found master] && $found eq $group && $master eq $base
            && ![dict exists $::used [$inst getName]] && [is_free $inst]} {
            return $inst
        }
    }
    return ""
}

proc use_spare {inst served} {
    $inst setDoNotTouch 0
    dict set ::used [$inst getName] $inst
    dict set ::names [$inst getName] $served
    note "[$inst getName] taken for $served"
}

set gate_nets {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} {
        set found [gate_level_of $inst]
        if {$found ne ""} {
            dict set gate_nets [[lindex $found 0] getName] [list {*}$found [family [lindex $found 1]]]
        }
    }
}
note "[dict size $gate_nets] gate-level nets of clk drive registers"

set clocked [dict create]
set spare_gates [dict create]
set spare_models [dict create]
foreach row $rows {
    lassign $row number action target
    if {$action ne "clock"} {
        continue
    }
    set flop [dict get $used $target]
    set served [dict get $names $target]
    lassign [rank_registers $served] pattern registers

    # the gate is that of the register named on the line, else of the register that the flop
    # copies, else the one that most of its rank hangs on; a copy on another gate of its rank would
    # load while its original holds
    set model [expr {[llength $row] > 3 ? [lindex $row 3] : $served}]
    set own [$block findInst $model]
    if {[llength $row] > 3 && $own eq "NULL"} {
        error "$::env(ECO_CHANGES):$number: no register $model to take the clock of"
    }
    set gate ""
    if {$own ne "NULL" && [gate_level_of $own] ne ""} {
        set gate [family [lindex [gate_level_of $own] 1]]
    } else {
        set counts [dict create]
        foreach register $registers {
            set found [gate_level_of $register]
            if {$found ne ""} {
                dict incr counts [family [lindex $found 1]]
            }
        }
        if {[dict size $counts] == 0} {
            error "no register of $pattern hangs on a gate-level cell of clk"
        }
        set gate [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    }

    set macros [macro_loads $flop]
    if {[llength $macros]} {
        set earliest ""
        set launch {}
        foreach macro $macros {
            foreach register [launch_registers $macro] {
                lappend launch $register
                set found [gate_level_of $register]
                if {$found eq "" || [family [lindex $found 1]] ne $gate} {
                    continue
                }
                set at [clock_arrival [$register getName]/CLK ss]
                if {$earliest eq "" || $at < [lindex $earliest 1]} {
                    set earliest [list $register $at]
                }
            }
        }
        if {$earliest eq ""} {
            error "no launch register of [join $macros {, }] on the gate family $gate to take the clock of $target from"
        }
        set net [[[lindex $earliest 0] findITerm CLK] getNet]
        rewire [$flop findITerm CLK] $net
        set how "net [$net getName] of [[lindex $earliest 0] getName], earliest launch register of [join $macros {, }] on $gate"
        dict set clocked $target [list $pattern $registers $how [list "sram launch" [lsort -unique $launch]]]
        note "$target launches into [join $macros {, }]: clocked from [$net getName]"
        continue
    }
    set best ""
    set late ""
    dict for {name entry} $gate_nets {
        lassign $entry net cell kind
        if {$kind ne $gate} {
            continue
        }
        set gap [distance $flop $cell]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $net $gap $cell]
        }
        if {[lindex $row 4] eq "latest" && $gap <= $::env(ECO_CLOCK_REACH)} {
            set at [net_arrival $net]
            if {$at ne "" && ($late eq "" || $at > [lindex $late 3])} {
                set late [list $net $gap $cell $at]
            }
        }
    }
    if {$late ne ""} {
        set best [lrange $late 0 2]
        note [format "%s takes the latest gate-level net of %s within reach, %.1f ps at SS" $target $gate [lindex $late 3]]
    }
    lassign $best net gap nearest
    if {$gap <= $::env(ECO_CLOCK_REACH)} {
        rewire [$flop findITerm CLK] $net
        set how [format "net %s of %s, %.1f um away" [$net getName] [$nearest getName] $gap]
        dict set clocked $target [list $pattern $registers $how]
        note [format "%s clocked from %s of %s, %.1f um away" $target [$net getName] [$nearest getName] $gap]
        continue
    }

    # nothing of the family within reach: the group's clock gate copies the nearest gate-level
    # cell, behind its delay cells, and drives the group's used flops directly; the clock_free
    # cells have both enables high, which the group's own tie gives
    set group [spare_group $flop]
    if {[dict exists $spare_gates "$gate $group"]} {
        set net [dict get $spare_gates "$gate $group"]
        rewire [$flop findITerm CLK] $net
        set how "spare gate net [$net getName] of group $group"
        dict set clocked $target [list $pattern $registers $how {} [dict get $spare_models "$gate $group"]]
        note "$target clocked from the spare gate net [$net getName]"
        continue
    }
    set gate_cell [free_spare $group ICGx1]
    if {$gate_cell eq ""} {
        error [format "%s: no gate-level cell of %s within %s um (nearest %.1f um) and no free clock gate in group %s" \
            $target $gate $::env(ECO_CLOCK_REACH) $gap $group]
    }
    use_spare $gate_cell "clock gate copy of $gate for $target"
    rewire [$gate_cell findITerm CLK] [[$nearest findITerm CLK] getNet]
    if {$gate eq "clock_free"} {
        rewire [$gate_cell findITerm ENA] [tie_net $group high]
        rewire [$gate_cell findITerm SE] [tie_net $group high]
    } else {
        rewire [$gate_cell findITerm ENA] [[$nearest findITerm ENA] getNet]
        rewire [$gate_cell findITerm SE] [[$nearest findITerm SE] getNet]
    }
    set net [new_net "[$gate_cell getName]_net" CLOCK]
    rewire [$gate_cell findITerm GCLK] $net
    rewire [$flop findITerm CLK] $net
    dict set spare_gates "$gate $group" $net
    dict set spare_models "$gate $group" [list $gate_cell $nearest]
    set how [format "spare gate %s as a copy of %s, %.1f um away" [$gate_cell getName] [$nearest getName] $gap]
    dict set clocked $target [list $pattern $registers $how {} [list $gate_cell $nearest]]
    note [format "%s clocked through %s, a copy of %s (%.1f um away)" $target [$gate_cell getName] [$nearest getName] $gap]
}

# scan: the used spare flops go in as one run at the link of a clk chain where they add the
# least wire; the run takes the scan input that the link's second flop had, hold cells included
set chains [dict create]
set text [open $::env(ECO_CHAINS_IN)]
set header [gets $text]
while {[gets $text line] >= 0} {
    if {$line eq ""} {
        continue
    }
    lassign [split $line \t] chain position instance clock
    dict lappend chains $chain [list $instance $clock]
}
close $text

set run {}
foreach row $rows {
    lassign $row number action target
    if {$action eq "scan"} {
        lappend run [dict get $used $target]
    }
}
set junctions {}
if {[llength $run]} {
    foreach flop $run {
        set port [clock_port [$flop findITerm CLK]]
        if {$port ne "clk"} {
            error "[$flop getName] is clocked from '$port'; only flops of clk join a chain, the ring chain takes none"
        }
    }

    # latest clock first, so that inside the run no flop launches ahead of the one it feeds
    set order [lmap entry [lsort -real -decreasing -index 1 [lmap flop $run {
        list $flop [clock_arrival [$flop getName]/CLK ss]
    }]] {lindex $entry 0}]
    set first [lindex $order 0]
    set last [lindex $order end]

    set inside 0.0
    foreach flop [lrange $order 1 end] previous [lrange $order 0 end-1] {
        set inside [expr {$inside + [distance $previous $flop]}]
    }
    set best ""
    dict for {chain members} $chains {
        if {$chain == $::env(SCAN_RING_CHAIN) || [lindex $members 0 1] ne "clk"} {
            continue
        }
        for {set index 1} {$index < [llength $members]} {incr index} {
            set before_flop [find_inst [lindex $members [expr {$index - 1}] 0]]
            set after_flop [find_inst [lindex $members $index 0]]
            set cost [expr {[distance $before_flop $first] + $inside + [distance $last $after_flop]
                - [distance $before_flop $after_flop]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $chain $index $after_flop]
            }
        }
    }
    if {$best eq ""} {
        error "no clk chain in $::env(ECO_CHAINS_IN)"
    }
    lassign $best cost chain index after_flop

    set previous [[$after_flop findITerm SI] getNet]
    set enable [[$after_flop findITerm SE] getNet]
    foreach flop $order {
        rewire [$flop findITerm SI] $previous
        rewire [$flop findITerm SE] $enable
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [new_net "[$flop getName]_qn"]
            rewire $output $previous
        }
    }
    rewire [$after_flop findITerm SI] $previous
    set junctions [lmap flop $order {list [$flop findITerm SI] $flop}]
    lappend junctions [list [$after_flop findITerm SI] $last]

    set members [dict get $chains $chain]
    dict set chains $chain [concat [lrange $members 0 [expr {$index - 1}]] \
        [lmap flop $order {list [$flop getName] clk}] [lrange $members $index end]]
    note [format "%d spare flops join chain %s ahead of position %d (%s), %.1f um of added wire" \
        [llength $order] $chain $index [$after_flop getName] $cost]
}

set out [open $::env(ECO_CHAINS_OUT) w]
puts $out $header
dict for {chain members} $chains {
    set position 0
    foreach member $members {
        puts $out [join [list $chain $position {*}$member] \t]
        incr position
    }
}
close $out

# routing of the changed nets; a marker is mended by drawing its nets again, never by moving a
# cell, in up to ECO_DRC_ROUNDS rounds
set drc_report [file join $reports eco_drc.rpt]
set markers {}

proc marked_nets {report} {
    set nets [dict create]
    foreach violation [violations $report] {
        set net [$::block findNet [lindex $violation 0]]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

proc marker_count {report} {
    set text [open $report]
    set count [regexp -all -line {^\s*bbox =} [read $text]]
    close $text
    return $count
}

proc route_changes {} {
    global_route -end_incremental
    detailed_route -output_drc $::drc_report -verbose 1
    lappend ::markers [marker_count $::drc_report]
    for {set round 1} {$round <= $::env(ECO_DRC_ROUNDS)} {incr round} {
        set nets [marked_nets $::drc_report]
        if {[marker_count $::drc_report] == 0} {
            break
        }
        if {[dict size $nets] == 0} {
            error "[marker_count $::drc_report] markers in $::drc_report name no signal net to route again"
        }
        global_route -start_incremental
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        note "drc round $round: [dict size $nets] nets drawn again ([join [lrange [dict keys $nets] 0 9] {, }])"
        detailed_route -output_drc $::drc_report -verbose 1
        lappend ::markers [marker_count $::drc_report]
    }
}

proc check_places {} {
    set now [placements]
    set changed {}
    dict for {name place} $::start_places {
        if {![dict exists $now $name]} {
            lappend changed "$name removed"
        } elseif {[dict get $now $name] ne $place} {
            lappend changed "$name was [join $place { }], is [join [dict get $now $name] { }]"
        }
    }
    dict for {name place} $now {
        if {![dict exists $::start_places $name]} {
            lappend changed "$name added"
        }
    }
    if {[llength $changed]} {
        error "cells that the ECO changed, which only the base may place ([llength $changed]): [join [lrange $changed 0 9] {; }]"
    }
}

proc save_eco {} {
    check_places
    save_stage
    write_verilog -remove_cells [list $::env(TAP_MASTER) FILLER*] $::env(FINAL_NETLIST)
    extract_stage
}

route_changes
save_eco

# hold along the scan run and at its far end; a short link takes a delay cell of the group
# beside it, and the changed nets are routed again
proc free_delay {flop} {
    set group [spare_group $flop]
    foreach base {HB4xp67 HB2xp67} {
        set found [free_spare $group $base]
        if {$found ne ""} {
            return $found
        }
    }
    set best ""
    foreach inst [$::block getInsts] {
        if {[regexp $::spare_pattern [$inst getName] -> - base] && $base in {HB4xp67 HB2xp67}
            && ![dict exists $::used [$inst getName]] && [is_free $inst]
            && ($best eq "" || [distance $flop $inst] < [distance $flop $best])} {
            set best $inst
        }
    }
    return $best
}

# in up to three rounds, since one delay cell may not cover a short link
proc short_junctions {} {
    set short {}
    foreach junction $::junctions {
        lassign $junction iterm flop
        set slack [get_property [get_pins [pin_name $iterm]] slack_min]
        note [format "scan hold at %s: %.1f ps" [pin_name $iterm] $slack]
        if {$slack < $::env(ECO_HOLD_MARGIN)} {
            lappend short $junction
        }
    }
    return $short
}

for {set round 1} {$round <= 3} {incr round} {
    set short [short_junctions]
    if {[llength $short] == 0} {
        break
    }
    global_route -start_incremental
    foreach junction $short {
        lassign $junction iterm flop
        set delay [free_delay $flop]
        if {$delay eq ""} {
            error "no free delay cell for the scan hold at [pin_name $iterm]"
        }
        use_spare $delay "scan hold of [pin_name $iterm]"
        rewire [$delay findITerm A] [$iterm getNet]
        set net [new_net "[$delay getName]_net"]
        rewire [$delay findITerm Y] $net
        rewire $iterm $net
    }
    route_changes
    save_eco
}
if {[llength $short] && [llength [short_junctions]]} {
    error "scan hold in the run stays under $::env(ECO_HOLD_MARGIN) ps after three rounds of delay cells"
}

# reports
check_launch_registers
set after [slacks]
set after_macro_hold [macro_hold_text]
puts $after_macro_hold
report_stage eco

set out [open $::env(ECO_NAMES_OUT) w]
puts $out "# spare\tserves"
dict for {name served} $names {
    puts $out "$name\t$served"
}
close $out

set out [open [file join $reports eco.rpt] w]
puts $out "metal-only ECO of $::env(STAGE_IN) by $::env(ECO_CHANGES)\n"
puts $out [join $summary \n]
puts $out "\nrouter markers after each route: [join $markers {, }]\n"
puts $out [format "%-22s %10s %10s" "routed timing, ps" before after]
foreach label {"setup WNS at SS" "setup TNS at SS" "hold WNS at FF"} old $before new $after {
    puts $out [format "%-22s %10.1f %10.1f" $label $old $new]
}
puts $out "\nhold into the SRAMs at FF, before\n$before_macro_hold"
puts $out "hold into the SRAMs at FF, after\n$after_macro_hold"

if {[dict size $loads]} {
    puts $out [format "%-50s %17s %17s" "moved loads, worst of SS and FF, ps" "setup" "hold"]
    puts $out [format "%-50s %8s %8s %8s %8s" "" before after before after]
    dict for {pin old} $loads {
        lassign $old old_setup old_hold
        lassign [pin_slacks $pin] new_setup new_hold
        puts $out [format "%-50s %8s %8s %8s %8s" $pin {*}[lmap value [list $old_setup $new_setup $old_hold $new_hold] {
            expr {$value eq "-" ? $value : [format %.1f $value]}
        }]]
    }
    puts $out ""
}

if {[dict size $clocked]} {
    puts $out "clock arrival of the used spare flops against their rank's registers, ps"
    puts $out [format "%-22s %-20s %6s %8s %8s %8s %8s" flop rank corner flop "rank min" "rank mean" "rank max"]
    dict for {name entry} $clocked {
        lassign $entry pattern registers how groups model
        foreach {label members} [list $pattern $registers {*}$groups] {
            foreach scene {ss ff} {
                set arrivals [lmap register $members {clock_arrival [$register getName]/CLK $scene}]
                puts $out [format "%-22s %-20s %6s %8.1f %8.1f %8.1f %8.1f" $name $label $scene \
                    [clock_arrival $name/CLK $scene] [tcl::mathfunc::min {*}$arrivals] \
                    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
            }
        }
        puts $out "  $how"
        if {$model ne ""} {
            lassign $model gate_cell copied
            set runs [lmap iterm [[[$copied findITerm GCLK] getNet] getITerms] {
                expr {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]] ? [$iterm getInst] : [continue]}
            }]
            set arrivals [lmap register $runs {clock_arrival [$register getName]/CLK ss}]
            puts $out [format "  CLK to CLK at SS: %.1f ps through %s, %.1f ps mean through %s to its %d registers" \
                [expr {[clock_arrival $name/CLK ss] - [clock_arrival [$gate_cell getName]/CLK ss]}] [$gate_cell getName] \
                [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [clock_arrival [$copied getName]/CLK ss]}] \
                [$copied getName] [llength $runs]]
        }
    }
}
close $out
puts "eco: [lindex $markers end] router markers left"
if {[lindex $markers end] > 0} {
    error "[lindex $markers end] router markers left after $::env(ECO_DRC_ROUNDS) rounds; see $drc_report"
}
