name,figure,value
opu_cluster,bench_lane_row_cycles,1024
opu_cluster,cell_area_um2,3652.86
opu_cluster,core_area_um2,195300
opu_cluster,die_area_um2,195537
opu_cluster,excepted_endpoints,634
opu_cluster,exceptions,18
opu_cluster,hold_slack_ns,0.005836
opu_cluster,max_delays_ns,1.176
opu_cluster,period_ns,1.176
opu_cluster,power_mw,115.791
opu_cluster,setup_slack_ns,0.067511
opu_cluster,synth_cells,17655
opu_cluster,timed_endpoints,31685
opu_cluster,wire_length_um,192738
opu_cluster-1ghz,bench_lane_row_cycles,1024
opu_cluster-1ghz,cell_area_um2,4152.79
opu_cluster-1ghz,core_area_um2,195300
opu_cluster-1ghz,die_area_um2,195537
opu_cluster-1ghz,excepted_endpoints,634
opu_cluster-1ghz,exceptions,18
opu_cluster-1ghz,hold_slack_ns,0.005267
opu_cluster-1ghz,max_delays_ns,1
opu_cluster-1ghz,period_ns,1
opu_cluster-1ghz,power_mw,134.523
opu_cluster-1ghz,setup_slack_ns,0.012296
opu_cluster-1ghz,synth_cells,17585
opu_cluster-1ghz,timed_endpoints,31685
opu_cluster-1ghz,wire_length_um,218403
opu_cluster-1ghz-fix,bench_lane_row_cycles,1024
opu_cluster-1ghz-fix,cell_area_um2,4050.82
opu_cluster-1ghz-fix,core_area_um2,195300
opu_cluster-1ghz-fix,die_area_um2,195537
opu_cluster-1ghz-fix,excepted_endpoints,634
opu_cluster-1ghz-fix,exceptions,18
opu_cluster-1ghz-fix,hold_slack_ns,0.008537
opu_cluster-1ghz-fix,max_delays_ns,1
opu_cluster-1ghz-fix,period_ns,1
opu_cluster-1ghz-fix,power_mw,134.581
opu_cluster-1ghz-fix,setup_slack_ns,0.005239
opu_cluster-1ghz-fix,synth_cells,18141
opu_cluster-1ghz-fix,timed_endpoints,32585
opu_cluster-1ghz-fix,wire_length_um,202388
opu_cluster-1ghz-metal,bench_lane_row_cycles,1024
opu_cluster-1ghz-metal,cell_area_um2,4152.79
opu_cluster-1ghz-metal,core_area_um2,195300
opu_cluster-1ghz-metal,die_area_um2,195537
opu_cluster-1ghz-metal,excepted_endpoints,634
opu_cluster-1ghz-metal,exceptions,18
opu_cluster-1ghz-metal,hold_slack_ns,0.005267
opu_cluster-1ghz-metal,max_delays_ns,1
opu_cluster-1ghz-metal,period_ns,1
opu_cluster-1ghz-metal,power_mw,134.523
opu_cluster-1ghz-metal,setup_slack_ns,0.012296
opu_cluster-1ghz-metal,synth_cells,17634
opu_cluster-1ghz-metal,timed_endpoints,31685
opu_cluster-1ghz-metal,wire_length_um,218451
opu_cluster-eco,bench_lane_row_cycles,1024
opu_cluster-eco,cell_area_um2,3652.86
opu_cluster-eco,core_area_um2,195300
opu_cluster-eco,die_area_um2,195537
opu_cluster-eco,excepted_endpoints,634
opu_cluster-eco,exceptions,18
opu_cluster-eco,hold_slack_ns,0.005836
opu_cluster-eco,max_delays_ns,1.176
opu_cluster-eco,period_ns,1.176
opu_cluster-eco,power_mw,115.841
opu_cluster-eco,setup_slack_ns,0.067511
opu_cluster-eco,synth_cells,17655
opu_cluster-eco,timed_endpoints,31685
opu_cluster-eco,wire_length_um,192738
opu_cluster-fix,bench_lane_row_cycles,1024
opu_cluster-fix,cell_area_um2,3766.86
opu_cluster-fix,core_area_um2,195300
opu_cluster-fix,die_area_um2,195537
opu_cluster-fix,excepted_endpoints,634
opu_cluster-fix,exceptions,18
opu_cluster-fix,hold_slack_ns,0.003985
opu_cluster-fix,max_delays_ns,1.176
opu_cluster-fix,period_ns,1.176
opu_cluster-fix,power_mw,115.191
opu_cluster-fix,setup_slack_ns,0.086613
opu_cluster-fix,synth_cells,18078
opu_cluster-fix,timed_endpoints,32585
opu_cluster-fix,wire_length_um,201784
opu_partition,bench_lane_row_cycles,1024
opu_partition,cell_area_um2,4966.36
opu_partition,core_area_um2,20019.4
opu_partition,die_area_um2,20672.4
opu_partition,excepted_endpoints,752
opu_partition,exceptions,8
opu_partition,hold_slack_ns,0.010395
opu_partition,max_delays_ns,1.176
opu_partition,period_ns,1.176
opu_partition,power_mw,13.9732
opu_partition,setup_slack_ns,0.084899
opu_partition,synth_cells,25675
opu_partition,timed_endpoints,29854
opu_partition,wire_length_um,216325
opu_partition-1ghz,bench_lane_row_cycles,1024
opu_partition-1ghz,cell_area_um2,5145.91
opu_partition-1ghz,core_area_um2,20019.4
opu_partition-1ghz,die_area_um2,20672.4
opu_partition-1ghz,excepted_endpoints,756
opu_partition-1ghz,exceptions,8
opu_partition-1ghz,hold_slack_ns,0.008405
opu_partition-1ghz,max_delays_ns,1
opu_partition-1ghz,period_ns,1
opu_partition-1ghz,power_mw,16.137
opu_partition-1ghz,setup_slack_ns,0.027487
opu_partition-1ghz,synth_cells,26160
opu_partition-1ghz,timed_endpoints,29860
opu_partition-1ghz,wire_length_um,217274
opu_partition-1ghz-fix,bench_lane_row_cycles,1024
opu_partition-1ghz-fix,cell_area_um2,5219.48
opu_partition-1ghz-fix,core_area_um2,20019.4
opu_partition-1ghz-fix,die_area_um2,20672.4
opu_partition-1ghz-fix,excepted_endpoints,756
opu_partition-1ghz-fix,exceptions,8
opu_partition-1ghz-fix,hold_slack_ns,0.006826
opu_partition-1ghz-fix,max_delays_ns,1
opu_partition-1ghz-fix,period_ns,1
opu_partition-1ghz-fix,power_mw,16.2005
opu_partition-1ghz-fix,setup_slack_ns,0.021824
opu_partition-1ghz-fix,synth_cells,26714
opu_partition-1ghz-fix,timed_endpoints,30488
opu_partition-1ghz-fix,wire_length_um,227290
opu_partition-1ghz-metal,bench_lane_row_cycles,1024
opu_partition-1ghz-metal,cell_area_um2,5145.91
opu_partition-1ghz-metal,core_area_um2,20019.4
opu_partition-1ghz-metal,die_area_um2,20672.4
opu_partition-1ghz-metal,excepted_endpoints,756
opu_partition-1ghz-metal,exceptions,8
opu_partition-1ghz-metal,hold_slack_ns,0.008405
opu_partition-1ghz-metal,max_delays_ns,1
opu_partition-1ghz-metal,period_ns,1
opu_partition-1ghz-metal,power_mw,16.137
opu_partition-1ghz-metal,setup_slack_ns,0.027487
opu_partition-1ghz-metal,synth_cells,26160
opu_partition-1ghz-metal,timed_endpoints,29860
opu_partition-1ghz-metal,wire_length_um,217274
opu_partition-eco,bench_lane_row_cycles,1024
opu_partition-eco,cell_area_um2,4971.69
opu_partition-eco,core_area_um2,20019.4
opu_partition-eco,die_area_um2,20672.4
opu_partition-eco,excepted_endpoints,756
opu_partition-eco,exceptions,8
opu_partition-eco,hold_slack_ns,0.010341
opu_partition-eco,max_delays_ns,1.176
opu_partition-eco,period_ns,1.176
opu_partition-eco,power_mw,13.9795
opu_partition-eco,setup_slack_ns,0.084899
opu_partition-eco,synth_cells,25623
opu_partition-eco,timed_endpoints,29864
opu_partition-eco,wire_length_um,216770
opu_partition-fix,bench_lane_row_cycles,1024
opu_partition-fix,cell_area_um2,5045.45
opu_partition-fix,core_area_um2,20019.4
opu_partition-fix,die_area_um2,20672.4
opu_partition-fix,excepted_endpoints,756
opu_partition-fix,exceptions,8
opu_partition-fix,hold_slack_ns,0.011655
opu_partition-fix,max_delays_ns,1.176
opu_partition-fix,period_ns,1.176
opu_partition-fix,power_mw,13.8916
opu_partition-fix,setup_slack_ns,0.081469
opu_partition-fix,synth_cells,25987
opu_partition-fix,timed_endpoints,30488
opu_partition-fix,wire_length_um,222443
