name,figure,value
dms,bench_cycles,92926
dms,bench_latency_cycles,31
dms,bench_pixels_per_cycle,1
dms,cell_area_um2,4690.39
dms,core_area_um2,47676
dms,die_area_um2,48643.7
dms,excepted_endpoints,712
dms,exceptions,28
dms,hold_slack_ns,0.014778
dms,max_delays_ns,6.3329
dms,period_ns,0.8889
dms,power_mw,75.6447
dms,setup_slack_ns,0.054622
dms,synth_cells,20895
dms,timed_endpoints,28560
dms,wire_length_um,269844
dms_1200,bench_cycles,92926
dms_1200,bench_latency_cycles,31
dms_1200,bench_pixels_per_cycle,1
dms_1200,cell_area_um2,4772.06
dms_1200,core_area_um2,47676
dms_1200,die_area_um2,48643.7
dms_1200,excepted_endpoints,712
dms_1200,exceptions,28
dms_1200,hold_slack_ns,0.014938
dms_1200,max_delays_ns,6.2503
dms_1200,period_ns,0.8333
dms_1200,power_mw,80.9923
dms_1200,setup_slack_ns,0.058907
dms_1200,synth_cells,20848
dms_1200,timed_endpoints,28602
dms_1200,wire_length_um,273658
dms_w,bench_cycles,92926
dms_w,bench_latency_cycles,31
dms_w,bench_pixels_per_cycle,1
dms_w,cell_area_um2,6419.49
dms_w,core_area_um2,42619
dms_w,die_area_um2,43534.3
dms_w,excepted_endpoints,712
dms_w,exceptions,28
dms_w,hold_slack_ns,0.014443
dms_w,max_delays_ns,6.3329
dms_w,period_ns,0.8889
dms_w,power_mw,45.9936
dms_w,setup_slack_ns,0.067379
dms_w,synth_cells,26057
dms_w,timed_endpoints,48192
dms_w,wire_length_um,294770
