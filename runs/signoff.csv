name,figure,value
tif_tile,bench_cycles,3365
tif_tile,bench_fills_per_kcycle,2000
tif_tile,bench_inv_per_kcycle,1000
tif_tile,bench_latency_cycles,9
tif_tile,bench_shift_end_ns,2138
tif_tile,bench_shift_start_ns,1638
tif_tile,bench_window_end_ns,2927
tif_tile,bench_window_start_ns,263
tif_tile,cell_area_um2,3151.47
tif_tile,core_area_um2,5571.16
tif_tile,die_area_um2,5904.9
tif_tile,excepted_endpoints,70
tif_tile,exceptions,8
tif_tile,hold_slack_ns,0.005147
tif_tile,max_delays_ns,0.888889
tif_tile,period_ns,0.888889
tif_tile,power_mw,4.25967
tif_tile,setup_slack_ns,0.01668
tif_tile,synth_cells,22355
tif_tile,timed_endpoints,13308
tif_tile,wire_length_um,194618
tif_top,bench_cycles,3365
tif_top,bench_fills_per_kcycle,2000
tif_top,bench_inv_per_kcycle,1000
tif_top,bench_latency_cycles,9
tif_top,bench_shift_end_ns,2138
tif_top,bench_shift_start_ns,1638
tif_top,bench_window_end_ns,2927
tif_top,bench_window_start_ns,263
tif_top,cell_area_um2,1212.74
tif_top,core_area_um2,58818
tif_top,die_area_um2,62424
tif_top,excepted_endpoints,208
tif_top,exceptions,14
tif_top,hold_slack_ns,0.019573
tif_top,max_delays_ns,0.888889
tif_top,multicycles,3
tif_top,period_ns,0.888889
tif_top,power_mw,42.0616
tif_top,setup_slack_ns,0.011755
tif_top,synth_cells,2963
tif_top,timed_endpoints,6616
tif_top,wire_length_um,223765
