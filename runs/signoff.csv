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
dms,power_mw,79.5606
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
dms_1200,power_mw,85.3504
dms_1200,setup_slack_ns,0.053503
dms_1200,synth_cells,20859
dms_1200,timed_endpoints,28286
dms_1200,wire_length_um,272341
dms_1200_saturation_rows,bench_cycles,92926
dms_1200_saturation_rows,bench_latency_cycles,31
dms_1200_saturation_rows,bench_pixels_per_cycle,1
dms_1200_saturation_rows,cell_area_um2,5170.02
dms_1200_saturation_rows,core_area_um2,47676
dms_1200_saturation_rows,die_area_um2,48643.7
dms_1200_saturation_rows,excepted_endpoints,712
dms_1200_saturation_rows,exceptions,28
dms_1200_saturation_rows,hold_slack_ns,0.011393
dms_1200_saturation_rows,max_delays_ns,6.2503
dms_1200_saturation_rows,period_ns,0.8333
dms_1200_saturation_rows,power_mw,85.4541
dms_1200_saturation_rows,setup_slack_ns,0.014117
dms_1200_saturation_rows,synth_cells,20913
dms_1200_saturation_rows,timed_endpoints,28318
dms_1200_saturation_rows,wire_length_um,281873
dms_saturation_rows,bench_cycles,92926
dms_saturation_rows,bench_latency_cycles,31
dms_saturation_rows,bench_pixels_per_cycle,1
dms_saturation_rows,cell_area_um2,5010.55
dms_saturation_rows,core_area_um2,47676
dms_saturation_rows,die_area_um2,48643.7
dms_saturation_rows,excepted_endpoints,712
dms_saturation_rows,exceptions,28
dms_saturation_rows,hold_slack_ns,0.012493
dms_saturation_rows,max_delays_ns,6.3329
dms_saturation_rows,period_ns,0.8889
dms_saturation_rows,power_mw,79.6544
dms_saturation_rows,setup_slack_ns,0.062912
dms_saturation_rows,synth_cells,20851
dms_saturation_rows,timed_endpoints,28310
dms_saturation_rows,wire_length_um,276172
