source [file join [file dirname [info script]] common.tcl]
load_stage
read_timing
bar_cells

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_stage place

save_stage
