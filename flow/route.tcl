source [file join [file dirname [info script]] tree_common.tcl]
load_corners_stage
read_tree_timing global_routing

# a route that starts far from timing closure is not worth its run time
set period [get_property [get_clocks clk] period]
set setup [sta::worst_slack -max]
if {$setup < -0.05 * $period} {
    error "setup slack at global route is [format %.1f $setup] ps; repair before detailed routing"
}

detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $::env(REPORT_DIR)/antennas.rpt]
if {$antennas > 0} {
    repair_antennas
    detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1
    check_antennas -report_file $::env(REPORT_DIR)/antennas.rpt
}

mend_route_violations $::env(REPORT_DIR)/route_drc.rpt

save_stage
extract_stage
check_launch_registers
report_macro_hold
report_stage route
