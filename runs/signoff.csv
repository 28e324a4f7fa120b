name,figure,value
scanout_partition,bench_line_cycles,375
scanout_partition,bench_narrow_window_1_px_per_kcycle,1045
scanout_partition,bench_narrow_window_2_px_per_kcycle,989
scanout_partition,bench_narrow_window_4_px_per_kcycle,913
scanout_partition,bench_narrow_window_px_per_kcycle,1141
scanout_partition,bench_recompress_px_per_kcycle,1131
scanout_partition,bench_strobe_latency_cycles,16
scanout_partition,cell_area_um2,339099
scanout_partition,core_area_um2,860251
scanout_partition,die_area_um2,876214
scanout_partition,excepted_endpoints,0
scanout_partition,exceptions,2
scanout_partition,hold_slack_ns,0.053243
scanout_partition,period_ns,6.4549
scanout_partition,power_mw,23.6564
scanout_partition,setup_slack_ns,0
scanout_partition,synth_cells,15985
scanout_partition,timed_endpoints,16472
scanout_partition,wire_length_um,1.04914e+06
superion_fbc,bench_line_cycles,375
superion_fbc,bench_narrow_window_1_px_per_kcycle,1045
superion_fbc,bench_narrow_window_2_px_per_kcycle,989
superion_fbc,bench_narrow_window_4_px_per_kcycle,913
superion_fbc,bench_narrow_window_px_per_kcycle,1141
superion_fbc,bench_recompress_px_per_kcycle,1131
superion_fbc,bench_strobe_latency_cycles,16
superion_fbc,cell_area_um2,1.55196e+06
superion_fbc,core_area_um2,6.90051e+06
superion_fbc,die_area_um2,6.95057e+06
superion_fbc,excepted_endpoints,23890
superion_fbc,exceptions,20
superion_fbc,hold_slack_ns,0.031362
superion_fbc,max_delays_ns,54.4549
superion_fbc,period_ns,6.4549
superion_fbc,power_mw,145.018
superion_fbc,setup_slack_ns,0
superion_fbc,synth_cells,62962
superion_fbc,timed_endpoints,81897
superion_fbc,wire_length_um,4.31474e+06
superion_fbc_eco,bench_line_cycles,375
superion_fbc_eco,bench_narrow_window_1_px_per_kcycle,1045
superion_fbc_eco,bench_narrow_window_2_px_per_kcycle,989
superion_fbc_eco,bench_narrow_window_4_px_per_kcycle,913
superion_fbc_eco,bench_narrow_window_px_per_kcycle,1141
superion_fbc_eco,bench_recompress_px_per_kcycle,1131
superion_fbc_eco,bench_strobe_latency_cycles,16
superion_fbc_eco,cell_area_um2,1.58108e+06
superion_fbc_eco,core_area_um2,6.90051e+06
superion_fbc_eco,die_area_um2,6.95057e+06
superion_fbc_eco,excepted_endpoints,23888
superion_fbc_eco,exceptions,20
superion_fbc_eco,hold_slack_ns,0.034487
superion_fbc_eco,max_delays_ns,54.4549
superion_fbc_eco,period_ns,6.4549
superion_fbc_eco,power_mw,146.975
superion_fbc_eco,setup_slack_ns,0
superion_fbc_eco,synth_cells,62962
superion_fbc_eco,timed_endpoints,81884
superion_fbc_eco,wire_length_um,4.37257e+06
