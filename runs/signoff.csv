name,figure,value
tmu,bench_cycles,7961
tmu,bench_gnt_to_res_cycles,12
tmu,bench_req_to_tap_cycles,24
tmu,bench_throughput_pct,100
tmu,bench_workload_from_ns,1030
tmu,bench_workload_to_ns,7960
tmu,cell_area_um2,6160.57
tmu,core_area_um2,15780.6
tmu,die_area_um2,16903.6
tmu,excepted_endpoints,1548
tmu,exceptions,10
tmu,hold_slack_ns,0.008698
tmu,max_delays_ns,11
tmu,period_ns,1
tmu,power_mw,50.9267
tmu,setup_slack_ns,0.041287
tmu,synth_cells,32095
tmu,timed_endpoints,31304
tmu,wire_length_um,239188
