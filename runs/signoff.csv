name,figure,value
odm_port,bench_cycles,56133
odm_port,bench_full_end_ns,41792
odm_port,bench_full_start_ns,33107.5
odm_port,bench_idle_end_ns,55903.3
odm_port,bench_idle_start_ns,52903.3
odm_port,bench_throughput_pct,100
odm_port,cell_area_um2,3849.22
odm_port,core_area_um2,7450.96
odm_port,die_area_um2,7828.53
odm_port,excepted_endpoints,576
odm_port,exceptions,6
odm_port,hold_slack_ns,0.009491
odm_port,max_delays_ns,0.8
odm_port,period_ns,1
odm_port,power_mw,5.6444
odm_port,setup_slack_ns,0.00863
odm_port,synth_cells,20798
odm_port,timed_endpoints,22136
odm_port,wire_length_um,119159
