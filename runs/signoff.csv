name,figure,value
lane,bench_cycles_per_block,64
lane,bench_verdict_latency_cycles,225
lane,cell_area_um2,7304.84
lane,core_area_um2,17064.2
lane,die_area_um2,17150.6
lane,excepted_endpoints,0
lane,exceptions,3
lane,hold_slack_ns,0.012062
lane,period_ns,0.714
lane,power_mw,170.931
lane,setup_slack_ns,0.036108
lane,synth_cells,39873
lane,timed_endpoints,58743
lane,wire_length_um,217661
lane_1500,bench_cycles_per_block,64
lane_1500,bench_verdict_latency_cycles,225
lane_1500,cell_area_um2,7263.52
lane_1500,core_area_um2,17064.2
lane_1500,die_area_um2,17150.6
lane_1500,excepted_endpoints,0
lane_1500,exceptions,3
lane_1500,hold_slack_ns,0.012742
lane_1500,period_ns,0.666
lane_1500,power_mw,182.936
lane_1500,setup_slack_ns,0.031203
lane_1500,synth_cells,39595
lane_1500,timed_endpoints,58743
lane_1500,wire_length_um,215525
lane_1500_rev2,bench_cycles_per_block,64
lane_1500_rev2,bench_verdict_latency_cycles,225
lane_1500_rev2,cell_area_um2,7263.52
lane_1500_rev2,core_area_um2,17064.2
lane_1500_rev2,die_area_um2,17150.6
lane_1500_rev2,excepted_endpoints,0
lane_1500_rev2,exceptions,3
lane_1500_rev2,hold_slack_ns,0.012742
lane_1500_rev2,period_ns,0.666
lane_1500_rev2,power_mw,182.937
lane_1500_rev2,setup_slack_ns,0.03241
lane_1500_rev2,synth_cells,39586
lane_1500_rev2,timed_endpoints,58743
lane_1500_rev2,wire_length_um,216905
lane_eco,bench_cycles_per_block,64
lane_eco,bench_verdict_latency_cycles,225
lane_eco,cell_area_um2,7304.84
lane_eco,core_area_um2,17064.2
lane_eco,die_area_um2,17150.6
lane_eco,excepted_endpoints,0
lane_eco,exceptions,3
lane_eco,hold_slack_ns,0.012173
lane_eco,period_ns,0.714
lane_eco,power_mw,171.082
lane_eco,setup_slack_ns,0.021421
lane_eco,synth_cells,39873
lane_eco,timed_endpoints,58743
lane_eco,wire_length_um,217661
lane_w4,bench_cycles_per_block,96
lane_w4,bench_reach_random_h0_max,126
lane_w4,bench_reach_random_h0_min,125
lane_w4,bench_reach_random_h1_max,13
lane_w4,bench_reach_random_h1_min,11
lane_w4,bench_reach_random_repeats_max,120
lane_w4,bench_reach_random_repeats_min,90
lane_w4,bench_reach_repeats_bound,1020
lane_w4,bench_reach_structured_h0_max,127
lane_w4,bench_reach_structured_h0_min,0
lane_w4,bench_reach_structured_h1_max,32
lane_w4,bench_reach_structured_h1_min,0
lane_w4,bench_reach_structured_repeats_max,1020
lane_w4,bench_reach_structured_repeats_min,53
lane_w4,bench_verdict_latency_cycles,353
lane_w4,cell_area_um2,4698.2
lane_w4,core_area_um2,10368.9
lane_w4,die_area_um2,10436.2
lane_w4,excepted_endpoints,0
lane_w4,exceptions,3
lane_w4,hold_slack_ns,0.010907
lane_w4,period_ns,0.714
lane_w4,power_mw,89.6648
lane_w4,setup_slack_ns,0.037529
lane_w4,synth_cells,25173
lane_w4,timed_endpoints,37009
lane_w4,wire_length_um,127424
prescreen,bench_cycles_per_block,64
prescreen,bench_verdict_latency_cycles,225
prescreen,cell_area_um2,3633.89
prescreen,core_area_um2,184288
prescreen,die_area_um2,186245
prescreen,excepted_endpoints,11201
prescreen,exceptions,9
prescreen,hold_slack_ns,0.017163
prescreen,max_delays_ns,40.1892
prescreen,period_ns,0.714
prescreen,power_mw,740.15
prescreen,setup_slack_ns,0.060261
prescreen,synth_cells,15637
prescreen,timed_endpoints,27168
prescreen,wire_length_um,325685
prescreen_1500,bench_cycles_per_block,64
prescreen_1500,bench_verdict_latency_cycles,225
prescreen_1500,cell_area_um2,3727.39
prescreen_1500,core_area_um2,184288
prescreen_1500,die_area_um2,186245
prescreen_1500,excepted_endpoints,11201
prescreen_1500,exceptions,9
prescreen_1500,hold_slack_ns,0.017416
prescreen_1500,max_delays_ns,40.1035
prescreen_1500,period_ns,0.666
prescreen_1500,power_mw,792.37
prescreen_1500,setup_slack_ns,0.011204
prescreen_1500,synth_cells,15822
prescreen_1500,timed_endpoints,27168
prescreen_1500,wire_length_um,328810
prescreen_1500_rev2,bench_cycles_per_block,64
prescreen_1500_rev2,bench_verdict_latency_cycles,225
prescreen_1500_rev2,cell_area_um2,3727.39
prescreen_1500_rev2,core_area_um2,184288
prescreen_1500_rev2,die_area_um2,186245
prescreen_1500_rev2,excepted_endpoints,11201
prescreen_1500_rev2,exceptions,9
prescreen_1500_rev2,hold_slack_ns,0.017416
prescreen_1500_rev2,max_delays_ns,40.1036
prescreen_1500_rev2,period_ns,0.666
prescreen_1500_rev2,power_mw,792.376
prescreen_1500_rev2,setup_slack_ns,0.011196
prescreen_1500_rev2,synth_cells,15747
prescreen_1500_rev2,timed_endpoints,27168
prescreen_1500_rev2,wire_length_um,328883
prescreen_eco,bench_cycles_per_block,64
prescreen_eco,bench_verdict_latency_cycles,225
prescreen_eco,cell_area_um2,3633.89
prescreen_eco,core_area_um2,184288
prescreen_eco,die_area_um2,186245
prescreen_eco,excepted_endpoints,11201
prescreen_eco,exceptions,9
prescreen_eco,hold_slack_ns,0.01736
prescreen_eco,max_delays_ns,40.2304
prescreen_eco,period_ns,0.714
prescreen_eco,power_mw,741.2
prescreen_eco,setup_slack_ns,0.047066
prescreen_eco,synth_cells,15637
prescreen_eco,timed_endpoints,27168
prescreen_eco,wire_length_um,325684
prescreen_w4,bench_cycles_per_block,96
prescreen_w4,bench_reach_random_h0_max,126
prescreen_w4,bench_reach_random_h0_min,125
prescreen_w4,bench_reach_random_h1_max,13
prescreen_w4,bench_reach_random_h1_min,11
prescreen_w4,bench_reach_random_repeats_max,120
prescreen_w4,bench_reach_random_repeats_min,90
prescreen_w4,bench_reach_repeats_bound,1020
prescreen_w4,bench_reach_structured_h0_max,127
prescreen_w4,bench_reach_structured_h0_min,0
prescreen_w4,bench_reach_structured_h1_max,32
prescreen_w4,bench_reach_structured_h1_min,0
prescreen_w4,bench_reach_structured_repeats_max,1020
prescreen_w4,bench_reach_structured_repeats_min,53
prescreen_w4,bench_verdict_latency_cycles,353
prescreen_w4,cell_area_um2,4559.47
prescreen_w4,core_area_um2,108043
prescreen_w4,die_area_um2,109520
prescreen_w4,excepted_endpoints,13145
prescreen_w4,exceptions,9
prescreen_w4,hold_slack_ns,0.017425
prescreen_w4,max_delays_ns,40.2513
prescreen_w4,period_ns,0.714
prescreen_w4,power_mw,415.674
prescreen_w4,setup_slack_ns,0.029819
prescreen_w4,synth_cells,18943
prescreen_w4,timed_endpoints,31772
prescreen_w4,wire_length_um,310685
