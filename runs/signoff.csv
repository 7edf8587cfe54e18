name,figure,value
rsd_line,bench_burst_rate_pct,100
rsd_line,bench_decode_latency_cycles,48
rsd_line,bench_workload_from_ns,34684
rsd_line,bench_workload_to_ns,54109
rsd_line,cell_area_um2,389249
rsd_line,core_area_um2,1.28936e+06
rsd_line,die_area_um2,1.6519e+06
rsd_line,excepted_endpoints,2020
rsd_line,exceptions,14
rsd_line,hold_slack_ns,0.031968
rsd_line,max_delays_ns,48.175
rsd_line,period_ns,8.695
rsd_line,power_mw,11.0645
rsd_line,setup_slack_ns,1.32595
rsd_line,synth_cells,20706
rsd_line,timed_endpoints,27082
rsd_line,wire_length_um,1.28028e+06
rsd_top,bench_burst_rate_pct,100
rsd_top,bench_decode_latency_cycles,48
rsd_top,bench_workload_from_ns,34684
rsd_top,bench_workload_to_ns,54109
rsd_top,cell_area_um2,583417
rsd_top,core_area_um2,3.60459e+06
rsd_top,die_area_um2,1.07068e+07
rsd_top,excepted_endpoints,33200
rsd_top,exceptions,20
rsd_top,hold_slack_ns,0.035551
rsd_top,max_delays_ns,56.575
rsd_top,period_ns,8.695
rsd_top,power_mw,56.7437
rsd_top,setup_slack_ns,1.31515
rsd_top,synth_cells,16396
rsd_top,timed_endpoints,70909
rsd_top,wire_length_um,2.40595e+06
