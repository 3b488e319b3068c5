name,figure,value
mcs_chan,bench_fit_cycles,15341
mcs_chan,bench_init_cycles,23265
mcs_chan,bench_latency_cycles,10963
mcs_chan,bench_notice_cycles,19304
mcs_chan,bench_order_cycles,7539
mcs_chan,bench_owner_cycles,11885
mcs_chan,bench_owner_hit_latency,8
mcs_chan,bench_random_cycles,8958
mcs_chan,bench_refusals_cycles,29215
mcs_chan,bench_resets_cycles,25801
mcs_chan,bench_row_hit_mbps,1100
mcs_chan,bench_sustained_bound_mbps,923.2
mcs_chan,bench_sustained_mbps,898.7
mcs_chan,bench_windows_cycles,16576
mcs_chan,bench_workload_cycles,9203
mcs_chan,cell_area_um2,393280
mcs_chan,core_area_um2,1.12466e+06
mcs_chan,die_area_um2,1.17051e+06
mcs_chan,excepted_endpoints,0
mcs_chan,exceptions,2
mcs_chan,hold_slack_ns,0.077925
mcs_chan,period_ns,7.2727
mcs_chan,power_mw,17.3568
mcs_chan,setup_slack_ns,0.322399
mcs_chan,synth_cells,19470
mcs_chan,timed_endpoints,17452
mcs_chan,wire_length_um,1.34434e+06
