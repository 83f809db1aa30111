source [file join [file dirname [info script]] common.tcl]

read_layouts
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top

source $::env(PLAN_TCL)
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source [file join $platform openRoad make_tracks.tcl]

save_stage
