name,figure,value
mynah_fbc,bench_compress_px_per_kcycle,3967.5
mynah_fbc,bench_expand_px_per_kcycle,3964.4
mynah_fbc,bench_lanes,4
mynah_fbc,bench_snoop_stream_px_per_kcycle,3737.2
mynah_fbc,cell_area_um2,15546.5
mynah_fbc,compress_px_per_lane_kcycle,991.875
mynah_fbc,core_area_um2,42641
mynah_fbc,die_area_um2,43541.4
mynah_fbc,excepted_endpoints,2640
mynah_fbc,exceptions,36
mynah_fbc,expand_px_per_lane_kcycle,991.1
mynah_fbc,hold_slack_ns,0.0076
mynah_fbc,max_delays_ns,0.6
mynah_fbc,period_ns,1
mynah_fbc,power_mw,98.1656
mynah_fbc,setup_slack_ns,0.010126
mynah_fbc,synth_cells,87055
mynah_fbc,timed_endpoints,125950
mynah_fbc,wire_length_um,773314
