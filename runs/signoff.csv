name,figure,value
rsd_line,bench_burst_rate_pct,100
rsd_line,bench_decode_latency_cycles,47
rsd_line,bench_workload_from_ns,34684
rsd_line,bench_workload_to_ns,54109
rsd_line,cell_area_um2,391375
rsd_line,core_area_um2,1.28936e+06
rsd_line,die_area_um2,1.6519e+06
rsd_line,excepted_endpoints,1006
rsd_line,exceptions,11
rsd_line,hold_slack_ns,0.047094
rsd_line,max_delays_ns,48.175
rsd_line,period_ns,8.695
rsd_line,power_mw,12.5912
rsd_line,setup_slack_ns,1.09667
rsd_line,synth_cells,20614
rsd_line,timed_endpoints,20255
rsd_line,wire_length_um,1.29152e+06
