name,figure,value
dfu,bench_hit_accepts_per_cycle,1
dfu,bench_hit_stage_cycles,10
dfu,bench_issue_cycles,4
dfu,bench_miss_entries,24
dfu,bench_miss_line_cycles,8.36
dfu,bench_window_end_ns,4989.5
dfu,bench_window_start_ns,1353.5
dfu,cell_area_um2,6310.19
dfu,core_area_um2,24787.4
dfu,die_area_um2,26206.2
dfu,die_aspect,1.6
dfu,excepted_endpoints,8698
dfu,exceptions,15
dfu,hold_slack_ns,0.014191
dfu,max_delays_ns,15.909
dfu,miss_round_trip_cycles,200.64
dfu,period_ns,0.909
dfu,power_mw,55.0225
dfu,setup_slack_ns,0.010477
dfu,synth_cells,32492
dfu,timed_endpoints,55183
dfu,wire_length_um,378389
dfu_1200mhz,bench_hit_accepts_per_cycle,1
dfu_1200mhz,bench_hit_stage_cycles,10
dfu_1200mhz,bench_issue_cycles,4
dfu_1200mhz,bench_miss_entries,24
dfu_1200mhz,bench_miss_line_cycles,8.36
dfu_1200mhz,bench_window_end_ns,4583.2
dfu_1200mhz,bench_window_start_ns,1251.2
dfu_1200mhz,cell_area_um2,6230.53
dfu_1200mhz,core_area_um2,21265.8
dfu_1200mhz,die_area_um2,22581.5
dfu_1200mhz,die_aspect,1.6
dfu_1200mhz,excepted_endpoints,8704
dfu_1200mhz,exceptions,15
dfu_1200mhz,hold_slack_ns,0.008347
dfu_1200mhz,max_delays_ns,15.833
dfu_1200mhz,miss_round_trip_cycles,200.64
dfu_1200mhz,period_ns,0.833
dfu_1200mhz,power_mw,60.4224
dfu_1200mhz,setup_slack_ns,0.02066
dfu_1200mhz,synth_cells,32126
dfu_1200mhz,timed_endpoints,55187
dfu_1200mhz,wire_length_um,384242
dfu_2_2,bench_hit_accepts_per_cycle,1
dfu_2_2,bench_hit_stage_cycles,10
dfu_2_2,bench_issue_cycles,4
dfu_2_2,bench_miss_entries,24
dfu_2_2,bench_miss_line_cycles,8.36
dfu_2_2,bench_window_end_ns,4583.2
dfu_2_2,bench_window_start_ns,1251.2
dfu_2_2,cell_area_um2,6126.85
dfu_2_2,core_area_um2,21265.8
dfu_2_2,die_area_um2,22581.5
dfu_2_2,die_aspect,1.6
dfu_2_2,excepted_endpoints,8904
dfu_2_2,exceptions,14
dfu_2_2,hold_slack_ns,0.00975
dfu_2_2,max_delays_ns,15.833
dfu_2_2,miss_round_trip_cycles,200.64
dfu_2_2,period_ns,0.833
dfu_2_2,power_mw,60.2329
dfu_2_2,setup_slack_ns,0.021392
dfu_2_2,synth_cells,32045
dfu_2_2,timed_endpoints,55423
dfu_2_2,wire_length_um,390134
dfu_compact,bench_hit_accepts_per_cycle,1
dfu_compact,bench_hit_stage_cycles,10
dfu_compact,bench_issue_cycles,4
dfu_compact,bench_miss_entries,24
dfu_compact,bench_miss_line_cycles,8.36
dfu_compact,bench_window_end_ns,4989.5
dfu_compact,bench_window_start_ns,1353.5
dfu_compact,cell_area_um2,6059.17
dfu_compact,core_area_um2,21265.8
dfu_compact,die_area_um2,22581.5
dfu_compact,die_aspect,1.6
dfu_compact,excepted_endpoints,8674
dfu_compact,exceptions,15
dfu_compact,hold_slack_ns,0.008163
dfu_compact,max_delays_ns,15.909
dfu_compact,miss_round_trip_cycles,200.64
dfu_compact,period_ns,0.909
dfu_compact,power_mw,55.0908
dfu_compact,setup_slack_ns,0.018916
dfu_compact,synth_cells,32644
dfu_compact,timed_endpoints,55171
dfu_compact,wire_length_um,383197
dfu_eco,bench_hit_accepts_per_cycle,1
dfu_eco,bench_hit_stage_cycles,10
dfu_eco,bench_issue_cycles,4
dfu_eco,bench_miss_entries,24
dfu_eco,bench_miss_line_cycles,8.36
dfu_eco,bench_window_end_ns,4989.5
dfu_eco,bench_window_start_ns,1353.5
dfu_eco,cell_area_um2,6310.19
dfu_eco,core_area_um2,24787.4
dfu_eco,die_area_um2,26206.2
dfu_eco,die_aspect,1.6
dfu_eco,excepted_endpoints,8698
dfu_eco,exceptions,15
dfu_eco,hold_slack_ns,0.014191
dfu_eco,max_delays_ns,15.909
dfu_eco,miss_round_trip_cycles,200.64
dfu_eco,period_ns,0.909
dfu_eco,power_mw,55.0287
dfu_eco,setup_slack_ns,0.010472
dfu_eco,synth_cells,32644
dfu_eco,timed_endpoints,55183
dfu_eco,wire_length_um,378759
