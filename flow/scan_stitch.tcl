source [file join [file dirname [info script]] common.tcl]
load_stage

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set ring_chain $::env(SCAN_RING_CHAIN)

# the port that clocks a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# scan flops by clock; a synchronizer's second stage rides behind its first, so that no chain
# ends on a first stage, whose output may then only feed the second
set domains [dict create clk {} ring_clk {}]
set followers [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match $::env(SPARE_PREFIX)* [$inst getName]]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^(.*_sync)\.second_stage} $name -> sync]} {
        dict set followers $sync $inst
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
        error "scan flop $name is clocked from '$clock'"
    }
    dict lappend domains $clock $inst
}

proc with_follower {inst} {
    if {[regexp {^(.*_sync)\.first_stage} [$inst getName] -> sync]} {
        if {![dict exists $::followers $sync]} {
            error "no second stage for $sync"
        }
        return [list $inst [dict get $::followers $sync]]
    }
    return [list $inst]
}

# one slice snakes south along its west half and back north along its east half, so that
# both ends of the chain lie near the scan ports on the north edge
proc snake {insts} {
    set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[location $inst]}]]
    set half [expr {([llength $by_x] + 1) / 2}]
    set south [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set north [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
    set order {}
    foreach entry [concat $south $north] {
        lappend order {*}[with_follower [lindex $entry 0]]
    }
    return $order
}

# core flops by x in slices of equal count, chain 0 the westmost
set core [lsort -integer -index 1 [lmap inst [dict get $domains clk] {list $inst {*}[location $inst]}]]
set core_count 0
foreach entry $core {
    incr core_count [llength [with_follower [lindex $entry 0]]]
}
set core_chains [expr {$chain_count - 1}]
set chains [dict create]
set start 0
set taken 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set goal [expr {round(double($core_count) * ($chain + 1) / $core_chains)}]
    set slice {}
    while {$start < [llength $core] && ($taken < $goal || $chain == $core_chains - 1)} {
        set inst [lindex $core $start 0]
        lappend slice $inst
        incr taken [llength [with_follower $inst]]
        incr start
    }
    dict set chains $chain [snake $slice]
}
dict set chains $ring_chain [snake [dict get $domains ring_clk]]

# a chain's first flop takes scan_in, each next one the QN of the one before
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_qn]
        $iterm connect $net
    }
    return $net
}

set list_file [open $::env(SCAN_CHAIN_LIST) w]
puts $list_file "chain\tposition\tinstance\tclock"
dict for {chain flops} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst]
        set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
        puts $list_file "$chain\t$position\t[$inst getName]\t$clock"
        incr position
    }
    set last [lindex $flops end]
    if {[regexp {_sync\.first_stage} [$last getName]]} {
        error "chain $chain ends on the first stage [$last getName]"
    }

    # scan_out keeps the output buffer of synthesis, whose tie cell goes
    set out_net [port_net "scan_out\[$chain\]"]
    set buffer ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} {
        error "scan_out\[$chain\] has no output buffer"
    }
    set tie_net [[$buffer findITerm A] getNet]
    foreach iterm [$tie_net getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
    }
    [$buffer findITerm A] disconnect
    if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
    [$buffer findITerm A] connect $previous
    puts "chain $chain: $position flops, ends on [$last getName]"
}
close $list_file
global_connect

save_stage
