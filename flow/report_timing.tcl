source [file join [file dirname [info script]] common.tcl]
load_stage
read_timing
estimate_parasitics -placement

set report $::env(REPORT_DIR)/timing.rpt
sta::with_output_to_variable text {
    puts "worst setup slack (ps)"
    report_worst_slack -max -digits 1
    puts "total negative setup slack (ps)"
    report_tns -max -digits 1
    puts "worst hold slack (ps)"
    report_worst_slack -min -digits 1
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
    report_design_area
}
set out [open $report w]
puts $out $text
close $out
puts "setup slack [sta::worst_slack -max] ps, hold slack [sta::worst_slack -min] ps"
