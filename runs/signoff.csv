name,figure,value
dms,bench_cycles,92788
dms,bench_latency_cycles,31
dms,bench_pixels_per_cycle,1
dms,cell_area_um2,4452.21
dms,core_area_um2,47676
dms,die_area_um2,48643.7
dms,excepted_endpoints,712
dms,exceptions,28
dms,hold_slack_ns,0.00654
dms,max_delays_ns,6.3329
dms,period_ns,0.8889
dms,power_mw,77.0797
dms,setup_slack_ns,0.047415
dms,synth_cells,20830
dms,timed_endpoints,27656
dms,wire_length_um,261233
