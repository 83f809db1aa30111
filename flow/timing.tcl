source [file join [file dirname [info script]] tree_common.tcl]
load_corners_stage
read_tree_timing placement
bar_cells

delay_reset_synchronizers $::env(RESET_DELAY_CELLS)

# the tree stage hangs the clock gates' copies on the scan enable's nets, which case analysis holds
# at 0 and hides from repair, so their slews are repaired with the case lifted (a BUFx2 with 40
# loads reached 327 ps against the 320 ps limit in shift)
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
check_launch_registers
report_macro_hold
report_stage timing
save_stage
