name,figure,value
scanout_partition,bench_line_cycles,375
scanout_partition,bench_narrow_window_px_per_kcycle,235
scanout_partition,bench_recompress_px_per_kcycle,1022
scanout_partition,bench_strobe_latency_cycles,16
scanout_partition,cell_area_um2,445067
scanout_partition,core_area_um2,1.01697e+06
scanout_partition,die_area_um2,1.07978e+06
scanout_partition,excepted_endpoints,0
scanout_partition,exceptions,2
scanout_partition,hold_slack_ns,0.050776
scanout_partition,period_ns,6.4549
scanout_partition,power_mw,40.938
scanout_partition,setup_slack_ns,0.369219
scanout_partition,synth_cells,23441
scanout_partition,timed_endpoints,21312
scanout_partition,wire_length_um,1.30755e+06
superion_fbc,bench_line_cycles,375
superion_fbc,bench_narrow_window_px_per_kcycle,235
superion_fbc,bench_recompress_px_per_kcycle,1022
superion_fbc,bench_strobe_latency_cycles,16
superion_fbc,cell_area_um2,1.76087e+06
superion_fbc,core_area_um2,7.94823e+06
superion_fbc,die_area_um2,8.14477e+06
superion_fbc,excepted_endpoints,25361
superion_fbc,exceptions,20
superion_fbc,hold_slack_ns,0.063848
superion_fbc,max_delays_ns,54.4549
superion_fbc,period_ns,6.4549
superion_fbc,power_mw,298.522
superion_fbc,setup_slack_ns,0.097478
superion_fbc,synth_cells,87625
superion_fbc,timed_endpoints,88496
superion_fbc,wire_length_um,5.41679e+06
