# port groups of the functional mode: name, clock, direction and ports
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set port_groups [list \
    pixel_in clk input {in_valid in_sof in_eol in_px[*]} \
    pixel_out clk output {out_valid out_sof out_eol out_r[*] out_g[*] out_b[*]} \
    ring_in ring_clk input {ring_sdi ring_shift ring_update} \
    ring_out ring_clk output {ring_sdo} \
    scan_in clk input $core_scan_in \
    scan_out clk output $core_scan_out \
    ring_scan_in ring_clk input {scan_in[15]} \
    ring_scan_out ring_clk output {scan_out[15]}]

# single ports timed beside their groups
set single_ports {in_valid in_px[39] out_valid out_r[0] ring_sdi ring_sdo}

# every port is timed from the clock's edge at its own port, with nothing outside the block,
# so that the figures are those of the block alone
proc constrain_ports {} {
    foreach {group clock direction patterns} $::port_groups {
        set ports [get_ports $patterns]
        if {$direction eq "input"} {
            unset_input_delay $ports
            set_input_delay 0 -clock $clock $ports
        } else {
            unset_output_delay $ports
            set_output_delay 0 -clock $clock $ports
        }
    }
    set_clock_uncertainty 0 [all_clocks]
}

proc worst_slack {delay direction ports} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no $delay path [expr {$direction eq "input" ? "from" : "to"}] [get_full_name [lindex $ports 0]]"
    }
    return $worst
}

# setup and hold at an input, the latest and earliest clock to output at an output; the
# clocks have no uncertainty, so the period less the setup slack is the requirement itself
proc port_rows {name clock direction ports} {
    set period [get_property [get_clocks $clock] period]
    set late [worst_slack max $direction $ports]
    set early [worst_slack min $direction $ports]
    if {$direction eq "input"} {
        return [list [list setup $name $clock [expr {$period - $late}]] [list hold $name $clock [expr {-$early}]]]
    }
    return [list [list output_max $name $clock [expr {$period - $late}]] [list output_min $name $clock $early]]
}

proc group_of {port} {
    foreach {group clock direction patterns} $::port_groups {
        foreach pattern $patterns {
            if {[string match [string map {\[ \\[ \] \\]} $pattern] $port]} {
                return [list $clock $direction]
            }
        }
    }
    error "port $port is in no group"
}

proc measure_ports {} {
    set rows {}
    foreach {group clock direction patterns} $::port_groups {
        lappend rows {*}[port_rows $group $clock $direction [get_ports $patterns]]
    }
    foreach port $::single_ports {
        lassign [group_of $port] clock direction
        lappend rows {*}[port_rows $port $clock $direction [get_ports $port]]
    }
    return $rows
}

proc write_rows {path header rows} {
    set out [open $path w]
    foreach line $header {
        puts $out "# $line"
    }
    puts $out "quantity\tname\tclock\tps"
    foreach row $rows {
        lassign $row quantity name clock value
        puts $out [format "%s\t%s\t%s\t%.2f" $quantity $name $clock $value]
    }
    close $out
}
