# gatesyn script: gatesyn tools/synth.tcl
# every input comes from the environment that tools.mk sets

set platform $env(PLATFORM_DIR)
set libs [file join $platform lib NLDM]
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(THREADS)

# libraries: LVT first so that it sets the flops, then SLVT, then the macros
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob [file join $libs asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]]
    }
    read_liberty [glob [file join $libs asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]]
}
read_liberty [file join $libs $env(FP_MACRO_MASTER).lib]

# barred cells
# DFFHQx4 has no scan twin, SDF flops come in only by the scan swap, and no SLVT register
# may launch into the SRAMs
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* \
    DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL]

# registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach dir $env(RTL_INCLUDES) { read_rtl -include $dir }
read_rtl -top $env(DESIGN_TOP) {*}$env(RTL_FILES)
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

synthesize -effort medium -stages [file join $out stages]

write_netlist -flat $env(SYNTH_NETLIST)
write_register_record -flat [file join $out registers.tsv]
report_results > [file join $out results.rpt]
report_design_area > [file join $out area.rpt]
report_cell_usage -flat > [file join $out cells.rpt]

# neutral cell list for the floorplan script: master and count
set report [open [file join $out cells.rpt]]
set table [open [file join $out cells.tsv] w]
puts $table "master\tcount"
foreach line [split [read $report] \n] {
    if {[regexp {^\s+(\d+)\s+[\d.]+\s+(\S+_ASAP7_\S+|fakeram\S+)\s*$} $line -> count master]} {
        puts $table "$master\t$count"
    }
}
close $report
close $table
report_checks -path_count 20 > [file join $out timing.rpt]
