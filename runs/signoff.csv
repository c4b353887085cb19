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
hornby_xbr-func,cell_area_um2,4683.96
hornby_xbr-func,core_area_um2,111877
hornby_xbr-func,die_area_um2,113567
hornby_xbr-func,excepted_endpoints,547
hornby_xbr-func,exceptions,11
hornby_xbr-func,hold_slack_ns,0.004682
hornby_xbr-func,max_delays_ns,0.853333
hornby_xbr-func,period_ns,0.853333
hornby_xbr-func,power_mw,133.211
hornby_xbr-func,setup_slack_ns,0
hornby_xbr-func,synth_cells,5268
hornby_xbr-func,timed_endpoints,34973
hornby_xbr-func,wire_length_um,1.30908e+06
hornby_xbr-shift,bench_beat_latency_max_cycles,6
hornby_xbr-shift,bench_grant_latency_max_cycles,7
hornby_xbr-shift,bench_permutation_throughput_pct,100
hornby_xbr-shift,bench_shift_cycle_end_ns,971.885
hornby_xbr-shift,bench_shift_cycle_start_ns,966.885
hornby_xbr-shift,bench_shift_window_end_ns,968.76
hornby_xbr-shift,bench_shift_window_start_ns,967.51
hornby_xbr-shift,bench_workload_end_ns,2221.94
hornby_xbr-shift,bench_workload_start_ns,177.141
hornby_xbr-shift,cell_area_um2,4683.96
hornby_xbr-shift,core_area_um2,111877
hornby_xbr-shift,die_area_um2,113567
hornby_xbr-shift,excepted_endpoints,547
hornby_xbr-shift,exceptions,11
hornby_xbr-shift,hold_slack_ns,0.004682
hornby_xbr-shift,max_delays_ns,0.853333
hornby_xbr-shift,period_ns,0.853333
hornby_xbr-shift,power_mw,114.024
hornby_xbr-shift,setup_slack_ns,0
hornby_xbr-shift,synth_cells,5268
hornby_xbr-shift,timed_endpoints,34973
hornby_xbr-shift,wire_length_um,1.30908e+06
xbr_tile-func,bench_beat_latency_max_cycles,6
xbr_tile-func,bench_grant_latency_max_cycles,7
xbr_tile-func,bench_permutation_throughput_pct,100
xbr_tile-func,bench_shift_cycle_end_ns,971.885
xbr_tile-func,bench_shift_cycle_start_ns,966.885
xbr_tile-func,bench_shift_window_end_ns,968.76
xbr_tile-func,bench_shift_window_start_ns,967.51
xbr_tile-func,bench_workload_end_ns,2221.94
xbr_tile-func,bench_workload_start_ns,177.141
xbr_tile-func,cell_area_um2,3255.55
xbr_tile-func,core_area_um2,6718.46
xbr_tile-func,die_area_um2,7115.04
xbr_tile-func,excepted_endpoints,0
xbr_tile-func,exceptions,1
xbr_tile-func,hold_slack_ns,0.004238
xbr_tile-func,period_ns,0.853333
xbr_tile-func,power_mw,10.5051
xbr_tile-func,setup_slack_ns,0.049107
xbr_tile-func,synth_cells,14562
xbr_tile-func,timed_endpoints,27356
xbr_tile-func,wire_length_um,149142
xbr_tile-shift,bench_beat_latency_max_cycles,6
xbr_tile-shift,bench_grant_latency_max_cycles,7
xbr_tile-shift,bench_permutation_throughput_pct,100
xbr_tile-shift,bench_shift_cycle_end_ns,971.885
xbr_tile-shift,bench_shift_cycle_start_ns,966.885
xbr_tile-shift,bench_shift_window_end_ns,968.76
xbr_tile-shift,bench_shift_window_start_ns,967.51
xbr_tile-shift,bench_workload_end_ns,2221.94
xbr_tile-shift,bench_workload_start_ns,177.141
xbr_tile-shift,cell_area_um2,3255.55
xbr_tile-shift,core_area_um2,6718.46
xbr_tile-shift,die_area_um2,7115.04
xbr_tile-shift,excepted_endpoints,0
xbr_tile-shift,exceptions,1
xbr_tile-shift,hold_slack_ns,0.004238
xbr_tile-shift,period_ns,0.853333
xbr_tile-shift,setup_slack_ns,0.049107
xbr_tile-shift,synth_cells,14562
xbr_tile-shift,timed_endpoints,27356
xbr_tile-shift,wire_length_um,149142
