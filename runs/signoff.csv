name,figure,value
cse_top,bench_idle_end_ns,232293
cse_top,bench_idle_start_ns,212193
cse_top,bench_load_end_ns,199474
cse_top,bench_load_start_ns,2094
cse_top,bench_rows,8
cse_top,bench_window_cycles,98363
cse_top,cell_area_um2,8805.68
cse_top,core_area_um2,34059.3
cse_top,die_area_um2,34869.5
cse_top,excepted_endpoints,2270
cse_top,exceptions,10
cse_top,hold_slack_ns,0.0092
cse_top,max_delays_ns,1
cse_top,period_ns,1
cse_top,power_mw,79.8334
cse_top,setup_slack_ns,0.116249
cse_top,synth_cells,41662
cse_top,timed_endpoints,57844
cse_top,window_latency_cycles,59
cse_top,wire_length_um,416936
cse_top_1g2,bench_idle_end_ns,196987
cse_top_1g2,bench_idle_start_ns,176886
cse_top_1g2,bench_load_end_ns,166299
cse_top_1g2,bench_load_start_ns,2077
cse_top_1g2,bench_rows,8
cse_top_1g2,bench_window_cycles,98364
cse_top_1g2,cell_area_um2,8870.6
cse_top_1g2,core_area_um2,34059.3
cse_top_1g2,die_area_um2,34869.5
cse_top_1g2,excepted_endpoints,2266
cse_top_1g2,exceptions,10
cse_top_1g2,hold_slack_ns,0.010053
cse_top_1g2,max_delays_ns,0.832
cse_top_1g2,period_ns,0.832
cse_top_1g2,power_mw,95.1002
cse_top_1g2,setup_slack_ns,0.046923
cse_top_1g2,synth_cells,41821
cse_top_1g2,timed_endpoints,57842
cse_top_1g2,window_latency_cycles,60
cse_top_1g2,wire_length_um,416846
cse_top_r16,bench_idle_end_ns,134055
cse_top_r16,bench_idle_start_ns,113953
cse_top_r16,bench_load_end_ns,101235
cse_top_r16,bench_load_start_ns,2094
cse_top_r16,bench_rows,16
cse_top_r16,bench_window_cycles,49244
cse_top_r16,cell_area_um2,11972.4
cse_top_r16,core_area_um2,39499
cse_top_r16,die_area_um2,40370.6
cse_top_r16,excepted_endpoints,2270
cse_top_r16,exceptions,10
cse_top_r16,hold_slack_ns,0.009892
cse_top_r16,max_delays_ns,1
cse_top_r16,period_ns,1
cse_top_r16,power_mw,88.0777
cse_top_r16,setup_slack_ns,0.090786
cse_top_r16,synth_cells,58157
cse_top_r16,timed_endpoints,75302
cse_top_r16,window_latency_cycles,92
cse_top_r16,wire_length_um,526120
