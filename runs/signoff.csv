name,figure,value
psr_lane,bench_resolutions_per_cycle,4
psr_lane,bench_workload_from_ns,10385.3
psr_lane,bench_workload_to_ns,14156.3
psr_lane,cell_area_um2,3960.34
psr_lane,core_area_um2,21966.1
psr_lane,die_area_um2,23369.1
psr_lane,excepted_endpoints,0
psr_lane,exceptions,2
psr_lane,hold_slack_ns,0.010446
psr_lane,period_ns,0.943
psr_lane,power_mw,78.4834
psr_lane,setup_slack_ns,0.01103
psr_lane,synth_cells,21013
psr_lane,timed_endpoints,19458
psr_lane,wire_length_um,241470
