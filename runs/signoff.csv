name,figure,value
aplite_cluster,bench_cycles,9711
aplite_cluster,bench_fir_cycles_per_output,64
aplite_cluster,bench_fir_end_ns,63343.7
aplite_cluster,bench_fir_start_ns,47707.3
aplite_cluster,cell_area_um2,534451
aplite_cluster,core_area_um2,4.49144e+06
aplite_cluster,die_area_um2,4.5007e+06
aplite_cluster,excepted_endpoints,10904
aplite_cluster,exceptions,18
aplite_cluster,hold_slack_ns,0.103677
aplite_cluster,max_delays_ns,52.666
aplite_cluster,period_ns,6.666
aplite_cluster,power_mw,130.316
aplite_cluster,setup_slack_ns,0.126115
aplite_cluster,synth_cells,16880
aplite_cluster,timed_endpoints,50069
aplite_cluster,wire_length_um,3.69786e+06
aplite_slot,bench_cycles,9711
aplite_slot,bench_fir_cycles_per_output,64
aplite_slot,bench_fir_end_ns,63343.7
aplite_slot,bench_fir_start_ns,47707.3
aplite_slot,cell_area_um2,406424
aplite_slot,core_area_um2,600044
aplite_slot,die_area_um2,600044
aplite_slot,excepted_endpoints,0
aplite_slot,exceptions,6
aplite_slot,hold_slack_ns,0.067116
aplite_slot,period_ns,6.666
aplite_slot,power_mw,19.5616
aplite_slot,setup_slack_ns,0.657253
aplite_slot,synth_cells,22528
aplite_slot,timed_endpoints,27440
aplite_slot,wire_length_um,1.38592e+06
