name,figure,value
ifu_bank,bench_cycles,7292
ifu_bank,bench_first_window_latency_cycles,12
ifu_bank,bench_idle_end_ns,8338
ifu_bank,bench_idle_start_ns,1666
ifu_bank,bench_partial_end_ns,9788
ifu_bank,bench_partial_start_ns,892
ifu_bank,bench_partial_window_rate_per_kcycle,500
ifu_bank,bench_window_rate_per_kcycle,1000
ifu_bank,bench_workload_end_ns,7383
ifu_bank,bench_workload_start_ns,2935
ifu_bank,cell_area_um2,1021.65
ifu_bank,core_area_um2,8248.31
ifu_bank,die_area_um2,9051.73
ifu_bank,excepted_endpoints,0
ifu_bank,exceptions,4
ifu_bank,hold_slack_ns,0.017654
ifu_bank,period_ns,1.111
ifu_bank,power_mw,40.3756
ifu_bank,setup_slack_ns,0.283534
ifu_bank,synth_cells,4123
ifu_bank,timed_endpoints,12315
ifu_bank,wire_length_um,71015.8
ifu_top,bench_cycles,7292
ifu_top,bench_first_window_latency_cycles,12
ifu_top,bench_idle_end_ns,8338
ifu_top,bench_idle_start_ns,1666
ifu_top,bench_partial_end_ns,9788
ifu_top,bench_partial_start_ns,892
ifu_top,bench_partial_window_rate_per_kcycle,500
ifu_top,bench_window_rate_per_kcycle,1000
ifu_top,bench_workload_end_ns,7383
ifu_top,bench_workload_start_ns,2935
ifu_top,cell_area_um2,6828.65
ifu_top,core_area_um2,108638
ifu_top,die_area_um2,111676
ifu_top,excepted_endpoints,66
ifu_top,exceptions,12
ifu_top,hold_slack_ns,0.010653
ifu_top,max_delays_ns,1.111
ifu_top,period_ns,1.111
ifu_top,power_mw,350.123
ifu_top,setup_slack_ns,0.050651
ifu_top,synth_cells,26182
ifu_top,timed_endpoints,74955
ifu_top,wire_length_um,810344
