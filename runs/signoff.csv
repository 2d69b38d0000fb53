name,figure,value
psr_lane,bench_resolutions_per_cycle,4
psr_lane,bench_workload_from_ns,10385.3
psr_lane,bench_workload_to_ns,14156.3
psr_lane,cell_area_um2,3664.55
psr_lane,core_area_um2,21966.1
psr_lane,die_area_um2,23369.1
psr_lane,excepted_endpoints,0
psr_lane,exceptions,2
psr_lane,hold_slack_ns,0.008295
psr_lane,period_ns,0.943
psr_lane,power_mw,78.7756
psr_lane,setup_slack_ns,0.043966
psr_lane,synth_cells,20171
psr_lane,timed_endpoints,19650
psr_lane,wire_length_um,240590
psr_lane_revb,bench_resolutions_per_cycle,4
psr_lane_revb,bench_workload_from_ns,10385.3
psr_lane_revb,bench_workload_to_ns,14156.3
psr_lane_revb,cell_area_um2,3664.55
psr_lane_revb,core_area_um2,21966.1
psr_lane_revb,die_area_um2,23369.1
psr_lane_revb,eco_added_moved_pct,0
psr_lane_revb,excepted_endpoints,0
psr_lane_revb,exceptions,2
psr_lane_revb,hold_slack_ns,0.008295
psr_lane_revb,period_ns,0.943
psr_lane_revb,power_mw,78.7756
psr_lane_revb,setup_slack_ns,0.043966
psr_lane_revb,synth_cells,20171
psr_lane_revb,timed_endpoints,19650
psr_lane_revb,wire_length_um,240590
psr_top,bench_resolutions_per_cycle,4
psr_top,bench_workload_from_ns,10385.3
psr_top,bench_workload_to_ns,14156.3
psr_top,cell_area_um2,1429.07
psr_top,core_area_um2,146272
psr_top,die_area_um2,151037
psr_top,excepted_endpoints,1728
psr_top,exceptions,14
psr_top,hold_slack_ns,0.006676
psr_top,max_delays_ns,0.943
psr_top,period_ns,0.943
psr_top,power_mw,336.703
psr_top,resolutions_per_ns,4.24178
psr_top,setup_slack_ns,0.157604
psr_top,synth_cells,5945
psr_top,timed_endpoints,9172
psr_top,wire_length_um,194421
psr_top_revb,bench_resolutions_per_cycle,4
psr_top_revb,bench_workload_from_ns,10385.3
psr_top_revb,bench_workload_to_ns,14156.3
psr_top_revb,cell_area_um2,1451.48
psr_top_revb,core_area_um2,146272
psr_top_revb,die_area_um2,151037
psr_top_revb,eco_added_moved_pct,1.86237
psr_top_revb,excepted_endpoints,1728
psr_top_revb,exceptions,14
psr_top_revb,hold_slack_ns,0.006676
psr_top_revb,max_delays_ns,0.943
psr_top_revb,period_ns,0.943
psr_top_revb,power_mw,336.894
psr_top_revb,resolutions_per_ns,4.24178
psr_top_revb,setup_slack_ns,0.045104
psr_top_revb,synth_cells,5945
psr_top_revb,timed_endpoints,9172
psr_top_revb,wire_length_um,215014
