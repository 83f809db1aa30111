source [file join [file dirname [info script]] common.tcl]
load_stage
read_timing
bar_cells

# every port that switches meets a buffer first; scan_out has its own from the stitching
buffer_ports -inputs

# case analysis holds scan_en at 0 and hides its load from repair, so its tree is built with
# the net timed as plain data; the next stage reads the SDC again
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design

report_stage repair
save_stage
