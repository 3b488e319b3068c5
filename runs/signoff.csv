name,figure,value
mcs_chan,bench_fit_cycles,53793
mcs_chan,bench_init_cycles,39226
mcs_chan,bench_latency_cycles,31167
mcs_chan,bench_notice_cycles,19320
mcs_chan,bench_order_cycles,17906
mcs_chan,bench_owner_cycles,36606
mcs_chan,bench_owner_hit_latency,8
mcs_chan,bench_owner_short_window_carried,22
mcs_chan,bench_random_cycles,9070
mcs_chan,bench_refusals_cycles,67759
mcs_chan,bench_resets_cycles,58449
mcs_chan,bench_row_hit_mbps,1100
mcs_chan,bench_sustained_bound_mbps,923.2
mcs_chan,bench_sustained_mbps,898.7
mcs_chan,bench_windows_cycles,33496
mcs_chan,bench_workload_cycles,9222
mcs_chan,cell_area_um2,416073
mcs_chan,core_area_um2,1.12466e+06
mcs_chan,die_area_um2,1.17051e+06
mcs_chan,excepted_endpoints,0
mcs_chan,exceptions,2
mcs_chan,hold_slack_ns,0.072689
mcs_chan,period_ns,7.2727
mcs_chan,power_mw,11.4771
mcs_chan,setup_slack_ns,0.201519
mcs_chan,synth_cells,20258
mcs_chan,timed_endpoints,17718
mcs_chan,wire_length_um,1.39932e+06
mcs_chan_eco,bench_fit_cycles,53793
mcs_chan_eco,bench_init_cycles,39226
mcs_chan_eco,bench_latency_cycles,31167
mcs_chan_eco,bench_notice_cycles,19320
mcs_chan_eco,bench_order_cycles,17906
mcs_chan_eco,bench_owner_cycles,36606
mcs_chan_eco,bench_owner_hit_latency,8
mcs_chan_eco,bench_owner_short_window_carried,22
mcs_chan_eco,bench_random_cycles,9070
mcs_chan_eco,bench_refusals_cycles,67759
mcs_chan_eco,bench_resets_cycles,58449
mcs_chan_eco,bench_row_hit_mbps,1100
mcs_chan_eco,bench_sustained_bound_mbps,923.2
mcs_chan_eco,bench_sustained_mbps,898.7
mcs_chan_eco,bench_windows_cycles,43518
mcs_chan_eco,bench_workload_cycles,9222
mcs_chan_eco,cell_area_um2,417058
mcs_chan_eco,changed_cells,75
mcs_chan_eco,core_area_um2,1.12466e+06
mcs_chan_eco,die_area_um2,1.17051e+06
mcs_chan_eco,excepted_endpoints,0
mcs_chan_eco,exceptions,2
mcs_chan_eco,hold_slack_ns,0.072689
mcs_chan_eco,period_ns,7.2727
mcs_chan_eco,power_mw,11.4955
mcs_chan_eco,setup_slack_ns,0.201513
mcs_chan_eco,synth_cells,20440
mcs_chan_eco,timed_endpoints,17718
mcs_chan_eco,wire_length_um,1.40814e+06
mcs_top,bench_fit_cycles,26345
mcs_top,bench_init_cycles,39237
mcs_top,bench_latency_cycles,31167
mcs_top,bench_notice_cycles,19320
mcs_top,bench_order_cycles,17906
mcs_top,bench_owner_cycles,36199
mcs_top,bench_owner_hit_latency,8
mcs_top,bench_owner_short_window_carried,17
mcs_top,bench_random_cycles,8178
mcs_top,bench_refusals_cycles,57088
mcs_top,bench_resets_cycles,58416
mcs_top,bench_row_hit_mbps,1100
mcs_top,bench_sustained_bound_mbps,923.2
mcs_top,bench_sustained_mbps,898.7
mcs_top,bench_windows_cycles,33496
mcs_top,bench_workload_cycles,9222
mcs_top,cell_area_um2,140001
mcs_top,core_area_um2,8.3568e+06
mcs_top,die_area_um2,8.5857e+06
mcs_top,excepted_endpoints,2570
mcs_top,exceptions,20
mcs_top,hold_slack_ns,0.025612
mcs_top,max_delays_ns,37
mcs_top,period_ns,7.2727
mcs_top,power_mw,49.1626
mcs_top,setup_slack_ns,0.605926
mcs_top,synth_cells,5181
mcs_top,timed_endpoints,8280
mcs_top,wire_length_um,1.23077e+06
mcs_top_eco,bench_fit_cycles,46934
mcs_top_eco,bench_init_cycles,39226
mcs_top_eco,bench_latency_cycles,31167
mcs_top_eco,bench_notice_cycles,19320
mcs_top_eco,bench_order_cycles,17906
mcs_top_eco,bench_owner_cycles,36606
mcs_top_eco,bench_owner_hit_latency,8
mcs_top_eco,bench_owner_short_window_carried,22
mcs_top_eco,bench_random_cycles,9070
mcs_top_eco,bench_refusals_cycles,67759
mcs_top_eco,bench_resets_cycles,58449
mcs_top_eco,bench_row_hit_mbps,1100
mcs_top_eco,bench_sustained_bound_mbps,923.2
mcs_top_eco,bench_sustained_mbps,898.7
mcs_top_eco,bench_windows_cycles,43518
mcs_top_eco,bench_workload_cycles,9222
mcs_top_eco,cell_area_um2,140799
mcs_top_eco,core_area_um2,8.3568e+06
mcs_top_eco,die_area_um2,8.5857e+06
mcs_top_eco,excepted_endpoints,2570
mcs_top_eco,exceptions,20
mcs_top_eco,hold_slack_ns,0.078385
mcs_top_eco,max_delays_ns,37
mcs_top_eco,period_ns,7.2727
mcs_top_eco,power_mw,49.8831
mcs_top_eco,setup_slack_ns,0.846503
mcs_top_eco,synth_cells,5237
mcs_top_eco,timed_endpoints,8280
mcs_top_eco,wire_length_um,1.2292e+06
