name,figure,value
irb_host,bench_headers_per_cycle,3.279
irb_host,bench_idle_end_ns,19942.6
irb_host,bench_idle_start_ns,18056.6
irb_host,bench_latency_cycles,12
irb_host,bench_load_end_ns,18037.7
irb_host,bench_load_start_ns,12379.7
irb_host,cell_area_um2,3793.57
irb_host,core_area_um2,149046
irb_host,die_area_um2,149046
irb_host,excepted_endpoints,10
irb_host,exceptions,7
irb_host,hold_slack_ns,0.008988
irb_host,max_delays_ns,2.829
irb_host,period_ns,0.943
irb_host,power_mw,187.546
irb_host,setup_slack_ns,0.014724
irb_host,synth_cells,11549
irb_host,timed_endpoints,25048
irb_host,wire_length_um,826581
irb_host_1200,bench_headers_per_cycle,3.279
irb_host_1200,bench_idle_end_ns,17616.3
irb_host_1200,bench_idle_start_ns,15950.3
irb_host_1200,bench_latency_cycles,12
irb_host_1200,bench_load_end_ns,15933.6
irb_host_1200,bench_load_start_ns,10935.6
irb_host_1200,cell_area_um2,3917.91
irb_host_1200,core_area_um2,149046
irb_host_1200,die_area_um2,149046
irb_host_1200,excepted_endpoints,10
irb_host_1200,exceptions,7
irb_host_1200,hold_slack_ns,0.008223
irb_host_1200,max_delays_ns,2.499
irb_host_1200,period_ns,0.833
irb_host_1200,power_mw,212.956
irb_host_1200,setup_slack_ns,0.01785
irb_host_1200,synth_cells,11369
irb_host_1200,timed_endpoints,25048
irb_host_1200,wire_length_um,858482
irb_host_1200_axi,bench_headers_per_cycle,3.279
irb_host_1200_axi,bench_idle_end_ns,17616.3
irb_host_1200_axi,bench_idle_start_ns,15950.3
irb_host_1200_axi,bench_latency_cycles,12
irb_host_1200_axi,bench_load_end_ns,15933.6
irb_host_1200_axi,bench_load_start_ns,10935.6
irb_host_1200_axi,cell_area_um2,3917.91
irb_host_1200_axi,core_area_um2,149046
irb_host_1200_axi,die_area_um2,149046
irb_host_1200_axi,excepted_endpoints,14
irb_host_1200_axi,exceptions,7
irb_host_1200_axi,hold_slack_ns,0.008223
irb_host_1200_axi,max_delays_ns,2.499
irb_host_1200_axi,period_ns,0.833
irb_host_1200_axi,power_mw,212.957
irb_host_1200_axi,setup_slack_ns,0.019221
irb_host_1200_axi,synth_cells,11387
irb_host_1200_axi,timed_endpoints,25048
irb_host_1200_axi,wire_length_um,858753
irb_host_2way,bench_headers_per_cycle,3.258
irb_host_2way,bench_idle_end_ns,17509.6
irb_host_2way,bench_idle_start_ns,15623.6
irb_host_2way,bench_latency_cycles,12
irb_host_2way,bench_load_end_ns,15602.9
irb_host_2way,bench_load_start_ns,9944.88
irb_host_2way,cell_area_um2,3764.47
irb_host_2way,core_area_um2,127980
irb_host_2way,die_area_um2,127980
irb_host_2way,excepted_endpoints,10
irb_host_2way,exceptions,7
irb_host_2way,hold_slack_ns,0.009891
irb_host_2way,max_delays_ns,2.829
irb_host_2way,period_ns,0.943
irb_host_2way,power_mw,152.926
irb_host_2way,setup_slack_ns,0.018877
irb_host_2way,synth_cells,11369
irb_host_2way,timed_endpoints,25048
irb_host_2way,wire_length_um,785987
irb_host_2way_axi,bench_headers_per_cycle,3.258
irb_host_2way_axi,bench_idle_end_ns,17509.6
irb_host_2way_axi,bench_idle_start_ns,15623.6
irb_host_2way_axi,bench_latency_cycles,12
irb_host_2way_axi,bench_load_end_ns,15602.9
irb_host_2way_axi,bench_load_start_ns,9944.88
irb_host_2way_axi,cell_area_um2,3764.47
irb_host_2way_axi,core_area_um2,127980
irb_host_2way_axi,die_area_um2,127980
irb_host_2way_axi,excepted_endpoints,14
irb_host_2way_axi,exceptions,7
irb_host_2way_axi,hold_slack_ns,0.009891
irb_host_2way_axi,max_delays_ns,2.829
irb_host_2way_axi,period_ns,0.943
irb_host_2way_axi,power_mw,152.927
irb_host_2way_axi,setup_slack_ns,0.018877
irb_host_2way_axi,synth_cells,11410
irb_host_2way_axi,timed_endpoints,25048
irb_host_2way_axi,wire_length_um,786139
irb_host_a1,bench_headers_per_cycle,3.279
irb_host_a1,bench_idle_end_ns,19942.6
irb_host_a1,bench_idle_start_ns,18056.6
irb_host_a1,bench_latency_cycles,12
irb_host_a1,bench_load_end_ns,18037.7
irb_host_a1,bench_load_start_ns,12379.7
irb_host_a1,cell_area_um2,3793.57
irb_host_a1,core_area_um2,149046
irb_host_a1,die_area_um2,149046
irb_host_a1,excepted_endpoints,10
irb_host_a1,exceptions,7
irb_host_a1,hold_slack_ns,0.008988
irb_host_a1,max_delays_ns,2.829
irb_host_a1,period_ns,0.943
irb_host_a1,power_mw,187.576
irb_host_a1,setup_slack_ns,0.014874
irb_host_a1,synth_cells,11388
irb_host_a1,timed_endpoints,25048
irb_host_a1,wire_length_um,827092
irb_host_a1_axi,bench_headers_per_cycle,3.279
irb_host_a1_axi,bench_idle_end_ns,19942.6
irb_host_a1_axi,bench_idle_start_ns,18056.6
irb_host_a1_axi,bench_latency_cycles,12
irb_host_a1_axi,bench_load_end_ns,18037.7
irb_host_a1_axi,bench_load_start_ns,12379.7
irb_host_a1_axi,cell_area_um2,3793.57
irb_host_a1_axi,core_area_um2,149046
irb_host_a1_axi,die_area_um2,149046
irb_host_a1_axi,excepted_endpoints,14
irb_host_a1_axi,exceptions,7
irb_host_a1_axi,hold_slack_ns,0.008988
irb_host_a1_axi,max_delays_ns,2.829
irb_host_a1_axi,period_ns,0.943
irb_host_a1_axi,power_mw,187.577
irb_host_a1_axi,setup_slack_ns,0.014831
irb_host_a1_axi,synth_cells,11569
irb_host_a1_axi,timed_endpoints,25048
irb_host_a1_axi,wire_length_um,827414
irb_host_axi,bench_headers_per_cycle,3.279
irb_host_axi,bench_idle_end_ns,19942.6
irb_host_axi,bench_idle_start_ns,18056.6
irb_host_axi,bench_latency_cycles,12
irb_host_axi,bench_load_end_ns,18037.7
irb_host_axi,bench_load_start_ns,12379.7
irb_host_axi,cell_area_um2,3793.57
irb_host_axi,core_area_um2,149046
irb_host_axi,die_area_um2,149046
irb_host_axi,excepted_endpoints,14
irb_host_axi,exceptions,7
irb_host_axi,hold_slack_ns,0.008988
irb_host_axi,max_delays_ns,2.829
irb_host_axi,period_ns,0.943
irb_host_axi,power_mw,187.547
irb_host_axi,setup_slack_ns,0.014843
irb_host_axi,synth_cells,11391
irb_host_axi,timed_endpoints,25048
irb_host_axi,wire_length_um,826903
irb_lane,bench_headers_per_cycle,1
irb_lane,bench_idle_end_ns,9444.15
irb_lane,bench_idle_start_ns,7558.15
irb_lane,bench_latency_cycles,12
irb_lane,bench_load_end_ns,7542.11
irb_lane,bench_load_start_ns,1884.11
irb_lane,cell_area_um2,2623.36
irb_lane,core_area_um2,17394
irb_lane,die_area_um2,17989.7
irb_lane,excepted_endpoints,0
irb_lane,exceptions,4
irb_lane,hold_slack_ns,0.004788
irb_lane,period_ns,0.943
irb_lane,power_mw,33.472
irb_lane,setup_slack_ns,0.009351
irb_lane,synth_cells,9775
irb_lane,timed_endpoints,18300
irb_lane,wire_length_um,189637
irb_lane_1200,bench_headers_per_cycle,1
irb_lane_1200,bench_idle_end_ns,8342.5
irb_lane_1200,bench_idle_start_ns,6676.49
irb_lane_1200,bench_latency_cycles,12
irb_lane_1200,bench_load_end_ns,6662.33
irb_lane_1200,bench_load_start_ns,1664.33
irb_lane_1200,cell_area_um2,2594.07
irb_lane_1200,core_area_um2,17383.2
irb_lane_1200,die_area_um2,17978.6
irb_lane_1200,excepted_endpoints,0
irb_lane_1200,exceptions,4
irb_lane_1200,hold_slack_ns,0.00555
irb_lane_1200,period_ns,0.833
irb_lane_1200,power_mw,37.7111
irb_lane_1200,setup_slack_ns,0.007536
irb_lane_1200,synth_cells,9342
irb_lane_1200,timed_endpoints,18300
irb_lane_1200,wire_length_um,186863
irb_lane_2way,bench_headers_per_cycle,1
irb_lane_2way,bench_idle_end_ns,9046.2
irb_lane_2way,bench_idle_start_ns,7160.2
irb_lane_2way,bench_latency_cycles,12
irb_lane_2way,bench_load_end_ns,7144.17
irb_lane_2way,bench_load_start_ns,1486.17
irb_lane_2way,cell_area_um2,2599.18
irb_lane_2way,core_area_um2,11897
irb_lane_2way,die_area_um2,12383.7
irb_lane_2way,excepted_endpoints,0
irb_lane_2way,exceptions,4
irb_lane_2way,hold_slack_ns,0.001457
irb_lane_2way,period_ns,0.943
irb_lane_2way,power_mw,24.9521
irb_lane_2way,setup_slack_ns,0.001977
irb_lane_2way,synth_cells,9101
irb_lane_2way,timed_endpoints,17610
irb_lane_2way,wire_length_um,157748
irb_lane_a1,bench_headers_per_cycle,1
irb_lane_a1,bench_idle_end_ns,9444.15
irb_lane_a1,bench_idle_start_ns,7558.15
irb_lane_a1,bench_latency_cycles,12
irb_lane_a1,bench_load_end_ns,7542.11
irb_lane_a1,bench_load_start_ns,1884.11
irb_lane_a1,cell_area_um2,2623.36
irb_lane_a1,core_area_um2,17394
irb_lane_a1,die_area_um2,17989.7
irb_lane_a1,excepted_endpoints,0
irb_lane_a1,exceptions,4
irb_lane_a1,hold_slack_ns,0.003901
irb_lane_a1,period_ns,0.943
irb_lane_a1,power_mw,33.4769
irb_lane_a1,setup_slack_ns,0.008465
irb_lane_a1,synth_cells,9785
irb_lane_a1,timed_endpoints,18304
irb_lane_a1,wire_length_um,189959
