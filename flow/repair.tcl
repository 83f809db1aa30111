source [file join [file dirname [info script]] common.tcl]
load_stage
read_timing
bar_cells

estimate_parasitics -placement
repair_design

save_stage
