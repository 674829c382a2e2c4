name,figure,value
rqd_decider,bench_actions_per_cycle,1
rqd_decider,bench_cycles,9045
rqd_decider,bench_idle_end_ns,7482.2
rqd_decider,bench_idle_start_ns,5542.8
rqd_decider,bench_lane_messages_per_cycle,1
rqd_decider,bench_workload_end_ns,7859.4
rqd_decider,bench_workload_start_ns,5921
rqd_decider,cell_area_um2,2918.57
rqd_decider,core_area_um2,4862.49
rqd_decider,die_area_um2,5055.18
rqd_decider,excepted_endpoints,0
rqd_decider,exceptions,1
rqd_decider,hold_slack_ns,0.003922
rqd_decider,period_ns,0.969697
rqd_decider,power_mw,4.47128
rqd_decider,setup_slack_ns,0.027627
rqd_decider,synth_cells,20847
rqd_decider,timed_endpoints,10444
rqd_decider,wire_length_um,71656.4
rqd_lane,bench_actions_per_cycle,1
rqd_lane,bench_cycles,9045
rqd_lane,bench_idle_end_ns,7482.2
rqd_lane,bench_idle_start_ns,5542.8
rqd_lane,bench_lane_messages_per_cycle,1
rqd_lane,bench_workload_end_ns,7859.4
rqd_lane,bench_workload_start_ns,5921
rqd_lane,cell_area_um2,3627.27
rqd_lane,core_area_um2,9891.07
rqd_lane,die_area_um2,10178.5
rqd_lane,excepted_endpoints,0
rqd_lane,exceptions,1
rqd_lane,hold_slack_ns,0.005767
rqd_lane,period_ns,0.969697
rqd_lane,power_mw,40.0945
rqd_lane,setup_slack_ns,0.019679
rqd_lane,synth_cells,29062
rqd_lane,timed_endpoints,20274
rqd_lane,wire_length_um,163234
rqd_top,bench_actions_per_cycle,1
rqd_top,bench_cycles,9045
rqd_top,bench_idle_end_ns,7482.2
rqd_top,bench_idle_start_ns,5542.8
rqd_top,bench_lane_messages_per_cycle,1
rqd_top,bench_workload_end_ns,7859.4
rqd_top,bench_workload_start_ns,5921
rqd_top,cell_area_um2,4779.02
rqd_top,core_area_um2,60103.4
rqd_top,die_area_um2,60103.4
rqd_top,excepted_endpoints,13334
rqd_top,exceptions,7
rqd_top,hold_slack_ns,0.005422
rqd_top,max_delays_ns,10.9697
rqd_top,period_ns,0.969697
rqd_top,power_mw,169.266
rqd_top,setup_slack_ns,0.012688
rqd_top,synth_cells,27796
rqd_top,timed_endpoints,32277
rqd_top,wire_length_um,322062
