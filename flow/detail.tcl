source [file join [file dirname [info script]] common.tcl]
load_stage
read_timing

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage
