name,figure,value
aplite_cluster,bench_cycles,9711
aplite_cluster,bench_fir_cycles_per_output,64
aplite_cluster,bench_fir_end_ns,63343.7
aplite_cluster,bench_fir_start_ns,47707.3
aplite_cluster,cell_area_um2,518820
aplite_cluster,core_area_um2,4.49144e+06
aplite_cluster,die_area_um2,4.5007e+06
aplite_cluster,excepted_endpoints,10474
aplite_cluster,exceptions,18
aplite_cluster,hold_slack_ns,0.102511
aplite_cluster,max_delays_ns,52.666
aplite_cluster,period_ns,6.666
aplite_cluster,power_mw,111.105
aplite_cluster,setup_slack_ns,0.799901
aplite_cluster,synth_cells,15952
aplite_cluster,timed_endpoints,49700
aplite_cluster,wire_length_um,3.64797e+06
aplite_cluster_166,bench_cycles,10514
aplite_cluster_166,bench_fir_cycles_per_output,64
aplite_cluster_166,bench_fir_end_ns,61779
aplite_cluster_166,bench_fir_start_ns,47707.3
aplite_cluster_166,cell_area_um2,518820
aplite_cluster_166,core_area_um2,4.49144e+06
aplite_cluster_166,die_area_um2,4.5007e+06
aplite_cluster_166,excepted_endpoints,10474
aplite_cluster_166,exceptions,18
aplite_cluster_166,hold_slack_ns,0.102511
aplite_cluster_166,max_delays_ns,51.4
aplite_cluster_166,period_ns,6
aplite_cluster_166,power_mw,123.378
aplite_cluster_166,setup_slack_ns,0.1339
aplite_cluster_166,synth_cells,15952
aplite_cluster_166,timed_endpoints,49700
aplite_cluster_166,wire_length_um,3.64797e+06
aplite_slot,bench_cycles,9711
aplite_slot,bench_fir_cycles_per_output,64
aplite_slot,bench_fir_end_ns,63343.7
aplite_slot,bench_fir_start_ns,47707.3
aplite_slot,cell_area_um2,405912
aplite_slot,core_area_um2,600044
aplite_slot,die_area_um2,600044
aplite_slot,excepted_endpoints,0
aplite_slot,exceptions,6
aplite_slot,hold_slack_ns,0.071343
aplite_slot,period_ns,6.666
aplite_slot,power_mw,19.1344
aplite_slot,setup_slack_ns,1.09965
aplite_slot,synth_cells,22374
aplite_slot,timed_endpoints,27440
aplite_slot,wire_length_um,1.25768e+06
aplite_slot_166,bench_cycles,10514
aplite_slot_166,bench_fir_cycles_per_output,64
aplite_slot_166,bench_fir_end_ns,61779
aplite_slot_166,bench_fir_start_ns,47707.3
aplite_slot_166,cell_area_um2,405912
aplite_slot_166,core_area_um2,600044
aplite_slot_166,die_area_um2,600044
aplite_slot_166,excepted_endpoints,0
aplite_slot_166,exceptions,6
aplite_slot_166,hold_slack_ns,0.071343
aplite_slot_166,period_ns,6
aplite_slot_166,power_mw,21.2607
aplite_slot_166,setup_slack_ns,0.433654
aplite_slot_166,synth_cells,22374
aplite_slot_166,timed_endpoints,27440
aplite_slot_166,wire_length_um,1.25768e+06
