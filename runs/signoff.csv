name,figure,value
mmrx,bench_fabric_lines_per_cycle,0.982
mmrx,bench_idle_end_ns,127558
mmrx,bench_idle_start_ns,25158
mmrx,bench_latency_cycles,9
mmrx,bench_traffic_end_ns,355539
mmrx,bench_traffic_start_ns,43275
mmrx,cell_area_um2,706618
mmrx,core_area_um2,7.81636e+06
mmrx,die_area_um2,8.06147e+06
mmrx,excepted_endpoints,8174
mmrx,exceptions,24
mmrx,hold_slack_ns,0.049867
mmrx,max_delays_ns,12.8
mmrx,period_ns,12.8
mmrx,power_mw,145.011
mmrx,setup_slack_ns,0.526406
mmrx,synth_cells,59720
mmrx,timed_endpoints,55085
mmrx,wire_length_um,5.15888e+06
