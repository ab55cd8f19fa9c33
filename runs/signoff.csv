name,figure,value
dcmp,bench_copy_window_cycles,5
dcmp,bench_far10_bytes_per_cycle,5.57
dcmp,bench_lane_bytes_per_cycle,7.94
dcmp,bench_page_cycles,128
dcmp,bench_short_token_bytes_per_cycle,6.74
dcmp,bench_sparse_page_cycles,128
dcmp,cell_area_um2,7094.25
dcmp,core_area_um2,74114.4
dcmp,die_area_um2,74541.8
dcmp,excepted_endpoints,264
dcmp,exceptions,13
dcmp,hold_slack_ns,0.005165
dcmp,max_delays_ns,1
dcmp,period_ns,1
dcmp,power_mw,337.967
dcmp,setup_slack_ns,0.01136
dcmp,synth_cells,44309
dcmp,timed_endpoints,41482
dcmp,wire_length_um,444265
dcmp_lane,bench_copy_window_cycles,5
dcmp_lane,bench_far10_bytes_per_cycle,5.57
dcmp_lane,bench_lane_bytes_per_cycle,7.94
dcmp_lane,bench_page_cycles,128
dcmp_lane,bench_short_token_bytes_per_cycle,6.74
dcmp_lane,bench_sparse_page_cycles,128
dcmp_lane,cell_area_um2,5065.66
dcmp_lane,core_area_um2,11545.7
dcmp_lane,die_area_um2,12019.5
dcmp_lane,excepted_endpoints,0
dcmp_lane,exceptions,2
dcmp_lane,hold_slack_ns,0.009884
dcmp_lane,period_ns,1
dcmp_lane,power_mw,61.735
dcmp_lane,setup_slack_ns,0.028606
dcmp_lane,synth_cells,37750
dcmp_lane,timed_endpoints,18462
dcmp_lane,wire_length_um,256416
