name,figure,value
svct,bench_cycles,9034
svct,bench_headers_per_cycle,4
svct,bench_latency_completion,8
svct,bench_latency_posted,3
svct,bench_latency_request,9
svct,cell_area_um2,29404.2
svct,core_area_um2,78133.8
svct,die_area_um2,80714.1
svct,excepted_endpoints,8
svct,exceptions,6
svct,hold_slack_ns,0.01041
svct,max_delays_ns,0.44
svct,period_ns,0.888889
svct,power_mw,161.152
svct,setup_slack_ns,0.027467
svct,synth_cells,116885
svct,timed_endpoints,173828
svct,wire_length_um,1.23247e+06
svct_b0,bench_cycles,9034
svct_b0,bench_headers_per_cycle,4
svct_b0,bench_latency_completion,8
svct_b0,bench_latency_posted,3
svct_b0,bench_latency_request,9
svct_b0,cell_area_um2,29653.9
svct_b0,core_area_um2,78133.8
svct_b0,die_area_um2,80714.1
svct_b0,excepted_endpoints,8
svct_b0,exceptions,6
svct_b0,hold_slack_ns,0.005962
svct_b0,max_delays_ns,0.44
svct_b0,period_ns,0.888889
svct_b0,power_mw,161.22
svct_b0,setup_slack_ns,0.028277
svct_b0,synth_cells,116885
svct_b0,timed_endpoints,173828
svct_b0,wire_length_um,1.23622e+06
