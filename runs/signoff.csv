name,figure,value
charlock_cpe,bench_bist_cycles,30784
charlock_cpe,bench_bist_end_ns,338955
charlock_cpe,bench_bist_start_ns,104995
charlock_cpe,bench_cycles_per_point,128
charlock_cpe,bench_latency_cycles,156
charlock_cpe,bench_traffic_end_ns,1.02918e+06
charlock_cpe,bench_traffic_start_ns,778955
charlock_cpe,cell_area_um2,576843
charlock_cpe,clock_power,6.22962
charlock_cpe,core_area_um2,2.35662e+06
charlock_cpe,die_area_um2,2.43419e+06
charlock_cpe,excepted_endpoints,642
charlock_cpe,exceptions,32
charlock_cpe,hold_slack_ns,0.131203
charlock_cpe,max_delays_ns,15
charlock_cpe,period_ns,7.6
charlock_cpe,power_mw,42.4193
charlock_cpe,setup_slack_ns,0.628887
charlock_cpe,synth_cells,29367
charlock_cpe,timed_endpoints,41965
charlock_cpe,wire_length_um,2.76004e+06
charlock_cpe_eco2,bench_cycles_per_point,128
charlock_cpe_eco2,bench_latency_cycles,156
charlock_cpe_eco2,bench_traffic_end_ns,1.02918e+06
charlock_cpe_eco2,bench_traffic_start_ns,778955
charlock_cpe_eco2,cell_area_um2,531231
charlock_cpe_eco2,clock_power,5.24625
charlock_cpe_eco2,core_area_um2,2.35662e+06
charlock_cpe_eco2,die_area_um2,2.43419e+06
charlock_cpe_eco2,excepted_endpoints,330
charlock_cpe_eco2,exceptions,16
charlock_cpe_eco2,hold_slack_ns,0.089721
charlock_cpe_eco2,max_delays_ns,15
charlock_cpe_eco2,period_ns,7.6
charlock_cpe_eco2,power_mw,41.6932
charlock_cpe_eco2,setup_slack_ns,0.503049
charlock_cpe_eco2,synth_cells,27737
charlock_cpe_eco2,timed_endpoints,18293
charlock_cpe_eco2,wire_length_um,2.49545e+06
charlock_cpe_tpl2,bench_bist_cycles,90178
charlock_cpe_tpl2,bench_bist_end_ns,790575
charlock_cpe_tpl2,bench_bist_start_ns,105215
charlock_cpe_tpl2,bench_cycles_per_point,128
charlock_cpe_tpl2,bench_latency_cycles,156
charlock_cpe_tpl2,bench_traffic_end_ns,1.02918e+06
charlock_cpe_tpl2,bench_traffic_start_ns,778955
charlock_cpe_tpl2,cell_area_um2,562642
charlock_cpe_tpl2,clock_power,6.29323
charlock_cpe_tpl2,core_area_um2,2.189e+06
charlock_cpe_tpl2,die_area_um2,2.26378e+06
charlock_cpe_tpl2,excepted_endpoints,1666
charlock_cpe_tpl2,exceptions,34
charlock_cpe_tpl2,hold_slack_ns,0.127817
charlock_cpe_tpl2,max_delays_ns,15
charlock_cpe_tpl2,multicycles,3
charlock_cpe_tpl2,period_ns,7.6
charlock_cpe_tpl2,power_mw,43.2719
charlock_cpe_tpl2,setup_slack_ns,0.519603
charlock_cpe_tpl2,synth_cells,28601
charlock_cpe_tpl2,timed_endpoints,38861
charlock_cpe_tpl2,wire_length_um,2.52284e+06
