name,figure,value
gaur_bte-base,bench_block_interval_cycles,9
gaur_bte-base,bench_load_latency_burst_max_cycles,5
gaur_bte-base,bench_load_latency_cycles,5
gaur_bte-base,bench_request_interval_cycles,1
gaur_bte-base,bench_workload_requests,1346
gaur_bte-base,cell_area_um2,1.11394e+06
gaur_bte-base,core_area_um2,2.99758e+06
gaur_bte-base,die_area_um2,3.02295e+06
gaur_bte-base,excepted_endpoints,8048
gaur_bte-base,exceptions,7
gaur_bte-base,hold_slack_ns,-1.00163
gaur_bte-base,max_delays_ns,47.14
gaur_bte-base,period_ns,7.14
gaur_bte-base,power_mw,52.9572
gaur_bte-base,setup_slack_ns,-4.27404
gaur_bte-base,synth_cells,30971
gaur_bte-base,timed_endpoints,61656
gaur_bte-base,wire_length_um,5.9451e+06
