source [file join [file dirname [info script]] common.tcl]

# behind the tree, setup is repaired at SS and hold at FF; the SRAM has one view, read for both
proc read_corners {} {
    define_corners ss ff
    set libs [file join $::platform lib NLDM]
    foreach {corner tag} {ss SS ff FF} {
        foreach vt {LVT SLVT} {
            foreach group {AO INVBUF OA SIMPLE} {
                read_liberty -corner $corner [glob [file join $libs asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]]
            }
            read_liberty -corner $corner [file join $libs asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
        }
        read_liberty -corner $corner [file join $libs $::env(FP_MACRO_MASTER).lib]
    }
}

proc load_corners_stage {} {
    read_corners
    read_db $::env(STAGE_IN).odb
}

# behind the tree the port budgets count from the mean clock arrival, so the SDC is read
# again once the parasitics are there
proc read_tree_timing {parasitics} {
    wire_values
    if {[file exists $parasitics]} {
        foreach scene [sta::scenes] {
            read_spef -corner [$scene name] $parasitics
        }
    } else {
        estimate_parasitics -$parasitics
    }
    set ::clock_tree_built 1
    read_sdc $::env(SYNTH_SDC)
    set_propagated_clock [all_clocks]
}

# extraction drops the router's patches, so it runs once the stage is saved
proc extract_stage {} {
    set spef $::env(STAGE_OUT).spef
    extract_parasitics -ext_model_file [file join $::platform rcx_patterns.rules]
    write_spef $spef
    read_tree_timing $spef
}

# the registers that launch into the SRAMs stay LVT, since the SRAM clock leads theirs and an
# SLVT clock-to-output leaves no hold at FF
proc check_launch_registers {} {
    set block [ord::get_db_block]
    set count 0
    set fast {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(FP_MACRO_MASTER)} {
            continue
        }
        set name [$inst getName]
        foreach start [get_fanin -to [get_pins "$name/we_in $name/ce_in $name/addr_in* $name/wd_in*"] -startpoints_only] {
            set register [$block findInst [get_full_name [get_cells -of_objects $start]]]
            if {$register eq "NULL" || [$register findITerm CLK] eq "NULL"} {
                continue
            }
            incr count
            if {[string match *_SL [[$register getMaster] getName]]} {
                lappend fast [$register getName]
            }
        }
    }
    puts "launch registers of the SRAMs: $count, SLVT [llength $fast]"
    if {[llength $fast]} {
        error "SLVT registers launch into the SRAMs: [lrange $fast 0 9]"
    }
}

# hold into the SRAM inputs at FF
proc report_macro_hold {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::env(FP_MACRO_MASTER)} {
            set name [$inst getName]
            lappend pins {*}[get_pins "$name/we_in $name/ce_in $name/addr_in* $name/wd_in*"]
        }
    }
    report_checks -path_delay min -to $pins -scenes [lindex [sta::scenes] end] -digits 1 -format end \
        -group_path_count 5
}

# hold repair may use the delay cells, which the bar on *xp* cells otherwise keeps out; with
# buffers alone the scan paths take several cells each
proc repair_hold {margin {setup_margin 0}} {
    unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
    bar_cells
}

# in shift mode the reset ports are plain data, and their removal check at the synchronizers
# misses by up to 70 ps at SS, since those flops are clocked late; delay cells in front of the
# clear pins mend it, and func bounds the same path by a max delay with 400 ps to spare
proc delay_reset_synchronizers {cells} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match DFFASRHQN* [[$inst getMaster] getName]] || ![string match *first_stage* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm RESETN] getNet]
        set pins {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "RESETN"} {
                lappend pins [get_pins [[$iterm getInst] getName]/RESETN]
            }
        }
        for {set index 0} {$index < $cells} {incr index} {
            set delay [insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pins -load_pins_on_diff_nets \
                -buffer_name reset_delay -net_name reset_delay]
            set_dont_touch $delay
            incr count
        }
    }
    puts "reset synchronizers: $count delay cells"
}

# the places of every instance, so that the nets of cells that a later step moves can be found
proc instance_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    return $places
}

# the incremental route leaves the old wires of nets whose cells moved, which then end short of
# the pins; those wires go, so that the router draws the nets again
proc clear_moved_wires {places} {
    set redrawn {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set redrawn [$net getName] $net
            }
        }
    }
    dict for {name net} $redrawn {
        odb::dbWire_destroy [$net getWire]
    }
    return [dict size $redrawn]
}

# the router can leave a few cuts against the grid's via rows at a cell's pin, where drawing the
# net again meets the same obstruction; the cell at each such point moves ROUTE_NUDGE_SITES sites
# times the round, east in odd rounds and west in even ones, legalization settles it, and the nets
# of every cell that moved are drawn again, in up to ROUTE_DRC_ROUNDS rounds
proc violations {report} {
    set found {}
    set text [open $report]
    set nets {}
    foreach line [split [read $text] \n] {
        if {[regexp {srcs:} $line]} {
            set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $line] {set name}]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            foreach name $nets {
                lappend found [list $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
            }
        }
    }
    close $text
    return $found
}

