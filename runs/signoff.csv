name,figure,value
tmu,bench_cycles,7961
tmu,bench_gnt_to_res_cycles,12
tmu,bench_req_to_tap_cycles,24
tmu,bench_throughput_pct,100
tmu,bench_workload_from_ns,1030
tmu,bench_workload_to_ns,7960
tmu,cell_area_um2,6064.7
tmu,core_area_um2,15780.6
tmu,die_area_um2,16903.6
tmu,excepted_endpoints,16734
tmu,exceptions,9
tmu,hold_slack_ns,0.007966
tmu,max_delays_ns,11
tmu,period_ns,1
tmu,power_mw,51.1274
tmu,setup_slack_ns,0.010002
tmu,synth_cells,32289
tmu,timed_endpoints,38905
tmu,wire_length_um,256551
tmu-1.1,bench_cycles,7961
tmu-1.1,bench_gnt_to_res_cycles,12
tmu-1.1,bench_req_to_tap_cycles,24
tmu-1.1,bench_throughput_pct,100
tmu-1.1,bench_workload_from_ns,1030
tmu-1.1,bench_workload_to_ns,7960
tmu-1.1,cell_area_um2,6064.7
tmu-1.1,core_area_um2,15780.6
tmu-1.1,die_area_um2,16903.6
tmu-1.1,excepted_endpoints,16734
tmu-1.1,exceptions,9
tmu-1.1,hold_slack_ns,0.008691
tmu-1.1,max_delays_ns,11
tmu-1.1,period_ns,1
tmu-1.1,power_mw,51.1278
tmu-1.1,setup_slack_ns,0.009574
tmu-1.1,synth_cells,32164
tmu-1.1,timed_endpoints,38905
tmu-1.1,wire_length_um,257215
tmu-1.2,bench_cycles,7961
tmu-1.2,bench_gnt_to_res_cycles,12
tmu-1.2,bench_req_to_tap_cycles,24
tmu-1.2,bench_throughput_pct,100
tmu-1.2,bench_workload_from_ns,1030
tmu-1.2,bench_workload_to_ns,7960
tmu-1.2,cell_area_um2,5994.52
tmu-1.2,core_area_um2,15780.6
tmu-1.2,die_area_um2,16903.6
tmu-1.2,excepted_endpoints,16782
tmu-1.2,exceptions,9
tmu-1.2,hold_slack_ns,0.008522
tmu-1.2,max_delays_ns,11
tmu-1.2,period_ns,1
tmu-1.2,power_mw,38.6024
tmu-1.2,setup_slack_ns,0.007129
tmu-1.2,synth_cells,31684
tmu-1.2,timed_endpoints,38977
tmu-1.2,wire_length_um,262128
tmu-2.1,bench_cycles,8245
tmu-2.1,bench_gnt_to_res_cycles,12
tmu-2.1,bench_req_to_tap_cycles,24
tmu-2.1,bench_throughput_pct,100
tmu-2.1,bench_workload_from_ns,1030
tmu-2.1,bench_workload_to_ns,6875
tmu-2.1,cell_area_um2,6005.46
tmu-2.1,core_area_um2,15780.6
tmu-2.1,die_area_um2,16903.6
tmu-2.1,excepted_endpoints,16782
tmu-2.1,exceptions,9
tmu-2.1,hold_slack_ns,0.008316
tmu-2.1,max_delays_ns,11
tmu-2.1,period_ns,0.833
tmu-2.1,power_mw,42.1792
tmu-2.1,setup_slack_ns,0.012519
tmu-2.1,synth_cells,32223
tmu-2.1,timed_endpoints,38977
tmu-2.1,wire_length_um,258731
tmu-3.0,bench_cycles,7961
tmu-3.0,bench_gnt_to_res_cycles,12
tmu-3.0,bench_req_to_tap_cycles,24
tmu-3.0,bench_throughput_pct,100
tmu-3.0,bench_workload_from_ns,1030
tmu-3.0,bench_workload_to_ns,7960
tmu-3.0,cell_area_um2,4590.28
tmu-3.0,core_area_um2,13349.9
tmu-3.0,die_area_um2,14383.8
tmu-3.0,excepted_endpoints,13234
tmu-3.0,exceptions,9
tmu-3.0,hold_slack_ns,0.008662
tmu-3.0,max_delays_ns,11
tmu-3.0,period_ns,1
tmu-3.0,power_mw,37.5938
tmu-3.0,setup_slack_ns,0.020303
tmu-3.0,synth_cells,24575
tmu-3.0,timed_endpoints,30149
tmu-3.0,wire_length_um,188527
tmu-4.0,bench_cycles,8068
tmu-4.0,bench_gnt_to_res_cycles,12
tmu-4.0,bench_parity_detected_pct,100
tmu-4.0,bench_parity_false_errors,0
tmu-4.0,bench_req_to_tap_cycles,24
tmu-4.0,bench_throughput_pct,100
tmu-4.0,bench_workload_from_ns,1030
tmu-4.0,bench_workload_to_ns,7960
tmu-4.0,cell_area_um2,4749.55
tmu-4.0,core_area_um2,14032
tmu-4.0,die_area_um2,15092
tmu-4.0,excepted_endpoints,14056
tmu-4.0,exceptions,9
tmu-4.0,hold_slack_ns,0.008889
tmu-4.0,max_delays_ns,11
tmu-4.0,period_ns,1
tmu-4.0,power_mw,37.9025
tmu-4.0,setup_slack_ns,0.006804
tmu-4.0,synth_cells,25554
tmu-4.0,timed_endpoints,31640
tmu-4.0,wire_length_um,202430
tmu_1g2,bench_cycles,8245
tmu_1g2,bench_gnt_to_res_cycles,12
tmu_1g2,bench_req_to_tap_cycles,24
tmu_1g2,bench_throughput_pct,100
tmu_1g2,bench_workload_from_ns,1030
tmu_1g2,bench_workload_to_ns,6875
tmu_1g2,cell_area_um2,6050.9
tmu_1g2,core_area_um2,15780.6
tmu_1g2,die_area_um2,16903.6
tmu_1g2,excepted_endpoints,16734
tmu_1g2,exceptions,9
tmu_1g2,hold_slack_ns,0.008869
tmu_1g2,max_delays_ns,11
tmu_1g2,period_ns,0.833
tmu_1g2,power_mw,57.0748
tmu_1g2,setup_slack_ns,0.013024
tmu_1g2,synth_cells,32583
tmu_1g2,timed_endpoints,38905
tmu_1g2,wire_length_um,254715
