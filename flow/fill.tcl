source [file join [file dirname [info script]] common.tcl]
load_stage

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage
