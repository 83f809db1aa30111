source [file join [file dirname [info script]] report_common.tcl]

# the assertion's route through a synchronizer's clear pin is timed only with these arcs on
set sta_preset_clear_arcs_enabled 1
load_report_stage ss
set edge [expr {[info exists ::env(RESET_EDGE)] ? $::env(RESET_EDGE) : 2}]

proc output_registers {ports} {
    set registers {}
    foreach pin [get_fanin -to [get_ports $ports] -startpoints_only -flat] {
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {[lsearch -exact $registers $inst] < 0} {
            lappend registers $inst
        }
    }
    return $registers
}

# data pins of the registers, and enable pins of the clock gates that drive their clock pins
# directly or through buffers
proc clock_gate_of {pin} {
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return [get_full_name $cell]
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return ""
        }
        set pin [get_pins [get_full_name $cell]/A]
    }
}

proc reset_endpoints {registers} {
    set endpoints {}
    set gates {}
    foreach register $registers {
        lappend endpoints {*}[get_pins $register/D]
        set gate [clock_gate_of [get_pins $register/CLK]]
        if {$gate ne "" && [lsearch -exact $gates $gate] < 0} {
            lappend gates $gate
            lappend endpoints {*}[get_pins $gate/ENA]
        }
    }
    return [list $endpoints [llength $gates]]
}

proc point_arrival {path pin} {
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $pin} {
            return [get_property $point arrival]
        }
    }
    error "the path from [get_full_name [get_property $path startpoint]] misses $pin"
}

set out [open $::env(RESET_TABLE) w]
puts $out "# stage $::env(STAGE_IN)"
puts $out "# parasitics $::parasitics"
puts $out "# edge $edge"
puts $out "reset\tclock\tperiod\tregisters\tgates\tassertion\tsynchronized_slack\tfall_slack\tendpoint"
set missed {}

foreach {reset sync clock ports} {
    rst_n u_core_reset_sync clk {out_valid out_sof out_eol out_r* out_g* out_b*}
    ring_rst_n u_ring_reset_sync ring_clk ring_sdo
} {
    set registers [output_registers $ports]
    if {[llength $registers] == 0} {
        error "no register drives $ports"
    }
    lassign [reset_endpoints $registers] endpoints gates
    set sync_out $sync.u_reset_gate/Y

    # port to the synchronizer's output through the clear pins
    set assertion [find_timing_paths -from [get_ports $reset] -through [get_pins $sync_out] -to $endpoints \
        -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $assertion] == 0} {
        error "no path from $reset through $sync_out to the output registers"
    }
    set assertion_delay [point_arrival [lindex $assertion 0] $sync_out]

    # synchronized reset into the output registers, launched by the clock
    set launched [find_timing_paths -from [get_pins $sync.second_stage*/CLK] -to $endpoints \
        -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $launched] == 0} {
        error "no path from $sync.second_stage to the output registers"
    }
    set path [lindex $launched 0]
    set slack [get_property $path slack]

    # the assertion itself, with the fall at the port taken at a clock edge and captured at the
    # edge that the interface names, the second after the fall; a miss leaves only the third, which
    # the half-period bound on the clear pins gives
    unset_path_exceptions -from [get_ports $reset]
    set period [get_property [get_clocks $clock] period]
    set_input_delay [expr {(2 - $edge) * $period}] -clock [get_clocks $clock] [get_ports $reset]
    set fall [find_timing_paths -from [get_ports $reset] -through [get_pins $sync_out] -to $endpoints \
        -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $fall] == 0} {
        error "no path from $reset to the output registers with the port on $clock"
    }
    set fall_slack [get_property [lindex $fall 0] slack]
    puts $out [format "%s\t%s\t%.1f\t%d\t%d\t%.1f\t%.1f\t%.1f\t%s" $reset $clock $period \
        [llength $registers] $gates $assertion_delay $slack $fall_slack \
        [get_full_name [get_property [lindex $fall 0] endpoint]]]
    if {$fall_slack < 0} {
        lappend missed "$reset [format %.1f $fall_slack] ps"
    }
}
close $out

if {[llength $missed] > 0} {
    error "FAIL reset edges: outputs not low at edge $edge after the fall: [join $missed {, }]"
}
puts "PASS reset edges: every output register low at edge $edge after its reset falls"
