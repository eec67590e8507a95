name,figure,value
charlock_cpe,bench_cycles_per_point,128
charlock_cpe,bench_latency_cycles,156
charlock_cpe,bench_traffic_end_ns,1.02918e+06
charlock_cpe,bench_traffic_start_ns,778955
charlock_cpe,cell_area_um2,522359
charlock_cpe,clock_power,5.4202
charlock_cpe,core_area_um2,2.35662e+06
charlock_cpe,die_area_um2,2.43419e+06
charlock_cpe,excepted_endpoints,330
charlock_cpe,exceptions,16
charlock_cpe,hold_slack_ns,0.044994
charlock_cpe,max_delays_ns,15
charlock_cpe,period_ns,7.6
charlock_cpe,power_mw,41.9835
charlock_cpe,setup_slack_ns,0.33919
charlock_cpe,synth_cells,27174
charlock_cpe,timed_endpoints,18054
charlock_cpe,wire_length_um,2.50506e+06
charlock_cpe_eco1,bench_cycles_per_point,128
charlock_cpe_eco1,bench_latency_cycles,156
charlock_cpe_eco1,bench_traffic_end_ns,1.02918e+06
charlock_cpe_eco1,bench_traffic_start_ns,778955
charlock_cpe_eco1,cell_area_um2,527504
charlock_cpe_eco1,cell_growth,301
charlock_cpe_eco1,clock_power,5.59636
charlock_cpe_eco1,core_area_um2,2.35662e+06
charlock_cpe_eco1,die_area_um2,2.43419e+06
charlock_cpe_eco1,excepted_endpoints,330
charlock_cpe_eco1,exceptions,16
charlock_cpe_eco1,hold_slack_ns,0.044684
charlock_cpe_eco1,max_delays_ns,15
charlock_cpe_eco1,period_ns,7.6
charlock_cpe_eco1,power_mw,42.2561
charlock_cpe_eco1,removed,112
charlock_cpe_eco1,rerouted,1083
charlock_cpe_eco1,resized,0
charlock_cpe_eco1,setup_slack_ns,0.15466
charlock_cpe_eco1,synth_cells,27313
charlock_cpe_eco1,timed_endpoints,18277
charlock_cpe_eco1,wire_length_um,2.62693e+06
