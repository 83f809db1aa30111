source [file join [file dirname [info script]] tree_common.tcl]
load_corners_stage
read_tree_timing placement
bar_cells

delay_reset_synchronizers $::env(RESET_DELAY_CELLS)
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
check_launch_registers
report_macro_hold
report_stage timing
save_stage
