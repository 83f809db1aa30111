source [file join [file dirname [info script]] common.tcl]
load_stage

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net scan_en"
}

set twins [dict create]
foreach pair $::env(SCAN_MAP) {
    lassign [split $pair :] plain scan
    dict set twins $plain $scan
}

# flops with an asynchronous reset have no scan twin and stay as they are
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^([^_]+)(_.*)$} [$master getName] -> base suffix] || ![dict exists $twins $base]} {
        continue
    }
    set twin [$db findMaster [dict get $twins $base]$suffix]
    if {$twin eq "NULL"} {
        error "no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable

    # until the chains are stitched, each flop shifts its own output, which keeps SI driven
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_qn]
        [$scan_flop findITerm QN] connect $output
    }
    [$scan_flop findITerm SI] connect $output
    incr swapped
}
puts "scan swap: $swapped flops"
global_connect

save_stage
