name,figure,value
mmrx-eco,bench_fabric_lines_per_cycle,0.988
mmrx-eco,bench_idle_end_ns,128851
mmrx-eco,bench_idle_start_ns,26451
mmrx-eco,bench_latency_cycles,9
mmrx-eco,bench_traffic_end_ns,364640
mmrx-eco,bench_traffic_start_ns,52375
mmrx-eco,cell_area_um2,700648
mmrx-eco,core_area_um2,7.82348e+06
mmrx-eco,die_area_um2,8.06873e+06
mmrx-eco,excepted_endpoints,8106
mmrx-eco,exceptions,24
mmrx-eco,hold_slack_ns,0.048893
mmrx-eco,max_delays_ns,12.8
mmrx-eco,period_ns,12.8
mmrx-eco,power_mw,143.646
mmrx-eco,setup_slack_ns,0.365477
mmrx-eco,synth_cells,60177
mmrx-eco,timed_endpoints,55162
mmrx-eco,wire_length_um,5.12685e+06
