name,figure,value
bru,bench_calibration_latency_cycles,132
bru,bench_cycles,39608
bru,bench_cycles_per_bin,28
bru,bench_cycles_per_sample,28
bru,bench_window_end_ns,257824
bru,bench_window_start_ns,634
bru,cell_area_um2,703530
bru,core_area_um2,2.00057e+06
bru,die_area_um2,2.09214e+06
bru,excepted_endpoints,1430
bru,exceptions,8
bru,hold_slack_ns,0.031246
bru,max_delays_ns,47.142
bru,period_ns,7.142
bru,power_mw,16.113
bru,setup_slack_ns,0.346604
bru,synth_cells,39305
bru,timed_endpoints,22370
bru,wire_length_um,1.97856e+06
