set platform $::env(PLATFORM_DIR)
set lefs [file join $platform lef]
read_lef [file join $lefs asap7_tech_1x_201209.lef]
read_lef [file join $lefs asap7sc7p5t_28_L_1x_220121a.lef]
read_lef [file join $lefs asap7sc7p5t_28_SL_1x_220121a.lef]
read_lef [file join $lefs $::env(FP_MACRO_MASTER).lef]
read_def $::env(EXTRACT_DEF)

# the platform's via resistances, since the technology LEF gives the cuts none; one library
# gives the units in which they are written
read_liberty [glob [file join $platform lib NLDM asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib.gz]]
source [file join $platform setRC.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
