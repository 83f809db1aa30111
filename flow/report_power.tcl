set corner $::env(POWER_CORNER)
set nldm [file join $::env(PLATFORM_DIR) lib NLDM]
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain [file join $nldm asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {[llength $found] != 1} {
            puts "FAIL power: [llength $found] Liberty files of $group $vt at $corner in $nldm"
            exit 1
        }
        read_liberty [lindex $found 0]
    }
}

# the SRAM has a typical view alone, which the slow corner's run also reads to link the macros
read_liberty [file join $nldm $::env(FP_MACRO_MASTER).lib]
read_db $::env(POWER_ODB)
if {[info exists ::env(POWER_SWAP)] && $::env(POWER_SWAP) ne ""} {
    source [file join [file dirname [info script]] gate_swap.tcl]
    swap_gates $::env(POWER_SWAP)
}
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

# drive and load of the ports as in the functional constraints
set_cmd_units -time ns -capacitance fF
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# activity of every connected pin and input port, in toggles per second and duty; a pin takes its
# own entry where the table has one, else that of its net
if {$::env(POWER_ACTIVITY) ne ""} {
    set activity [dict create]
    set file [open $::env(POWER_ACTIVITY)]
    while {[gets $file line] >= 0} {
        if {[llength [set fields [split $line \t]]] != 3} {
            puts "FAIL power: cannot read '$line' in $::env(POWER_ACTIVITY)"
            exit 1
        }
        lassign $fields name density duty
        dict set activity $name [list [expr {$density * 1e-9}] $duty]
    }
    close $file

    set missing {}
    foreach port [get_ports *] {
        if {[get_property $port direction] ne "input"} {
            continue
        }
        set name [string map {\\ {}} [get_full_name $port]]
        if {![dict exists $activity $name]} {
            lappend missing $name
            continue
        }
        lassign [dict get $activity $name] density duty
        set_power_activity -input_ports $port -density $density -duty $duty
    }
    set pins 0
    set open 0
    foreach pin [get_pins -hierarchical *] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            incr open
            continue
        }
        set name [string map {\\ {}} [get_full_name $pin]]
        if {![dict exists $activity $name]} {
            set name [string map {\\ {}} [get_full_name $net]]
        }
        if {![dict exists $activity $name]} {
            lappend missing [string map {\\ {}} [get_full_name $pin]]
            continue
        }
        lassign [dict get $activity $name] density duty
        set_power_activity -pins $pin -density $density -duty $duty
        incr pins
    }
    puts "activity set on $pins pins, $open pins unconnected"
    if {[llength $missing] > 0} {
        puts "FAIL power: [llength $missing] pins and ports have no activity, such as [lindex $missing 0]"
        exit 1
    }
}

report_power -digits 6

# per instance, in watts
set cells [get_cells *]
set text $::env(POWER_TABLE).txt
report_power -instances $cells -digits 10 > $text
set file [open $text]
set lines [lrange [split [string trim [read $file]] \n] 3 end]
close $file
set rows [dict create]
foreach line $lines {
    if {[scan $line "%g %g %g %g %s" internal switching leakage total name] != 5} {
        puts "FAIL power: cannot read the row '$line' of the instance report"
        exit 1
    }
    dict set rows [string map {\\ {}} $name] [list $internal $switching $leakage $total]
}
if {[dict size $rows] != [llength $cells]} {
    puts "FAIL power: [dict size $rows] rows for [llength $cells] instances"
    exit 1
}
set table [open $::env(POWER_TABLE) w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach cell $cells {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {![dict exists $rows $name]} {
        puts "FAIL power: the instance report has no row for $name"
        exit 1
    }
    puts $table [join [list $name [get_property $cell ref_name] {*}[dict get $rows $name]] \t]
}
close $table
file delete $text
puts "power table of [llength $cells] instances in $::env(POWER_TABLE)"
