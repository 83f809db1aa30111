source [file join [file dirname [info script]] common.tcl]
load_stage
read_timing

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage detail

save_stage
