name,figure,value
athenry_odm,bench_cycles,56133
athenry_odm,bench_full_end_ns,41792
athenry_odm,bench_full_start_ns,33235.5
athenry_odm,bench_idle_end_ns,55903.3
athenry_odm,bench_idle_start_ns,52903.3
athenry_odm,bench_throughput_pct,100
athenry_odm,cell_area_um2,11834.7
athenry_odm,core_area_um2,62097.9
athenry_odm,die_area_um2,64499
athenry_odm,excepted_endpoints,432
athenry_odm,exceptions,12
athenry_odm,hold_slack_ns,0.007367
athenry_odm,max_delays_ns,0.8
athenry_odm,period_ns,1
athenry_odm,power_mw,84.3815
athenry_odm,setup_slack_ns,0.011455
athenry_odm,synth_cells,64469
athenry_odm,timed_endpoints,67610
athenry_odm,wire_length_um,495273
odm_port,bench_cycles,56133
odm_port,bench_full_end_ns,41792
odm_port,bench_full_start_ns,33235.5
odm_port,bench_idle_end_ns,55903.3
odm_port,bench_idle_start_ns,52903.3
odm_port,bench_throughput_pct,100
odm_port,cell_area_um2,3848.84
odm_port,core_area_um2,7450.96
odm_port,die_area_um2,7828.53
odm_port,excepted_endpoints,576
odm_port,exceptions,6
odm_port,hold_slack_ns,0.009667
odm_port,max_delays_ns,0.8
odm_port,period_ns,1
odm_port,power_mw,5.63804
odm_port,setup_slack_ns,0.009304
odm_port,synth_cells,20798
odm_port,timed_endpoints,22136
odm_port,wire_length_um,119154
