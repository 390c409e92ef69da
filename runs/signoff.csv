name,figure,value
fpk_top,bench_drs_latency_ns,11.603
fpk_top,bench_header_latency_ns,11.603
fpk_top,bench_idle_end_ns,2326.2
fpk_top,bench_idle_start_ns,326.2
fpk_top,bench_lines_per_half,1
fpk_top,bench_nak_replay_ns,38.211
fpk_top,bench_ndr_latency_ns,10.696
fpk_top,bench_workload_end_ns,3382.2
fpk_top,bench_workload_start_ns,946.2
fpk_top,cell_area_um2,11969.2
fpk_top,core_area_um2,42901.4
fpk_top,die_area_um2,43808.8
fpk_top,excepted_endpoints,436
fpk_top,exceptions,19
fpk_top,hold_slack_ns,0.008578
fpk_top,max_delays_ns,1
fpk_top,period_ns,0.952
fpk_top,power_mw,277.599
fpk_top,setup_slack_ns,0.032095
fpk_top,synth_cells,67353
fpk_top,timed_endpoints,57887
fpk_top,wire_length_um,1.37747e+06
fpk_top_window_errors,bench_drs_latency_ns,11.603
fpk_top_window_errors,bench_header_latency_ns,11.603
fpk_top_window_errors,bench_idle_end_ns,2326.2
fpk_top_window_errors,bench_idle_start_ns,326.2
fpk_top_window_errors,bench_lines_per_half,1
fpk_top_window_errors,bench_nak_replay_ns,38.211
fpk_top_window_errors,bench_ndr_latency_ns,10.696
fpk_top_window_errors,bench_workload_end_ns,3382.2
fpk_top_window_errors,bench_workload_start_ns,946.2
fpk_top_window_errors,cell_area_um2,11151.7
fpk_top_window_errors,core_area_um2,42901.4
fpk_top_window_errors,die_area_um2,43808.8
fpk_top_window_errors,excepted_endpoints,428
fpk_top_window_errors,exceptions,19
fpk_top_window_errors,hold_slack_ns,0.015257
fpk_top_window_errors,max_delays_ns,1
fpk_top_window_errors,period_ns,0.952
fpk_top_window_errors,power_mw,271.328
fpk_top_window_errors,setup_slack_ns,0.027036
fpk_top_window_errors,synth_cells,62981
fpk_top_window_errors,timed_endpoints,57335
fpk_top_window_errors,wire_length_um,1.24184e+06
