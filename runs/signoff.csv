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
