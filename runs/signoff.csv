name,figure,value
svct,bench_cycles,9060
svct,bench_headers_per_cycle,3.944
svct,bench_latency_completion,8
svct,bench_latency_posted,3
svct,bench_latency_request,9
svct,cell_area_um2,27993.6
svct,core_area_um2,77707.5
svct,die_area_um2,80280.8
svct,excepted_endpoints,8
svct,exceptions,6
svct,hold_slack_ns,0.005459
svct,max_delays_ns,0.44
svct,period_ns,0.888889
svct,power_mw,178.989
svct,setup_slack_ns,0.040504
svct,synth_cells,147635
svct,timed_endpoints,135734
svct,wire_length_um,1.32671e+06
svct_b0,bench_cycles,9060
svct_b0,bench_headers_per_cycle,3.944
svct_b0,bench_latency_completion,8
svct_b0,bench_latency_posted,3
svct_b0,bench_latency_request,9
svct_b0,cell_area_um2,28106.3
svct_b0,core_area_um2,77707.5
svct_b0,die_area_um2,80280.8
svct_b0,excepted_endpoints,8
svct_b0,exceptions,6
svct_b0,hold_slack_ns,0.004592
svct_b0,max_delays_ns,0.44
svct_b0,period_ns,0.888889
svct_b0,power_mw,179.045
svct_b0,setup_slack_ns,0.040665
svct_b0,synth_cells,147635
svct_b0,timed_endpoints,135734
svct_b0,wire_length_um,1.32815e+06
