name,figure,value
aplite_slot,bench_cycles,9705
aplite_slot,bench_fir_cycles_per_output,64
aplite_slot,bench_fir_end_ns,63343.7
aplite_slot,bench_fir_start_ns,47707.3
aplite_slot,cell_area_um2,407393
aplite_slot,core_area_um2,816828
aplite_slot,die_area_um2,816828
aplite_slot,excepted_endpoints,0
aplite_slot,exceptions,4
aplite_slot,hold_slack_ns,0.070081
aplite_slot,period_ns,6.666
aplite_slot,power_mw,20.0356
aplite_slot,setup_slack_ns,0.569309
aplite_slot,synth_cells,22528
aplite_slot,timed_endpoints,18305
aplite_slot,wire_length_um,1.51139e+06
