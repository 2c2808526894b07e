name,figure,value
svct,bench_cycles,9420
svct,bench_headers_per_cycle,4
svct,bench_latency_completion,8
svct,bench_latency_posted,3
svct,bench_latency_request,9
svct,cell_area_um2,28116.4
svct,core_area_um2,77271.7
svct,die_area_um2,79837.7
svct,excepted_endpoints,8
svct,exceptions,6
svct,hold_slack_ns,0.007302
svct,max_delays_ns,0.44
svct,period_ns,0.888889
svct,power_mw,172.835
svct,setup_slack_ns,0.053428
svct,synth_cells,137108
svct,timed_endpoints,146270
svct,wire_length_um,1.31072e+06
svct_b0,bench_cycles,9420
svct_b0,bench_headers_per_cycle,4
svct_b0,bench_latency_completion,8
svct_b0,bench_latency_posted,3
svct_b0,bench_latency_request,9
svct_b0,cell_area_um2,28359.9
svct_b0,core_area_um2,77271.7
svct_b0,die_area_um2,79837.7
svct_b0,excepted_endpoints,8
svct_b0,exceptions,6
svct_b0,hold_slack_ns,0.004863
svct_b0,max_delays_ns,0.44
svct_b0,period_ns,0.888889
svct_b0,power_mw,172.924
svct_b0,setup_slack_ns,0.052879
svct_b0,synth_cells,137108
svct_b0,timed_endpoints,146270
svct_b0,wire_length_um,1.31422e+06
