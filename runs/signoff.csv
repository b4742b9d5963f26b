name,figure,value
mmrx,bench_fabric_lines_per_cycle,0.982
mmrx,bench_idle_end_ns,127558
mmrx,bench_idle_start_ns,25158
mmrx,bench_latency_cycles,9
mmrx,bench_traffic_end_ns,355539
mmrx,bench_traffic_start_ns,43275
mmrx,cell_area_um2,717788
mmrx,core_area_um2,7.82145e+06
mmrx,die_area_um2,8.06665e+06
mmrx,excepted_endpoints,8094
mmrx,exceptions,24
mmrx,hold_slack_ns,0.096113
mmrx,max_delays_ns,12.8
mmrx,period_ns,12.8
mmrx,power_mw,144.84
mmrx,setup_slack_ns,0.52094
mmrx,synth_cells,60078
mmrx,timed_endpoints,55041
mmrx,wire_length_um,5.19581e+06
