name,figure,value
mcs_chan,bench_fit_cycles,68369
mcs_chan,bench_init_cycles,39237
mcs_chan,bench_latency_cycles,31167
mcs_chan,bench_notice_cycles,19320
mcs_chan,bench_order_cycles,17906
mcs_chan,bench_owner_cycles,50127
mcs_chan,bench_owner_hit_latency,8
mcs_chan,bench_owner_short_window_carried,17
mcs_chan,bench_random_cycles,8178
mcs_chan,bench_refusals_cycles,67759
mcs_chan,bench_resets_cycles,58416
mcs_chan,bench_row_hit_mbps,1100
mcs_chan,bench_sustained_bound_mbps,923.2
mcs_chan,bench_sustained_mbps,898.7
mcs_chan,bench_windows_cycles,33496
mcs_chan,bench_workload_cycles,9222
mcs_chan,cell_area_um2,418348
mcs_chan,core_area_um2,1.12466e+06
mcs_chan,die_area_um2,1.17051e+06
mcs_chan,excepted_endpoints,0
mcs_chan,exceptions,2
mcs_chan,hold_slack_ns,0.104557
mcs_chan,period_ns,7.2727
mcs_chan,power_mw,11.5552
mcs_chan,setup_slack_ns,0.375669
mcs_chan,synth_cells,20518
mcs_chan,timed_endpoints,17736
mcs_chan,wire_length_um,1.40248e+06
mcs_chan_eco,bench_fit_cycles,68369
mcs_chan_eco,bench_init_cycles,39237
mcs_chan_eco,bench_latency_cycles,31167
mcs_chan_eco,bench_notice_cycles,19320
mcs_chan_eco,bench_order_cycles,17906
mcs_chan_eco,bench_owner_cycles,50127
mcs_chan_eco,bench_owner_hit_latency,8
mcs_chan_eco,bench_owner_short_window_carried,17
mcs_chan_eco,bench_random_cycles,8178
mcs_chan_eco,bench_refusals_cycles,67759
mcs_chan_eco,bench_resets_cycles,58416
mcs_chan_eco,bench_row_hit_mbps,1100
mcs_chan_eco,bench_sustained_bound_mbps,923.2
mcs_chan_eco,bench_sustained_mbps,898.7
mcs_chan_eco,bench_windows_cycles,43518
mcs_chan_eco,bench_workload_cycles,9222
mcs_chan_eco,cell_area_um2,419357
mcs_chan_eco,changed_cells,76
mcs_chan_eco,core_area_um2,1.12466e+06
mcs_chan_eco,die_area_um2,1.17051e+06
mcs_chan_eco,excepted_endpoints,0
mcs_chan_eco,exceptions,2
mcs_chan_eco,hold_slack_ns,0.104562
mcs_chan_eco,period_ns,7.2727
mcs_chan_eco,power_mw,11.569
mcs_chan_eco,setup_slack_ns,0.214688
mcs_chan_eco,synth_cells,20316
mcs_chan_eco,timed_endpoints,17736
mcs_chan_eco,wire_length_um,1.40736e+06
mcs_top,bench_fit_cycles,68369
mcs_top,bench_init_cycles,39237
mcs_top,bench_latency_cycles,31167
mcs_top,bench_notice_cycles,19320
mcs_top,bench_order_cycles,17906
mcs_top,bench_owner_cycles,50127
mcs_top,bench_owner_hit_latency,8
mcs_top,bench_owner_short_window_carried,17
mcs_top,bench_random_cycles,8178
mcs_top,bench_refusals_cycles,67759
mcs_top,bench_resets_cycles,58416
mcs_top,bench_row_hit_mbps,1100
mcs_top,bench_sustained_bound_mbps,923.2
mcs_top,bench_sustained_mbps,898.7
mcs_top,bench_windows_cycles,33496
mcs_top,bench_workload_cycles,9222
mcs_top,cell_area_um2,139542
mcs_top,core_area_um2,8.3568e+06
mcs_top,die_area_um2,8.5857e+06
mcs_top,excepted_endpoints,2570
mcs_top,exceptions,20
mcs_top,hold_slack_ns,0.105257
mcs_top,max_delays_ns,37
mcs_top,period_ns,7.2727
mcs_top,power_mw,50.1961
mcs_top,setup_slack_ns,0.530496
mcs_top,synth_cells,5230
mcs_top,timed_endpoints,8280
mcs_top,wire_length_um,1.20884e+06
mcs_top_eco,bench_fit_cycles,68369
mcs_top_eco,bench_init_cycles,39237
mcs_top_eco,bench_latency_cycles,31167
mcs_top_eco,bench_notice_cycles,19320
mcs_top_eco,bench_order_cycles,17906
mcs_top_eco,bench_owner_cycles,50127
mcs_top_eco,bench_owner_hit_latency,8
mcs_top_eco,bench_owner_short_window_carried,17
mcs_top_eco,bench_random_cycles,8178
mcs_top_eco,bench_refusals_cycles,67759
mcs_top_eco,bench_resets_cycles,58416
mcs_top_eco,bench_row_hit_mbps,1100
mcs_top_eco,bench_sustained_bound_mbps,923.2
mcs_top_eco,bench_sustained_mbps,898.7
mcs_top_eco,bench_windows_cycles,43518
mcs_top_eco,bench_workload_cycles,9222
mcs_top_eco,cell_area_um2,139542
mcs_top_eco,core_area_um2,8.3568e+06
mcs_top_eco,die_area_um2,8.5857e+06
mcs_top_eco,excepted_endpoints,2570
mcs_top_eco,exceptions,20
mcs_top_eco,hold_slack_ns,0.105257
mcs_top_eco,max_delays_ns,37
mcs_top_eco,period_ns,7.2727
mcs_top_eco,power_mw,50.2515
mcs_top_eco,setup_slack_ns,0.530496
mcs_top_eco,synth_cells,5230
mcs_top_eco,timed_endpoints,8280
mcs_top_eco,wire_length_um,1.20884e+06
