name,figure,value
dms,bench_cycles,92788
dms,bench_latency_cycles,31
dms,bench_pixels_per_cycle,1
dms,cell_area_um2,4333.28
dms,core_area_um2,47676
dms,die_area_um2,48643.7
dms,excepted_endpoints,708
dms,exceptions,24
dms,hold_slack_ns,0.005007
dms,max_delays_ns,6.3329
dms,period_ns,0.8889
dms,power_mw,76.948
dms,setup_slack_ns,0.065458
dms,synth_cells,20626
dms,timed_endpoints,27588
dms,wire_length_um,257289
