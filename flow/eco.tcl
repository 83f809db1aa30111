source [file join [file dirname [info script]] tree_common.tcl]
load_corners_stage
read_tree_timing $::env(STAGE_SPEF)
bar_cells
report_stage before_eco

# a round only where the routed timing misses or hold is within ECO_HOLD_MARGIN, which keeps the
# 10 ps for flat timing of the chip and a few ps for the wires that the round adds; repair works on
# the extracted parasitics, then the router mends the wires of the nets that changed
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set hold_margin $::env(ECO_HOLD_MARGIN)

# the hold padding keeps the recovery's guard band of setup, the budget of a later metal-only change
set guard_band [expr {$::env(RECOVER_GUARD_BAND) * [get_property [get_clocks clk] period]}]
if {$setup < 0 || $hold < $hold_margin} {
    remove_fillers
    set places [instance_places]
    global_route -start_incremental
    if {$setup < 0} {
        repair_timing -setup
    }
    if {[sta::worst_slack -min] < $hold_margin} {
        repair_hold $hold_margin $guard_band
    }
    detailed_placement

    puts "eco: [clear_moved_wires $places] nets drawn again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1
    mend_route_violations $::env(REPORT_DIR)/eco_drc.rpt
    filler_placement $::env(FILL_CELLS)
    global_connect
    save_stage
    extract_stage
    report_parasitic_annotation
} else {
    save_stage
}

check_launch_registers
report_macro_hold
report_stage eco
