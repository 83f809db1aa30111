source [file join [file dirname [info script]] tree_common.tcl]
load_corners_stage
wire_values
bar_cells

foreach adjustment $::env(ROUTE_ADJUSTMENTS) {
    lassign [split $adjustment :] layer value
    set_global_routing_layer_adjustment $layer $value
}
set congestion $::env(REPORT_DIR)/congestion.rpt
global_route -congestion_report_file $congestion -allow_congestion -verbose

# matched delay of the spine buffers on the routes' parasitics, each round routed again
read_tree_timing global_routing
set spine_level {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_spine_* [$inst getName]]} {
        lappend spine_level [[$inst findITerm Y] getNet]
    }
}
balance spine $spine_level $::env(CTS_SPINE_PERCENTILE) 1 $::env(CTS_SPINE_DELAY_CELLS) \
    {global_route -start_incremental} \
    {detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing} 0

# the SRAM clocks are judged once the spine match has set the registers' arrivals
set roots {}
foreach name {clock_root clock_root_middle} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
        lappend roots [[$inst findITerm Y] getNet]
    }
}
macro_clock_sources $roots $::env(MACRO_HOLD_MARGIN) {global_route -start_incremental} \
    {detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing}

# repair on the routes' parasitics, the routes following each change
report_stage global_route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# the margin was spent after the tree; here only misses are padded, since the repair pads ends
# that meet narrowly too, and a few ps of estimate would pad thousands of scan paths again
if {[sta::worst_slack -min] < 0} {
    repair_hold 0
}
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
check_launch_registers
report_macro_hold
report_stage groute
save_stage
