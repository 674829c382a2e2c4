name,figure,value
rqd_lane,bench_actions_per_cycle,1
rqd_lane,bench_cycles,9045
rqd_lane,bench_idle_end_ns,7482.2
rqd_lane,bench_idle_start_ns,5542.8
rqd_lane,bench_lane_messages_per_cycle,1
rqd_lane,bench_workload_end_ns,7859.4
rqd_lane,bench_workload_start_ns,5921
rqd_lane,cell_area_um2,3633.66
rqd_lane,core_area_um2,10237.3
rqd_lane,die_area_um2,10531.2
rqd_lane,excepted_endpoints,0
rqd_lane,exceptions,2
rqd_lane,hold_slack_ns,0.001306
rqd_lane,period_ns,0.969697
rqd_lane,power_mw,40.1107
rqd_lane,setup_slack_ns,0.011939
rqd_lane,synth_cells,29062
rqd_lane,timed_endpoints,16418
rqd_lane,wire_length_um,163878
