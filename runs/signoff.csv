name,figure,value
rsd_line,bench_burst_rate_pct,100
rsd_line,bench_decode_latency_cycles,47
rsd_line,bench_workload_from_ns,34684
rsd_line,bench_workload_to_ns,54109
rsd_line,cell_area_um2,385827
rsd_line,core_area_um2,1.28936e+06
rsd_line,die_area_um2,1.6519e+06
rsd_line,excepted_endpoints,2000
rsd_line,exceptions,14
rsd_line,hold_slack_ns,0.027661
rsd_line,max_delays_ns,48.175
rsd_line,period_ns,8.695
rsd_line,power_mw,11.867
rsd_line,setup_slack_ns,1.32793
rsd_line,synth_cells,20552
rsd_line,timed_endpoints,27006
rsd_line,wire_length_um,1.29892e+06
rsd_top,bench_burst_rate_pct,100
rsd_top,bench_decode_latency_cycles,47
rsd_top,bench_workload_from_ns,34684
rsd_top,bench_workload_to_ns,54109
rsd_top,cell_area_um2,579060
rsd_top,core_area_um2,3.60459e+06
rsd_top,die_area_um2,1.07068e+07
rsd_top,excepted_endpoints,33200
rsd_top,exceptions,20
rsd_top,hold_slack_ns,0.045739
rsd_top,max_delays_ns,56.575
rsd_top,period_ns,8.695
rsd_top,power_mw,60.2441
rsd_top,setup_slack_ns,1.30715
rsd_top,synth_cells,16452
rsd_top,timed_endpoints,70909
rsd_top,wire_length_um,2.3972e+06
