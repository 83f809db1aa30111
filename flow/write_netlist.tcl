source [file join [file dirname [info script]] common.tcl]
load_stage

# the netlist for equivalence leaves out taps and other cells without logic
write_verilog -remove_cells [list $::env(TAP_MASTER)] $::env(NETLIST_OUT)
