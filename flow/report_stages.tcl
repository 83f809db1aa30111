source [file join [file dirname [info script]] report_common.tcl]
load_report_stage ss

set period [get_property [get_clocks clk] period]
set out [open $::env(STAGE_TABLE) w]
puts $out "# stage $::env(STAGE_IN)"
puts $out "# parasitics $::parasitics"
puts $out "# clocks [expr {$::tree_built ? {propagated} : {ideal}}]"
puts $out "# period $period"
puts $out "unit\trank\tendpoints\tdelay\tslack\tstartpoint\tendpoint"

# a spare flop that a metal-only change has put to use counts in the rank of the register that
# the change's name map gives it
set served [dict create]
if {[info exists ::env(STAGE_NAMES)] && $::env(STAGE_NAMES) ne ""} {
    set text [open $::env(STAGE_NAMES)]
    foreach line [split [read $text] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 2} {
            error "$::env(STAGE_NAMES): cannot read '$line'"
        }
        dict set served {*}$fields
    }
    close $text
}

# path delay is the data arrival less the clock arrival at the launch register; an ideal clock
# arrives at 0, and the pin's arrival property would give the unbuffered net's delay instead
foreach stage $::env(STAGE_RANKS) {
    lassign [split $stage :] unit rank
    set endpoints [get_pins -quiet u_${unit}.${rank}_*/D]
    dict for {spare name} $served {
        if {[string match u_${unit}.${rank}_* $name]} {
            lappend endpoints {*}[get_pins -quiet $spare/D]
        }
    }
    if {[llength $endpoints] == 0} {
        error "no registers match u_${unit}.${rank}_*"
    }
    set paths [find_timing_paths -from [all_registers] -to $endpoints -path_delay max \
        -group_path_count [llength $endpoints] -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
        error "no register path ends at u_${unit}.${rank}_*"
    }
    set worst_delay -1
    set worst_slack 1e30
    foreach path $paths {
        set start [[$path startpoint] instance]
        set launch 0.0
        if {$::tree_built} {
            set launch [get_property [get_pins [get_full_name $start]/CLK] arrival_max_rise]
        }
        set delay [expr {[$path data_arrival_time] * 1e12 - $launch}]
        if {$delay > $worst_delay} {
            set worst_delay $delay
            set worst_start [get_full_name [$path startpoint]]
            set worst_end [get_full_name [$path pin]]
        }
        set worst_slack [expr {min($worst_slack, [$path slack] * 1e12)}]
    }
    puts $out [format "%s\t%s\t%d\t%.1f\t%.1f\t%s\t%s" $unit $rank [llength $endpoints] $worst_delay \
        $worst_slack $worst_start $worst_end]
}
close $out
