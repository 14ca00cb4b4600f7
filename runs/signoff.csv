name,figure,value
athenry_odm,bench_cycles,56143
athenry_odm,bench_full_end_ns,41801.2
athenry_odm,bench_full_start_ns,33191.5
athenry_odm,bench_idle_end_ns,55913.3
athenry_odm,bench_idle_start_ns,52913.3
athenry_odm,bench_throughput_pct,100
athenry_odm,cell_area_um2,11285.4
athenry_odm,core_area_um2,58437.1
athenry_odm,die_area_um2,60780.4
athenry_odm,excepted_endpoints,440
athenry_odm,exceptions,12
athenry_odm,hold_slack_ns,0.011755
athenry_odm,max_delays_ns,0.8
athenry_odm,period_ns,1
athenry_odm,power_mw,75.532
athenry_odm,setup_slack_ns,0.145172
athenry_odm,synth_cells,49775
athenry_odm,timed_endpoints,69406
athenry_odm,wire_length_um,450270
athenry_odm_1100,bench_cycles,56143
athenry_odm_1100,bench_full_end_ns,41801.2
athenry_odm_1100,bench_full_start_ns,33191.5
athenry_odm_1100,bench_idle_end_ns,55913.3
athenry_odm_1100,bench_idle_start_ns,52913.3
athenry_odm_1100,bench_throughput_pct,100
athenry_odm_1100,cell_area_um2,11285.4
athenry_odm_1100,core_area_um2,58437.1
athenry_odm_1100,die_area_um2,60780.4
athenry_odm_1100,excepted_endpoints,440
athenry_odm_1100,exceptions,12
athenry_odm_1100,hold_slack_ns,0.011755
athenry_odm_1100,max_delays_ns,0.709
athenry_odm_1100,period_ns,0.909
athenry_odm_1100,power_mw,78.7228
athenry_odm_1100,setup_slack_ns,0.054172
athenry_odm_1100,synth_cells,49775
athenry_odm_1100,timed_endpoints,69406
athenry_odm_1100,wire_length_um,450270
odm_port,bench_cycles,56143
odm_port,bench_full_end_ns,41801.2
odm_port,bench_full_start_ns,33191.5
odm_port,bench_idle_end_ns,55913.3
odm_port,bench_idle_start_ns,52913.3
odm_port,bench_throughput_pct,100
odm_port,cell_area_um2,3645.57
odm_port,core_area_um2,7187.65
odm_port,die_area_um2,7558.56
odm_port,excepted_endpoints,576
odm_port,exceptions,6
odm_port,hold_slack_ns,0.009375
odm_port,max_delays_ns,0.8
odm_port,period_ns,1
odm_port,power_mw,4.78491
odm_port,setup_slack_ns,0.014044
odm_port,synth_cells,18427
odm_port,timed_endpoints,22486
odm_port,wire_length_um,114374
odm_port_1100,bench_cycles,56143
odm_port_1100,bench_full_end_ns,41801.2
odm_port_1100,bench_full_start_ns,33191.5
odm_port_1100,bench_idle_end_ns,55913.3
odm_port_1100,bench_idle_start_ns,52913.3
odm_port_1100,bench_throughput_pct,100
odm_port_1100,cell_area_um2,3645.57
odm_port_1100,core_area_um2,7187.65
odm_port_1100,die_area_um2,7558.56
odm_port_1100,excepted_endpoints,576
odm_port_1100,exceptions,6
odm_port_1100,hold_slack_ns,0.009375
odm_port_1100,max_delays_ns,0.709
odm_port_1100,period_ns,0.909
odm_port_1100,power_mw,5.06749
odm_port_1100,setup_slack_ns,0.014044
odm_port_1100,synth_cells,18427
odm_port_1100,timed_endpoints,22486
odm_port_1100,wire_length_um,114374
