name,figure,value
cse_slice,bench_cycles,3420
cse_slice,bench_power_end_ns,1227
cse_slice,bench_power_start_ns,39.6
cse_slice,bench_slice_beat_to_free_cycles,1
cse_slice,bench_slice_beat_to_free_cycles_inlist,1
cse_slice,bench_slice_beat_to_result_cycles,9
cse_slice,bench_slice_beat_to_result_cycles_inlist,9
cse_slice,bench_slice_bist_cycles,2567
cse_slice,bench_slice_w10_codes_per_cycle,12.8
cse_slice,bench_slice_w1_beat_to_result_cycles,9
cse_slice,bench_slice_w1_codes_per_cycle,56.889
cse_slice,bench_slice_w2_beat_to_result_cycles,9
cse_slice,bench_slice_w2_codes_per_cycle,51.2
cse_slice,bench_slice_w32_codes_per_cycle,4
cse_slice,bench_slice_w4_codes_per_cycle,16
cse_slice,bench_slice_w8_codes_per_cycle,16.171
cse_slice,bench_slice_w8_lost_scan_cycles,0
cse_slice,bench_slice_w9_codes_per_cycle,14.222
cse_slice,bench_slice_workload_codes_per_cycle,15.933
cse_slice,bench_slice_workload_ring_beats,840
cse_slice,bench_table_w1_power_end_ns,3696.7
cse_slice,bench_table_w1_power_start_ns,2411.5
cse_slice,cell_area_um2,6993.5
cse_slice,core_area_um2,18438.5
cse_slice,die_area_um2,19279.2
cse_slice,excepted_endpoints,32
cse_slice,exceptions,11
cse_slice,hold_slack_ns,0.00966
cse_slice,period_ns,0.714
cse_slice,power_mw,52.0276
cse_slice,setup_slack_ns,0.010014
cse_slice,synth_cells,36610
cse_slice,timed_endpoints,64228
cse_slice,wire_length_um,493193
cse_top,bench_back_to_back_gbps,179.27
cse_top,bench_power_end_ns,2727.2
cse_top,bench_power_start_ns,2198.1
cse_top,bench_scan_gbps,179.27
cse_top,bench_sustained_backlog_beats_first_half,65
cse_top,bench_sustained_backlog_beats_second_half,65
cse_top,bench_sustained_cycles,2164
cse_top,bench_sustained_ready_stall_cycles,122
cse_top,bench_sustained_words,504
cse_top,bench_w9_codes_per_cycle,14.222
cse_top,cell_area_um2,5419.56
cse_top,core_area_um2,117045
cse_top,die_area_um2,119678
cse_top,excepted_endpoints,2008
cse_top,exceptions,67
cse_top,hold_slack_ns,0.010001
cse_top,max_delays_ns,34.714
cse_top,period_ns,0.714
cse_top,power_mw,252.121
cse_top,setup_slack_ns,0.010064
cse_top,synth_cells,27385
cse_top,timed_endpoints,62240
cse_top,wire_length_um,601505
