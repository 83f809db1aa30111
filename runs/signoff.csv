name,figure,value
dms,bench_cycles,92926
dms,bench_latency_cycles,31
dms,bench_pixels_per_cycle,1
dms,cell_area_um2,5010.55
dms,core_area_um2,47676
dms,die_area_um2,48643.7
dms,excepted_endpoints,712
dms,exceptions,28
dms,hold_slack_ns,0.0132
dms,max_delays_ns,6.3329
dms,period_ns,0.8889
dms,power_mw,79.5602
dms,setup_slack_ns,0.084295
dms,synth_cells,20830
dms,timed_endpoints,28278
dms,wire_length_um,267467
dms_1200,bench_cycles,92926
dms_1200,bench_latency_cycles,31
dms_1200,bench_pixels_per_cycle,1
dms_1200,cell_area_um2,5170.02
dms_1200,core_area_um2,47676
dms_1200,die_area_um2,48643.7
dms_1200,excepted_endpoints,712
dms_1200,exceptions,28
dms_1200,hold_slack_ns,0.014986
dms_1200,max_delays_ns,6.2503
dms_1200,period_ns,0.8333
dms_1200,power_mw,85.35
dms_1200,setup_slack_ns,0.053503
dms_1200,synth_cells,20859
dms_1200,timed_endpoints,28286
dms_1200,wire_length_um,272341
