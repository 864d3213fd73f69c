name,figure,value
aplite_cluster,bench_cycles,9711
aplite_cluster,bench_fir_cycles_per_output,64
aplite_cluster,bench_fir_end_ns,63343.7
aplite_cluster,bench_fir_start_ns,47707.3
aplite_cluster,cell_area_um2,544570
aplite_cluster,core_area_um2,4.49144e+06
aplite_cluster,die_area_um2,4.5007e+06
aplite_cluster,excepted_endpoints,10252
aplite_cluster,exceptions,20
aplite_cluster,hold_slack_ns,0.092422
aplite_cluster,max_delays_ns,52.666
aplite_cluster,multicycles,5
aplite_cluster,period_ns,6.666
aplite_cluster,power_mw,115.057
aplite_cluster,setup_slack_ns,0.813261
aplite_cluster,synth_cells,15952
aplite_cluster,timed_endpoints,49172
aplite_cluster,wire_length_um,3.70279e+06
aplite_cluster_166,bench_cycles,10514
aplite_cluster_166,bench_fir_cycles_per_output,64
aplite_cluster_166,bench_fir_end_ns,61779
aplite_cluster_166,bench_fir_start_ns,47707.3
aplite_cluster_166,cell_area_um2,544570
aplite_cluster_166,core_area_um2,4.49144e+06
aplite_cluster_166,die_area_um2,4.5007e+06
aplite_cluster_166,excepted_endpoints,10252
aplite_cluster_166,exceptions,20
aplite_cluster_166,hold_slack_ns,0.092422
aplite_cluster_166,max_delays_ns,51.4
aplite_cluster_166,multicycles,5
aplite_cluster_166,period_ns,6
aplite_cluster_166,power_mw,127.762
aplite_cluster_166,setup_slack_ns,0.147261
aplite_cluster_166,synth_cells,15952
aplite_cluster_166,timed_endpoints,49172
aplite_cluster_166,wire_length_um,3.70279e+06
aplite_cluster_change,bench_cycles,9711
aplite_cluster_change,bench_fir_cycles_per_output,64
aplite_cluster_change,bench_fir_end_ns,63343.7
aplite_cluster_change,bench_fir_start_ns,47707.3
aplite_cluster_change,cell_area_um2,544570
aplite_cluster_change,core_area_um2,4.49144e+06
aplite_cluster_change,die_area_um2,4.5007e+06
aplite_cluster_change,excepted_endpoints,10476
aplite_cluster_change,exceptions,18
aplite_cluster_change,hold_slack_ns,0.09243
aplite_cluster_change,max_delays_ns,52.666
aplite_cluster_change,period_ns,6.666
aplite_cluster_change,power_mw,115.057
aplite_cluster_change,setup_slack_ns,0.813261
aplite_cluster_change,synth_cells,15952
aplite_cluster_change,timed_endpoints,49709
aplite_cluster_change,wire_length_um,3.70287e+06
aplite_cluster_change_166,bench_cycles,10514
aplite_cluster_change_166,bench_fir_cycles_per_output,64
aplite_cluster_change_166,bench_fir_end_ns,61779
aplite_cluster_change_166,bench_fir_start_ns,47707.3
aplite_cluster_change_166,cell_area_um2,544570
aplite_cluster_change_166,core_area_um2,4.49144e+06
aplite_cluster_change_166,die_area_um2,4.5007e+06
aplite_cluster_change_166,excepted_endpoints,10476
aplite_cluster_change_166,exceptions,18
aplite_cluster_change_166,hold_slack_ns,0.09243
aplite_cluster_change_166,max_delays_ns,51.4
aplite_cluster_change_166,period_ns,6
aplite_cluster_change_166,power_mw,127.762
aplite_cluster_change_166,setup_slack_ns,0.147261
aplite_cluster_change_166,synth_cells,15952
aplite_cluster_change_166,timed_endpoints,49709
aplite_cluster_change_166,wire_length_um,3.70287e+06
aplite_slot,bench_cycles,9711
aplite_slot,bench_fir_cycles_per_output,64
aplite_slot,bench_fir_end_ns,63343.7
aplite_slot,bench_fir_start_ns,47707.3
aplite_slot,cell_area_um2,410617
aplite_slot,core_area_um2,600044
aplite_slot,die_area_um2,600044
aplite_slot,excepted_endpoints,0
aplite_slot,exceptions,6
aplite_slot,hold_slack_ns,0.082148
aplite_slot,period_ns,6.666
aplite_slot,power_mw,19.6476
aplite_slot,setup_slack_ns,0.883368
aplite_slot,synth_cells,22374
aplite_slot,timed_endpoints,27440
aplite_slot,wire_length_um,1.27994e+06
aplite_slot_166,bench_cycles,10514
aplite_slot_166,bench_fir_cycles_per_output,64
aplite_slot_166,bench_fir_end_ns,61779
aplite_slot_166,bench_fir_start_ns,47707.3
aplite_slot_166,cell_area_um2,410617
aplite_slot_166,core_area_um2,600044
aplite_slot_166,die_area_um2,600044
aplite_slot_166,excepted_endpoints,0
aplite_slot_166,exceptions,6
aplite_slot_166,hold_slack_ns,0.082148
aplite_slot_166,period_ns,6
aplite_slot_166,power_mw,21.8309
aplite_slot_166,setup_slack_ns,0.217369
aplite_slot_166,synth_cells,22374
aplite_slot_166,timed_endpoints,27440
aplite_slot_166,wire_length_um,1.27994e+06
aplite_slot_change,bench_cycles,9711
aplite_slot_change,bench_fir_cycles_per_output,64
aplite_slot_change,bench_fir_end_ns,63343.7
aplite_slot_change,bench_fir_start_ns,47707.3
aplite_slot_change,cell_area_um2,410617
aplite_slot_change,core_area_um2,600044
aplite_slot_change,die_area_um2,600044
aplite_slot_change,excepted_endpoints,0
aplite_slot_change,exceptions,6
aplite_slot_change,hold_slack_ns,0.079976
aplite_slot_change,period_ns,6.666
aplite_slot_change,power_mw,19.6503
aplite_slot_change,setup_slack_ns,0.896831
aplite_slot_change,synth_cells,22374
aplite_slot_change,timed_endpoints,27449
aplite_slot_change,wire_length_um,1.28025e+06
aplite_slot_change_166,bench_cycles,10514
aplite_slot_change_166,bench_fir_cycles_per_output,64
aplite_slot_change_166,bench_fir_end_ns,61779
aplite_slot_change_166,bench_fir_start_ns,47707.3
aplite_slot_change_166,cell_area_um2,410617
aplite_slot_change_166,core_area_um2,600044
aplite_slot_change_166,die_area_um2,600044
aplite_slot_change_166,excepted_endpoints,0
aplite_slot_change_166,exceptions,6
aplite_slot_change_166,hold_slack_ns,0.079976
aplite_slot_change_166,period_ns,6
aplite_slot_change_166,power_mw,21.8339
aplite_slot_change_166,setup_slack_ns,0.23083
aplite_slot_change_166,synth_cells,22374
aplite_slot_change_166,timed_endpoints,27449
aplite_slot_change_166,wire_length_um,1.28025e+06
