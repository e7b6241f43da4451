name,figure,value
gaur_bte-base,bench_block_interval_cycles,9
gaur_bte-base,bench_load_latency_burst_max_cycles,5
gaur_bte-base,bench_load_latency_cycles,5
gaur_bte-base,bench_request_interval_cycles,1
gaur_bte-base,bench_workload_requests,1346
gaur_bte-base,cell_area_um2,1.24625e+06
gaur_bte-base,core_area_um2,2.99758e+06
gaur_bte-base,die_area_um2,3.02295e+06
gaur_bte-base,excepted_endpoints,8216
gaur_bte-base,exceptions,7
gaur_bte-base,hold_slack_ns,0.04794
gaur_bte-base,max_delays_ns,47.14
gaur_bte-base,period_ns,7.14
gaur_bte-base,power_mw,65.7676
gaur_bte-base,setup_slack_ns,-2.03919
gaur_bte-base,synth_cells,32743
gaur_bte-base,timed_endpoints,64785
gaur_bte-base,wire_length_um,6.26679e+06
gaur_bte-final,bench_block_interval_cycles,9
gaur_bte-final,bench_load_latency_burst_max_cycles,5
gaur_bte-final,bench_load_latency_cycles,5
gaur_bte-final,bench_request_interval_cycles,1
gaur_bte-final,bench_workload_requests,1346
gaur_bte-final,cell_area_um2,1.25556e+06
gaur_bte-final,core_area_um2,2.99758e+06
gaur_bte-final,die_area_um2,3.02295e+06
gaur_bte-final,excepted_endpoints,8404
gaur_bte-final,exceptions,7
gaur_bte-final,hold_slack_ns,0.068803
gaur_bte-final,max_delays_ns,47.14
gaur_bte-final,period_ns,7.14
gaur_bte-final,power_mw,65.7236
gaur_bte-final,setup_slack_ns,-1.59271
gaur_bte-final,synth_cells,33566
gaur_bte-final,timed_endpoints,65425
gaur_bte-final,wire_length_um,5.93723e+06
