source [file join [file dirname [info script]] recover_common.tcl]
load_corners_stage
read_tree_timing $::env(STAGE_SPEF)
write_slacks $::env(RECOVER_AFTER)
puts "recover: limit violations [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout"
check_launch_registers
report_macro_hold
report_stage recover
