name,figure,value
mynah_fbc,bench_compress_px_per_kcycle,3967.5
mynah_fbc,bench_expand256_px_per_lane_kcycle,881.2
mynah_fbc,bench_expand_px_per_kcycle,3964.4
mynah_fbc,bench_lanes,4
mynah_fbc,bench_snoop_stream_px_per_kcycle,3761.8
mynah_fbc,cell_area_um2,15609.3
mynah_fbc,compress_px_per_lane_kcycle,991.875
mynah_fbc,core_area_um2,42616.5
mynah_fbc,die_area_um2,43516.8
mynah_fbc,excepted_endpoints,2640
mynah_fbc,exceptions,36
mynah_fbc,expand_px_per_lane_kcycle,991.1
mynah_fbc,hold_slack_ns,0.008002
mynah_fbc,max_delays_ns,0.6
mynah_fbc,period_ns,1
mynah_fbc,power_mw,97.6807
mynah_fbc,setup_slack_ns,0.006192
mynah_fbc,synth_cells,86782
mynah_fbc,timed_endpoints,125983
mynah_fbc,wire_length_um,771594
