name,figure,value
dfe_lane,bench_lookups_per_ns,8.9989
dfe_lane,bench_workload_end_ns,24107.5
dfe_lane,bench_workload_start_ns,21388
dfe_lane,cell_area_um2,965.473
dfe_lane,core_area_um2,16741.7
dfe_lane,die_area_um2,17148.8
dfe_lane,excepted_endpoints,0
dfe_lane,exceptions,1
dfe_lane,hold_slack_ns,0.00275
dfe_lane,period_ns,0.889
dfe_lane,power_mw,57.6519
dfe_lane,setup_slack_ns,0.056279
dfe_lane,synth_cells,6108
dfe_lane,timed_endpoints,6780
dfe_lane,wire_length_um,97537.6
dfe_lane-b0,bench_lookups_per_ns,8.9989
dfe_lane-b0,bench_workload_end_ns,24107.5
dfe_lane-b0,bench_workload_start_ns,21388
dfe_lane-b0,cell_area_um2,990.682
dfe_lane-b0,core_area_um2,16741.7
dfe_lane-b0,die_area_um2,17148.8
dfe_lane-b0,excepted_endpoints,0
dfe_lane-b0,exceptions,1
dfe_lane-b0,hold_slack_ns,0.005041
dfe_lane-b0,period_ns,0.889
dfe_lane-b0,power_mw,57.6956
dfe_lane-b0,setup_slack_ns,0.054945
dfe_lane-b0,synth_cells,6108
dfe_lane-b0,timed_endpoints,6780
dfe_lane-b0,wire_length_um,98188.7
dfe_top,bench_lookups_per_ns,8.9989
dfe_top,bench_workload_end_ns,24107.5
dfe_top,bench_workload_start_ns,21388
dfe_top,cell_area_um2,4072.27
dfe_top,core_area_um2,186862
dfe_top,die_area_um2,188782
dfe_top,excepted_endpoints,564
dfe_top,exceptions,18
dfe_top,hold_slack_ns,0.002011
dfe_top,max_delays_ns,0.889
dfe_top,multicycles,3
dfe_top,period_ns,0.889
dfe_top,power_mw,484.111
dfe_top,setup_slack_ns,0.005451
dfe_top,synth_cells,8537
dfe_top,timed_endpoints,18604
dfe_top,wire_length_um,870647
