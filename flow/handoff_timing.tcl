source [file join [file dirname [info script]] common.tcl]

# libraries of this corner alone
# with a second corner loaded, the fast model takes the slow clock-to-output and hides hold
# misses at the top
set corner $::env(HANDOFF_CORNER)
set libs [file join $platform lib NLDM]
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob [file join $libs asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]]
    }
    read_liberty [file join $libs asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
read_liberty [file join $libs $::env(FP_MACRO_MASTER).lib]

read_db $::env(STAGE_IN).odb

# parasitics and constraints
# the SDC has no set_driving_cell, because the model would count the driver into every arc. The
# SPEF is read again behind the SDC, since set_load changes the loads that it annotated.
read_spef $::env(HANDOFF_SPEF)
if {$::env(HANDOFF_WIRES) eq "routed"} {
    set ::clock_tree_built 1
}
read_sdc $::env(HANDOFF_SDC)
if {$::env(HANDOFF_WIRES) eq "routed"} {
    set_propagated_clock [all_clocks]
}
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
    [file join $::env(HANDOFF_DIR) ${design_top}_$corner.lib]
