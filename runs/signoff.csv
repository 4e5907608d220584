name,figure,value
mce_tile-func,bench_copies_per_kcycle,4000
mce_tile-func,bench_first_copy_latency_cycles,7
mce_tile-func,bench_headers_per_kcycle,2000
mce_tile-func,bench_shift_window_from_ns,7745
mce_tile-func,bench_shift_window_to_ns,10245
mce_tile-func,bench_workload_window_from_ns,1000
mce_tile-func,bench_workload_window_to_ns,2776
mce_tile-func,cell_area_um2,2609.78
mce_tile-func,core_area_um2,4856
mce_tile-func,die_area_um2,5007.87
mce_tile-func,excepted_endpoints,0
mce_tile-func,exceptions,2
mce_tile-func,hold_slack_ns,0.015637
mce_tile-func,period_ns,0.888
mce_tile-func,power_mw,4.10466
mce_tile-func,setup_slack_ns,0.020576
mce_tile-func,synth_cells,14988
mce_tile-func,timed_endpoints,27359
mce_tile-func,wire_length_um,110130
mce_tile-shift,bench_copies_per_kcycle,4000
mce_tile-shift,bench_first_copy_latency_cycles,7
mce_tile-shift,bench_headers_per_kcycle,2000
mce_tile-shift,bench_shift_window_from_ns,7745
mce_tile-shift,bench_shift_window_to_ns,10245
mce_tile-shift,bench_workload_window_from_ns,1000
mce_tile-shift,bench_workload_window_to_ns,2776
mce_tile-shift,cell_area_um2,2609.78
mce_tile-shift,core_area_um2,4856
mce_tile-shift,die_area_um2,5007.87
mce_tile-shift,excepted_endpoints,0
mce_tile-shift,exceptions,2
mce_tile-shift,hold_slack_ns,0.015637
mce_tile-shift,period_ns,0.888
mce_tile-shift,power_mw,1.96509
mce_tile-shift,setup_slack_ns,0.020576
mce_tile-shift,synth_cells,14988
mce_tile-shift,timed_endpoints,27359
mce_tile-shift,wire_length_um,110130
mce_top-func,bench_copies_per_kcycle,4000
mce_top-func,bench_first_copy_latency_cycles,7
mce_top-func,bench_headers_per_kcycle,2000
mce_top-func,bench_shift_window_from_ns,7745
mce_top-func,bench_shift_window_to_ns,10245
mce_top-func,bench_workload_window_from_ns,1000
mce_top-func,bench_workload_window_to_ns,2776
mce_top-func,cell_area_um2,6355.92
mce_top-func,core_area_um2,61961
mce_top-func,die_area_um2,63084.5
mce_top-func,excepted_endpoints,252
mce_top-func,exceptions,15
mce_top-func,hold_slack_ns,0.006989
mce_top-func,max_delays_ns,0.888
mce_top-func,period_ns,0.888
mce_top-func,power_mw,65.9058
mce_top-func,setup_slack_ns,0
mce_top-func,synth_cells,25280
mce_top-func,timed_endpoints,61232
mce_top-func,wire_length_um,905414
mce_top-shift,bench_copies_per_kcycle,4000
mce_top-shift,bench_first_copy_latency_cycles,7
mce_top-shift,bench_headers_per_kcycle,2000
mce_top-shift,bench_shift_window_from_ns,7745
mce_top-shift,bench_shift_window_to_ns,10245
mce_top-shift,bench_workload_window_from_ns,1000
mce_top-shift,bench_workload_window_to_ns,2776
mce_top-shift,cell_area_um2,6355.92
mce_top-shift,core_area_um2,61961
mce_top-shift,die_area_um2,63084.5
mce_top-shift,excepted_endpoints,252
mce_top-shift,exceptions,15
mce_top-shift,hold_slack_ns,0.006989
mce_top-shift,max_delays_ns,0.888
mce_top-shift,period_ns,0.888
mce_top-shift,power_mw,35.5146
mce_top-shift,setup_slack_ns,0
mce_top-shift,synth_cells,25280
mce_top-shift,timed_endpoints,61232
mce_top-shift,wire_length_um,905414
