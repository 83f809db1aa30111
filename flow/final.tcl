source [file join [file dirname [info script]] common.tcl]
load_stage

save_stage
write_verilog -remove_cells [list $::env(TAP_MASTER) FILLER*] $::env(FINAL_NETLIST)
