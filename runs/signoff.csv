name,figure,value
dcmp,bench_bank_pair_4_5_bytes_per_cycle,8
dcmp,bench_bank_pair_4_5_page_cycles,128
dcmp,bench_bank_pair_far8_bytes_per_cycle,8
dcmp,bench_bank_pair_far8_page_cycles,128
dcmp,bench_copy_window_cycles,5
dcmp,bench_far10_bytes_per_cycle,8
dcmp,bench_far_aligned_bytes_per_cycle,8
dcmp,bench_far_aligned_page_cycles,128.1
dcmp,bench_lane_bytes_per_cycle,8
dcmp,bench_long_stall_lane_bytes_per_cycle,8
dcmp,bench_page_cycles,128
dcmp,bench_short_token_bytes_per_cycle,8
dcmp,bench_sparse_page_cycles,128
dcmp,bench_stalled_lane_bytes_per_cycle,8
dcmp,cell_area_um2,13095.4
dcmp,core_area_um2,112342
dcmp,die_area_um2,112927
dcmp,excepted_endpoints,264
dcmp,exceptions,13
dcmp,hold_slack_ns,0.007594
dcmp,max_delays_ns,1
dcmp,period_ns,1
dcmp,power_mw,391.62
dcmp,setup_slack_ns,0.023309
dcmp,synth_cells,85415
dcmp,timed_endpoints,67826
dcmp,wire_length_um,780110
dcmp_lane,bench_bank_pair_4_5_bytes_per_cycle,8
dcmp_lane,bench_bank_pair_4_5_page_cycles,128
dcmp_lane,bench_bank_pair_far8_bytes_per_cycle,8
dcmp_lane,bench_bank_pair_far8_page_cycles,128
dcmp_lane,bench_copy_window_cycles,5
dcmp_lane,bench_far10_bytes_per_cycle,8
dcmp_lane,bench_far_aligned_bytes_per_cycle,8
dcmp_lane,bench_far_aligned_page_cycles,128.1
dcmp_lane,bench_lane_bytes_per_cycle,8
dcmp_lane,bench_long_stall_lane_bytes_per_cycle,8
dcmp_lane,bench_page_cycles,128
dcmp_lane,bench_short_token_bytes_per_cycle,8
dcmp_lane,bench_sparse_page_cycles,128
dcmp_lane,bench_stalled_lane_bytes_per_cycle,8
dcmp_lane,cell_area_um2,8458.82
dcmp_lane,core_area_um2,16857.2
dcmp_lane,die_area_um2,17454.5
dcmp_lane,excepted_endpoints,0
dcmp_lane,exceptions,2
dcmp_lane,hold_slack_ns,0.001756
dcmp_lane,period_ns,1
dcmp_lane,power_mw,70.4602
dcmp_lane,setup_slack_ns,0.005664
dcmp_lane,synth_cells,58186
dcmp_lane,timed_endpoints,33242
dcmp_lane,wire_length_um,456463
