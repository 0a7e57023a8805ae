name,figure,value
lsync_lane,bench_latency_cycles,72
lsync_lane,bench_latency_spread_cycles,0
lsync_lane,bench_samples_per_lane_cycle,2
lsync_lane,cell_area_um2,294377
lsync_lane,core_area_um2,692212
lsync_lane,die_area_um2,718375
lsync_lane,excepted_endpoints,0
lsync_lane,exceptions,2
lsync_lane,hold_slack_ns,0.062043
lsync_lane,period_ns,5.555
lsync_lane,power_mw,35.7161
lsync_lane,setup_slack_ns,0.488945
lsync_lane,synth_cells,14192
lsync_lane,timed_endpoints,9963
lsync_lane,wire_length_um,744605
lsync_lane_200,bench_latency_cycles,72
lsync_lane_200,bench_latency_spread_cycles,0
lsync_lane_200,bench_samples_per_lane_cycle,2
lsync_lane_200,cell_area_um2,295918
lsync_lane_200,core_area_um2,692212
lsync_lane_200,die_area_um2,718375
lsync_lane_200,excepted_endpoints,0
lsync_lane_200,exceptions,2
lsync_lane_200,hold_slack_ns,0.057744
lsync_lane_200,period_ns,5
lsync_lane_200,power_mw,39.6358
lsync_lane_200,setup_slack_ns,0.500899
lsync_lane_200,synth_cells,14285
lsync_lane_200,timed_endpoints,9963
lsync_lane_200,wire_length_um,759356
lsync_lane_200_r14,bench_latency_cycles,72
lsync_lane_200_r14,bench_latency_spread_cycles,0
lsync_lane_200_r14,bench_samples_per_lane_cycle,2
lsync_lane_200_r14,cell_area_um2,294301
lsync_lane_200_r14,core_area_um2,689160
lsync_lane_200_r14,die_area_um2,715258
lsync_lane_200_r14,excepted_endpoints,0
lsync_lane_200_r14,exceptions,2
lsync_lane_200_r14,hold_slack_ns,0.041756
lsync_lane_200_r14,period_ns,5
lsync_lane_200_r14,power_mw,39.4189
lsync_lane_200_r14,setup_slack_ns,0.363772
lsync_lane_200_r14,synth_cells,14229
lsync_lane_200_r14,timed_endpoints,9961
lsync_lane_200_r14,wire_length_um,760182
lsync_lane_r2,bench_latency_cycles,72
lsync_lane_r2,bench_latency_spread_cycles,0
lsync_lane_r2,bench_samples_per_lane_cycle,2
lsync_lane_r2,cell_area_um2,300416
lsync_lane_r2,core_area_um2,692212
lsync_lane_r2,die_area_um2,718375
lsync_lane_r2,excepted_endpoints,0
lsync_lane_r2,exceptions,2
lsync_lane_r2,hold_slack_ns,0.077634
lsync_lane_r2,period_ns,5.555
lsync_lane_r2,power_mw,36.2525
lsync_lane_r2,setup_slack_ns,0.631655
lsync_lane_r2,synth_cells,14192
lsync_lane_r2,timed_endpoints,10039
lsync_lane_r2,wire_length_um,760033
lsync_lane_r21,bench_latency_cycles,72
lsync_lane_r21,bench_latency_spread_cycles,0
lsync_lane_r21,bench_samples_per_lane_cycle,2
lsync_lane_r21,cell_area_um2,300811
lsync_lane_r21,core_area_um2,692702
lsync_lane_r21,die_area_um2,718873
lsync_lane_r21,excepted_endpoints,0
lsync_lane_r21,exceptions,2
lsync_lane_r21,hold_slack_ns,0.033872
lsync_lane_r21,period_ns,5.555
lsync_lane_r21,power_mw,36.2345
lsync_lane_r21,setup_slack_ns,0.698464
lsync_lane_r21,synth_cells,14266
lsync_lane_r21,timed_endpoints,10037
lsync_lane_r21,wire_length_um,761907
lsync_top,bench_latency_cycles,72
lsync_top,bench_latency_spread_cycles,0
lsync_top,bench_samples_per_lane_cycle,2
lsync_top,cell_area_um2,329448
lsync_top,core_area_um2,5.59691e+06
lsync_top,die_area_um2,5.70703e+06
lsync_top,excepted_endpoints,176
lsync_top,exceptions,9
lsync_top,hold_slack_ns,0.06094
lsync_top,latency_spread_across_runs_cycles,0
lsync_top,max_delays_ns,10.555
lsync_top,period_ns,5.555
lsync_top,power_mw,173.77
lsync_top,setup_slack_ns,0.536327
lsync_top,synth_cells,6847
lsync_top,timed_endpoints,14897
lsync_top,wire_length_um,2.93001e+06
lsync_top_200,bench_latency_cycles,72
lsync_top_200,bench_latency_spread_cycles,0
lsync_top_200,bench_samples_per_lane_cycle,2
lsync_top_200,cell_area_um2,334566
lsync_top_200,core_area_um2,5.59691e+06
lsync_top_200,die_area_um2,5.70703e+06
lsync_top_200,excepted_endpoints,176
lsync_top_200,exceptions,9
lsync_top_200,hold_slack_ns,0.054095
lsync_top_200,latency_spread_across_runs_cycles,0
lsync_top_200,max_delays_ns,5
lsync_top_200,period_ns,5
lsync_top_200,power_mw,192.964
lsync_top_200,setup_slack_ns,0.326069
lsync_top_200,synth_cells,6934
lsync_top_200,timed_endpoints,14977
lsync_top_200,wire_length_um,2.96119e+06
lsync_top_200_eco_port,bench_latency_cycles,72
lsync_top_200_eco_port,bench_latency_spread_cycles,0
lsync_top_200_eco_port,bench_samples_per_lane_cycle,2
lsync_top_200_eco_port,cell_area_um2,334621
lsync_top_200_eco_port,core_area_um2,5.59691e+06
lsync_top_200_eco_port,die_area_um2,5.70703e+06
lsync_top_200_eco_port,excepted_endpoints,176
lsync_top_200_eco_port,exceptions,9
lsync_top_200_eco_port,hold_slack_ns,0.054236
lsync_top_200_eco_port,latency_spread_across_runs_cycles,0
lsync_top_200_eco_port,max_delays_ns,5
lsync_top_200_eco_port,period_ns,5
lsync_top_200_eco_port,power_mw,192.967
lsync_top_200_eco_port,setup_slack_ns,0.326074
lsync_top_200_eco_port,synth_cells,6947
lsync_top_200_eco_port,timed_endpoints,14977
lsync_top_200_eco_port,wire_length_um,2.96447e+06
lsync_top_200_r14,bench_latency_cycles,72
lsync_top_200_r14,bench_latency_spread_cycles,0
lsync_top_200_r14,bench_samples_per_lane_cycle,2
lsync_top_200_r14,cell_area_um2,329867
lsync_top_200_r14,core_area_um2,5.58425e+06
lsync_top_200_r14,die_area_um2,5.69429e+06
lsync_top_200_r14,excepted_endpoints,176
lsync_top_200_r14,exceptions,9
lsync_top_200_r14,hold_slack_ns,0.007482
lsync_top_200_r14,max_delays_ns,5
lsync_top_200_r14,period_ns,5
lsync_top_200_r14,power_mw,192.042
lsync_top_200_r14,setup_slack_ns,0.36226
lsync_top_200_r14,synth_cells,6940
lsync_top_200_r14,wire_length_um,2.90883e+06
lsync_top_200_r15,bench_latency_cycles,72
lsync_top_200_r15,bench_latency_spread_cycles,0
lsync_top_200_r15,bench_samples_per_lane_cycle,2
lsync_top_200_r15,cell_area_um2,329871
lsync_top_200_r15,core_area_um2,5.58425e+06
lsync_top_200_r15,die_area_um2,5.69429e+06
lsync_top_200_r15,excepted_endpoints,176
lsync_top_200_r15,exceptions,9
lsync_top_200_r15,hold_slack_ns,0.007482
lsync_top_200_r15,latency_spread_across_runs_cycles,0
lsync_top_200_r15,max_delays_ns,5
lsync_top_200_r15,period_ns,5
lsync_top_200_r15,power_mw,192.041
lsync_top_200_r15,setup_slack_ns,0.362596
lsync_top_200_r15,synth_cells,6924
lsync_top_200_r15,timed_endpoints,14977
lsync_top_200_r15,wire_length_um,2.90901e+06
lsync_top_eco_port,bench_latency_cycles,72
lsync_top_eco_port,bench_latency_spread_cycles,0
lsync_top_eco_port,bench_samples_per_lane_cycle,2
lsync_top_eco_port,cell_area_um2,331237
lsync_top_eco_port,core_area_um2,5.59691e+06
lsync_top_eco_port,die_area_um2,5.70703e+06
lsync_top_eco_port,excepted_endpoints,176
lsync_top_eco_port,exceptions,9
lsync_top_eco_port,hold_slack_ns,0.059876
lsync_top_eco_port,latency_spread_across_runs_cycles,0
lsync_top_eco_port,max_delays_ns,10.555
lsync_top_eco_port,period_ns,5.555
lsync_top_eco_port,power_mw,173.923
lsync_top_eco_port,setup_slack_ns,0.413279
lsync_top_eco_port,synth_cells,6948
lsync_top_eco_port,timed_endpoints,14977
lsync_top_eco_port,wire_length_um,2.92396e+06
lsync_top_eco_sysref,bench_latency_cycles,72
lsync_top_eco_sysref,bench_latency_spread_cycles,0
lsync_top_eco_sysref,bench_samples_per_lane_cycle,2
lsync_top_eco_sysref,cell_area_um2,331306
lsync_top_eco_sysref,core_area_um2,5.59691e+06
lsync_top_eco_sysref,die_area_um2,5.70703e+06
lsync_top_eco_sysref,excepted_endpoints,176
lsync_top_eco_sysref,exceptions,9
lsync_top_eco_sysref,hold_slack_ns,0.060364
lsync_top_eco_sysref,latency_spread_across_runs_cycles,0
lsync_top_eco_sysref,max_delays_ns,10.555
lsync_top_eco_sysref,period_ns,5.555
lsync_top_eco_sysref,power_mw,173.921
lsync_top_eco_sysref,setup_slack_ns,0.413374
lsync_top_eco_sysref,synth_cells,6949
lsync_top_eco_sysref,timed_endpoints,14977
lsync_top_eco_sysref,wire_length_um,2.92209e+06
lsync_top_r2,bench_latency_cycles,72
lsync_top_r2,bench_latency_spread_cycles,0
lsync_top_r2,bench_samples_per_lane_cycle,2
lsync_top_r2,cell_area_um2,353394
lsync_top_r2,core_area_um2,5.59691e+06
lsync_top_r2,die_area_um2,5.70703e+06
lsync_top_r2,excepted_endpoints,176
lsync_top_r2,exceptions,9
lsync_top_r2,hold_slack_ns,0.072948
lsync_top_r2,latency_spread_across_runs_cycles,0
lsync_top_r2,max_delays_ns,10.555
lsync_top_r2,period_ns,5.555
lsync_top_r2,power_mw,178.48
lsync_top_r2,setup_slack_ns,0.815493
lsync_top_r2,synth_cells,6940
lsync_top_r2,timed_endpoints,15093
lsync_top_r2,wire_length_um,2.94448e+06
lsync_top_r21,bench_latency_cycles,72
lsync_top_r21,bench_latency_spread_cycles,0
lsync_top_r21,bench_samples_per_lane_cycle,2
lsync_top_r21,cell_area_um2,350272
lsync_top_r21,core_area_um2,5.59691e+06
lsync_top_r21,die_area_um2,5.70703e+06
lsync_top_r21,excepted_endpoints,176
lsync_top_r21,exceptions,9
lsync_top_r21,hold_slack_ns,0.087697
lsync_top_r21,latency_spread_across_runs_cycles,0
lsync_top_r21,max_delays_ns,10.555
lsync_top_r21,period_ns,5.555
lsync_top_r21,power_mw,178.487
lsync_top_r21,setup_slack_ns,0.624249
lsync_top_r21,synth_cells,6953
lsync_top_r21,timed_endpoints,15099
lsync_top_r21,wire_length_um,3.00742e+06
lsync_top_r22,bench_latency_cycles,72
lsync_top_r22,bench_latency_spread_cycles,0
lsync_top_r22,bench_samples_per_lane_cycle,2
lsync_top_r22,cell_area_um2,350272
lsync_top_r22,core_area_um2,5.59691e+06
lsync_top_r22,die_area_um2,5.70703e+06
lsync_top_r22,excepted_endpoints,176
lsync_top_r22,exceptions,9
lsync_top_r22,hold_slack_ns,0.087697
lsync_top_r22,latency_spread_across_runs_cycles,0
lsync_top_r22,max_delays_ns,10.555
lsync_top_r22,period_ns,5.555
lsync_top_r22,power_mw,178.488
lsync_top_r22,setup_slack_ns,0.624215
lsync_top_r22,synth_cells,6947
lsync_top_r22,timed_endpoints,15099
lsync_top_r22,wire_length_um,3.00765e+06
