name,figure,value
yasawa_l2,bench_fill_interval_cycles,7.994
yasawa_l2,bench_fill_interval_cycles_latency_60,9.124
yasawa_l2,bench_hit_cycles_per_line,2
yasawa_l2,bench_hit_latency_cycles,8
yasawa_l2,bench_hit_latency_shortest_cycles,7
yasawa_l2,bench_line_stream_cycles_per_line,2
yasawa_l2,bench_macro_busy_pct,94.4
yasawa_l2,bench_miss_amid_hits_clean_cycles,78
yasawa_l2,bench_miss_amid_hits_dirty_cycles,78
yasawa_l2,bench_miss_amid_hits_stores_cycles,82
yasawa_l2,bench_request_amid_set_reads_fill_cycles,79
yasawa_l2,bench_request_amid_set_reads_hit_cycles,22
yasawa_l2,bench_request_amid_set_reads_miss_cycles,92
yasawa_l2,bench_request_amid_set_reads_stores_cycles,20
yasawa_l2,bench_workload_end_ns,5696.1
yasawa_l2,bench_workload_miss_cycles_max,121
yasawa_l2,bench_workload_start_ns,2962.5
yasawa_l2,bench_workload_store_cycles_max,58
yasawa_l2,bench_workload_window_miss_cycles_max,75
yasawa_l2,cell_area_um2,10110
yasawa_l2,core_area_um2,68374.7
yasawa_l2,die_area_um2,69513.6
yasawa_l2,excepted_endpoints,136
yasawa_l2,exceptions,16
yasawa_l2,hold_slack_ns,-0.012013
yasawa_l2,max_delays_ns,1.072
yasawa_l2,multicycles,3
yasawa_l2,period_ns,1.072
yasawa_l2,power_mw,84.5834
yasawa_l2,setup_slack_ns,3.7e-05
yasawa_l2,synth_cells,56321
yasawa_l2,timed_endpoints,45983
yasawa_l2,wire_length_um,708589
