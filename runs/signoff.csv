name,figure,value
athenry_odm,bench_cycles,56133
athenry_odm,bench_full_end_ns,41792
athenry_odm,bench_full_start_ns,33235.5
athenry_odm,bench_idle_end_ns,55903.3
athenry_odm,bench_idle_start_ns,52903.3
athenry_odm,bench_throughput_pct,100
athenry_odm,cell_area_um2,10296.2
athenry_odm,core_area_um2,58291.9
athenry_odm,die_area_um2,60632.8
athenry_odm,excepted_endpoints,432
athenry_odm,exceptions,12
athenry_odm,hold_slack_ns,0.011004
athenry_odm,max_delays_ns,0.8
athenry_odm,period_ns,1
athenry_odm,power_mw,73.3019
athenry_odm,setup_slack_ns,0.031855
athenry_odm,synth_cells,49157
athenry_odm,timed_endpoints,69096
athenry_odm,wire_length_um,453586
odm_port,bench_cycles,56133
odm_port,bench_full_end_ns,41792
odm_port,bench_full_start_ns,33235.5
odm_port,bench_idle_end_ns,55903.3
odm_port,bench_idle_start_ns,52903.3
odm_port,bench_throughput_pct,100
odm_port,cell_area_um2,3610.23
odm_port,core_area_um2,7141.94
odm_port,die_area_um2,7511.69
odm_port,excepted_endpoints,576
odm_port,exceptions,6
odm_port,hold_slack_ns,0.008317
odm_port,max_delays_ns,0.8
odm_port,period_ns,1
odm_port,power_mw,4.77733
odm_port,setup_slack_ns,0.000815
odm_port,synth_cells,18390
odm_port,timed_endpoints,22422
odm_port,wire_length_um,115116
