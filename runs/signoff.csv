name,figure,value
bru,bench_calibration_latency_cycles,132
bru,bench_cycles,39608
bru,bench_cycles_per_bin,28
bru,bench_cycles_per_sample,28
bru,bench_window_end_ns,257824
bru,bench_window_start_ns,634
bru,cell_area_um2,701518
bru,core_area_um2,2.00057e+06
bru,die_area_um2,2.09214e+06
bru,excepted_endpoints,1436
bru,exceptions,8
bru,hold_slack_ns,0.015459
bru,max_delays_ns,47.142
bru,period_ns,7.142
bru,power_mw,16.2658
bru,setup_slack_ns,0.253705
bru,synth_cells,38994
bru,timed_endpoints,22382
bru,wire_length_um,1.95679e+06
bru_l3,bench_calibration_latency_cycles,132
bru_l3,bench_cycles,42773
bru_l3,bench_cycles_per_bin,28
bru_l3,bench_cycles_per_sample,28
bru_l3,bench_window_end_ns,280429
bru_l3,bench_window_start_ns,841
bru_l3,cell_area_um2,835751
bru_l3,core_area_um2,2.26799e+06
bru_l3,die_area_um2,2.36254e+06
bru_l3,excepted_endpoints,1456
bru_l3,exceptions,8
bru_l3,hold_slack_ns,0.040767
bru_l3,max_delays_ns,47.142
bru_l3,period_ns,7.142
bru_l3,power_mw,23.1209
bru_l3,setup_slack_ns,0.283145
bru_l3,synth_cells,45728
bru_l3,timed_endpoints,26703
bru_l3,wire_length_um,2.32692e+06
bru_l4,bench_calibration_latency_cycles,132
bru_l4,bench_cycles,45638
bru_l4,bench_cycles_per_bin,28
bru_l4,bench_cycles_per_sample,28
bru_l4,bench_window_end_ns,303033
bru_l4,bench_window_start_ns,1048
bru_l4,cell_area_um2,976510
bru_l4,core_area_um2,2.65066e+06
bru_l4,die_area_um2,2.7581e+06
bru_l4,excepted_endpoints,1478
bru_l4,exceptions,8
bru_l4,hold_slack_ns,0.014621
bru_l4,max_delays_ns,47.142
bru_l4,period_ns,7.142
bru_l4,power_mw,34.4878
bru_l4,setup_slack_ns,0.053155
bru_l4,synth_cells,52243
bru_l4,timed_endpoints,31124
bru_l4,wire_length_um,2.77493e+06