# whether a cell fits at another x in its own row, clear of the row's ends and of fixed cells
# (taps and end caps), which legalization does not move
proc free_span {inst x} {
    set block [ord::get_db_block]
    lassign [$inst getLocation] ix y
    set width [[$inst getMaster] getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $y || $x < [$box xMin] || $x + $width > [$box xMax]} {
            continue
        }
        foreach other [$block getInsts] {
            if {![$other isFixed] || [[$other getBBox] yMin] != $y} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box xMin] < $x + $width && [$other_box xMax] > $x} {
                return 0
            }
        }
        return 1
    }
    return 0
}

proc mend_route_violations {report} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set site [[lindex [$block getRows] 0] getSite]
    for {set round 1} {$round <= $::env(ROUTE_DRC_ROUNDS)} {incr round} {
        set found [violations $report]
        if {[llength $found] == 0} {
            break
        }
        set places [instance_places]
        set held {}
        global_route -start_incremental
        foreach violation $found {
            lassign $violation name x y
            set px [expr {round($x * $dbu)}]
            set py [expr {round($y * $dbu)}]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set box [$inst getBBox]
                if {[$inst isFixed] || $px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} {
                    continue
                }
                lassign [$inst getLocation] ix iy
                set step [expr {($round % 2 ? 1 : -1) * $round * $::env(ROUTE_NUDGE_SITES) * [$site getWidth]}]
                if {![free_span $inst [expr {$ix + $step}]]} {
                    set step [expr {-$step}]
                }
                if {![free_span $inst [expr {$ix + $step}]]} {
                    puts "route round $round: [$inst getName] has no free place beside it"
                    break
                }
                $inst setLocation [expr {$ix + $step}] $iy
                $inst setPlacementStatus FIRM
                lappend held $inst
                puts [format "route round %d: %s moves %.3f um, at %s (%.3f, %.3f)" $round [$inst getName] \
                    [expr {$step / double($dbu)}] $name $x $y]
                break
            }
        }
        # legalization moves the neighbours, since the moved cells would otherwise go back
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        puts "route round $round: [clear_moved_wires $places] nets drawn again"
        global_route -end_incremental
        detailed_route -output_drc $report -verbose 1
    }
}

# matched delay: the registers below each clock cell are timed at SS, and every cell whose mean
# arrival lies more than CTS_BALANCE_TOLERANCE ps ahead of the target gets delay cells in front,
# over a few rounds; the target is a percentile of the cells' means, or of the means of the cells
# on the same driver, taken again each round, since a delay cell in front of a loaded input also
# speeds up its neighbours
proc register_pins {net {descend 0}} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        set gated [$inst findITerm GCLK]
        if {$output ne "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend pins {*}[register_pins [$output getNet]]
        } elseif {$gated ne "NULL" && $descend} {
            lappend pins {*}[register_pins [$gated getNet] 1]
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

# delay cells, longest first, each with its delay at SS in ps: a gap takes the longest cells that
# fit it and then the one that comes closest
proc delay_chain {cells pin gap x y name} {
    set dbu [[ord::get_db_block] getDefUnits]
    set cells [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap entry $cells {split $entry :}]]]
    set count 0
    foreach {master delay} $cells {
        while {$gap >= $delay - $::env(CTS_BALANCE_TOLERANCE) / 2.0} {
            insert_buffer -buffer_cell $master -load_pins $pin \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name $name -net_name ${name}_net
            set gap [expr {$gap - $delay}]
            incr count
        }
    }
    return $count
}

proc percentile {values share} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {min([llength $sorted] - 1, int(floor($share / 100.0 * [llength $sorted])))}]
}

