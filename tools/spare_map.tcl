# gatesyn script: gatesyn tools/spare_map.tcl
# maps the logic of a metal-only change onto the spare masters; scripts/eco_map.py sets the environment

set libs [file join $env(PLATFORM_DIR) lib NLDM]
set_thread_count [expr {[info exists env(THREADS)] ? min($env(THREADS), 4) : 1}]

foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob [file join $libs asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]]
}

# only the masters that every spare group holds
set_dont_use *
unset_dont_use $env(SPARE_MAP_CELLS)

# the ports are nets of the routed base and spare outputs, which take no buffers of their own
set_port_buffer -none
set_layout_estimate -no_port_buffers

read_rtl -top $env(SPARE_MAP_TOP) $env(SPARE_MAP_IN)
read_sdc $env(SPARE_MAP_SDC)

synthesize -effort high -goal speed

write_netlist -flat $env(SPARE_MAP_OUT)
report_results
report_cell_usage -flat
report_checks -path_count 3
