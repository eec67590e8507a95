name,figure,value
charlock_cpe,bench_cycles_per_point,128
charlock_cpe,bench_latency_cycles,156
charlock_cpe,bench_traffic_end_ns,1.01884e+06
charlock_cpe,bench_traffic_start_ns,738655
charlock_cpe,cell_area_um2,511570
charlock_cpe,clock_power,4.82188
charlock_cpe,core_area_um2,2.35662e+06
charlock_cpe,die_area_um2,2.43419e+06
charlock_cpe,excepted_endpoints,330
charlock_cpe,exceptions,16
charlock_cpe,hold_slack_ns,0.0487
charlock_cpe,max_delays_ns,8
charlock_cpe,period_ns,8.51
charlock_cpe,power_mw,36.9758
charlock_cpe,setup_slack_ns,0.601449
charlock_cpe,synth_cells,26732
charlock_cpe,timed_endpoints,17802
charlock_cpe,wire_length_um,2.51633e+06
