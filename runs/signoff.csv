name,figure,value
tsc,bench_latency_cycles,12
tsc,bench_samples_per_cycle,4
tsc,bench_steady_end_ns,10005.5
tsc,bench_steady_start_ns,569.5
tsc,cell_area_um2,8803.35
tsc,core_area_um2,28147.1
tsc,die_area_um2,29657.8
tsc,excepted_endpoints,436
tsc,exceptions,27
tsc,hold_slack_ns,0.00803
tsc,max_delays_ns,2.3333
tsc,period_ns,1
tsc,power_mw,94.496
tsc,setup_slack_ns,0.028115
tsc,synth_cells,65737
tsc,timed_endpoints,36170
tsc,wire_length_um,347763
tsc_eco,bench_latency_cycles,12
tsc_eco,bench_samples_per_cycle,4
tsc_eco,bench_steady_end_ns,10005.5
tsc_eco,bench_steady_start_ns,569.5
tsc_eco,cell_area_um2,8803.26
tsc_eco,core_area_um2,28147.1
tsc_eco,die_area_um2,29657.8
tsc_eco,excepted_endpoints,436
tsc_eco,exceptions,27
tsc_eco,hold_slack_ns,0.008018
tsc_eco,max_delays_ns,2.3333
tsc_eco,period_ns,1
tsc_eco,power_mw,94.4933
tsc_eco,setup_slack_ns,0.02781
tsc_eco,synth_cells,65737
tsc_eco,timed_endpoints,36170
tsc_eco,wire_length_um,347763
