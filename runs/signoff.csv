name,figure,value
mmrx,bench_fabric_lines_per_cycle,0.988
mmrx,bench_idle_end_ns,128851
mmrx,bench_idle_start_ns,26451
mmrx,bench_latency_cycles,9
mmrx,bench_traffic_end_ns,364640
mmrx,bench_traffic_start_ns,52375
mmrx,cell_area_um2,707635
mmrx,core_area_um2,7.82145e+06
mmrx,die_area_um2,8.06665e+06
mmrx,excepted_endpoints,8084
mmrx,exceptions,24
mmrx,hold_slack_ns,0.106963
mmrx,max_delays_ns,12.8
mmrx,period_ns,12.8
mmrx,power_mw,144.499
mmrx,setup_slack_ns,0.331339
mmrx,synth_cells,60177
mmrx,timed_endpoints,55175
mmrx,wire_length_um,5.1351e+06
