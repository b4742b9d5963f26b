name,figure,value
mmrx,bench_fabric_lines_per_cycle,0.982
mmrx,bench_idle_end_ns,127558
mmrx,bench_idle_start_ns,25158
mmrx,bench_latency_cycles,9
mmrx,bench_traffic_end_ns,355539
mmrx,bench_traffic_start_ns,43275
mmrx,cell_area_um2,700377
mmrx,core_area_um2,7.82348e+06
mmrx,die_area_um2,8.06873e+06
mmrx,excepted_endpoints,8104
mmrx,exceptions,24
mmrx,hold_slack_ns,0.048893
mmrx,max_delays_ns,12.8
mmrx,period_ns,12.8
mmrx,power_mw,143.627
mmrx,setup_slack_ns,0.365477
mmrx,synth_cells,60444
mmrx,timed_endpoints,55132
mmrx,wire_length_um,5.12154e+06