# gate-level means by the tree cell that drives each gate-level cell's clock input
proc branch_of {name} {
    set cell [[[[ord::get_db_block] findNet $name] getFirstOutput] getInst]
    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    set driver [[$input getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match clock_delay* [[$driver getInst] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}
}

proc report_branches {means} {
    set branches {}
    dict for {name mean} $means {
        dict lappend branches [branch_of $name] $mean
    }
    foreach branch [lsort [dict keys $branches]] {
        set values [dict get $branches $branch]
        puts [format "branch %-24s %3d cells, means %.1f to %.1f ps" $branch [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}

proc balance {label nets share descend cells before after grouped} {
    set registers {}
    foreach net $nets {
        dict set registers [$net getName] [register_pins $net $descend]
    }
    set delays 0
    for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
        set means [dict map {name pins} $registers {mean_arrival $pins}]
        set latest [lindex [lsort -real -stride 2 -index 1 $means] end-1]
        set target [percentile [dict values $means] $share]
        set targets {}
        if {$grouped} {
            set groups {}
            dict for {name mean} $means {
                dict lappend groups [branch_of $name] $mean
            }
            dict for {name mean} $means {
                dict set targets $name [percentile [dict get $groups [branch_of $name]] $share]
            }
        } else {
            dict for {name mean} $means {
                dict set targets $name $target
            }
        }
        if {$round == 1} {
            report_branches $means
        }
        set early [dict filter $means script {name mean} {expr {[dict get $targets $name] - $mean > $::env(CTS_BALANCE_TOLERANCE)}}]
        set late [dict filter $means script {name mean} {expr {$mean - [dict get $targets $name] > $::env(CTS_BALANCE_TOLERANCE)}}]
        puts [format "%s balance round %d: gate-level means %.1f to %.1f ps (latest %s), target %.1f ps, %d of %d early, %d late" \
            $label $round [tcl::mathfunc::min {*}[dict values $means]] [dict get $means $latest] $latest $target \
            [dict size $early] [dict size $means] [dict size $late]]
        if {[dict size $early] == 0} {
            break
        }
        eval $before
        dict for {name mean} $early {
            set cell [[[[ord::get_db_block] findNet $name] getFirstOutput] getInst]
            set input [get_pins "[$cell getName]/[expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]"]
            lassign [$cell getLocation] x y
            incr delays [delay_chain $cells $input [expr {[dict get $targets $name] - $mean}] $x $y clock_delay]
        }
        eval $after
    }
    set means [dict map {name pins} $registers {mean_arrival $pins}]
    puts [format "%s balance: %d delay cells, gate-level means %.1f to %.1f ps, mean of means %.1f ps" $label $delays \
        [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
        [expr {[tcl::mathop::+ {*}[dict values $means]] / [dict size $means]}]]
}

proc clock_arrival {pin corner} {
    sta::with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc distance {net inst} {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    lassign [$inst getLocation] other_x other_y
    expr {abs($x - $other_x) + abs($y - $other_y)}
}

# the SRAM clock gates: each gate's feed buffer takes its clock from the trunk net that it hangs
# on, or from the root net where hold into the macro at FF would keep less than the margin; no delay
# cell is added, since a longer lead costs only setup into the macro, which keeps over 500 ps. Of
# several root nets a feed takes the one whose buffer stands nearest it.
proc macro_clock_sources {root_nets margin before after} {
    set block [ord::get_db_block]
    set ff [lindex [sta::scenes] end]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(FP_MACRO_MASTER)} {
            lappend macros $inst
        }
    }
    set moved 0
    eval $before
    foreach pass {judge report} {
        foreach macro $macros {
            set name [$macro getName]
            set gate [[[[$macro findITerm clk] getNet] getFirstOutput] getInst]
            set feed [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
            set source [[$feed findITerm A] getNet]
            set inputs [get_pins "$name/we_in $name/ce_in $name/addr_in* $name/wd_in*"]
            set paths [find_timing_paths -to $inputs -path_delay min -scenes [$ff name] -group_path_count 1]
            if {[llength $paths] == 0} {
                error "$name: no hold path into the macro"
            }
            set hold [expr {[[lindex $paths 0] slack] * 1e12}]
            if {$pass eq "judge"} {
                set root_net [lindex $root_nets 0]
                foreach net [lrange $root_nets 1 end] {
                    if {[distance $net $feed] < [distance $root_net $feed]} {
                        set root_net $net
                    }
                }
                if {$hold < $margin && $source ne $root_net} {
                    [$feed findITerm A] disconnect
                    [$feed findITerm A] connect $root_net
                    incr moved
                }
                continue
            }
            set launch {}
            foreach start [get_fanin -to $inputs -startpoints_only -flat] {
                set register [$block findInst [get_full_name [get_cells -of_objects $start]]]
                if {$register ne "NULL" && [$register findITerm CLK] ne "NULL"} {
                    lappend launch [get_pins "[$register getName]/CLK"]
                }
            }
            set leads {}
            foreach corner {ss ff} {
                set earliest [tcl::mathfunc::min {*}[lmap pin $launch {clock_arrival $pin $corner}]]
                lappend leads [expr {$earliest - [clock_arrival [get_pins $name/clk] $corner]}]
            }
            puts [format "%s: gate %s on %s, %d launch registers, lead %.1f ps at SS and %.1f ps at FF, hold %.1f ps at FF" \
                $name [$gate getName] [$source getName] [llength $launch] {*}$leads $hold]
            if {$hold < $margin} {
                puts "warning: $name keeps [format %.1f $hold] ps of hold at FF even on the root net"
            }
        }
        if {$pass eq "judge"} {
            eval $after
        }
    }
    puts "SRAM clock gates: $moved moved to the root net"
}
