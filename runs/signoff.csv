name,figure,value
hornby_xbr-func,bench_beat_latency_max_cycles,6
hornby_xbr-func,bench_grant_latency_max_cycles,7
hornby_xbr-func,bench_permutation_throughput_pct,100
hornby_xbr-func,bench_shift_cycle_end_ns,971.885
hornby_xbr-func,bench_shift_cycle_start_ns,966.885
hornby_xbr-func,bench_shift_window_end_ns,968.76
hornby_xbr-func,bench_shift_window_start_ns,967.51
hornby_xbr-func,bench_workload_end_ns,2221.94
hornby_xbr-func,bench_workload_start_ns,177.141
hornby_xbr-func,cell_area_um2,4986.83
hornby_xbr-func,core_area_um2,119982
hornby_xbr-func,die_area_um2,121739
hornby_xbr-func,excepted_endpoints,543
hornby_xbr-func,exceptions,11
hornby_xbr-func,hold_slack_ns,-0.019546
hornby_xbr-func,max_delays_ns,0.853333
hornby_xbr-func,period_ns,0.853333
hornby_xbr-func,power_mw,153.425
hornby_xbr-func,setup_slack_ns,-0.006788
hornby_xbr-func,synth_cells,5289
hornby_xbr-func,timed_endpoints,34973
hornby_xbr-func,wire_length_um,1.38298e+06
xbr_tile-func,bench_beat_latency_max_cycles,6
xbr_tile-func,bench_grant_latency_max_cycles,7
xbr_tile-func,bench_permutation_throughput_pct,100
xbr_tile-func,bench_shift_cycle_end_ns,971.885
xbr_tile-func,bench_shift_cycle_start_ns,966.885
xbr_tile-func,bench_shift_window_end_ns,968.76
xbr_tile-func,bench_shift_window_start_ns,967.51
xbr_tile-func,bench_workload_end_ns,2221.94
xbr_tile-func,bench_workload_start_ns,177.141
xbr_tile-func,cell_area_um2,3275.22
xbr_tile-func,core_area_um2,6718.46
xbr_tile-func,die_area_um2,7115.04
xbr_tile-func,excepted_endpoints,0
xbr_tile-func,exceptions,1
xbr_tile-func,hold_slack_ns,0.004092
xbr_tile-func,period_ns,0.853333
xbr_tile-func,power_mw,10.5348
xbr_tile-func,setup_slack_ns,0.033256
xbr_tile-func,synth_cells,14562
xbr_tile-func,timed_endpoints,27356
xbr_tile-func,wire_length_um,147195
