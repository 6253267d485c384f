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
