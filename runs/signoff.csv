name,figure,value
mynah_fbc,bench_compress_px_per_kcycle,3967.5
mynah_fbc,bench_expand256_px_per_lane_kcycle,970.9
mynah_fbc,bench_expand_px_per_kcycle,3986
mynah_fbc,bench_lanes,4
mynah_fbc,bench_short_tail_260_compress_px_per_lane_kcycle,999.4
mynah_fbc,bench_short_tail_260_expand_px_per_lane_kcycle,985.5
mynah_fbc,bench_short_tail_264_compress_px_per_lane_kcycle,999.4
mynah_fbc,bench_short_tail_264_expand_px_per_lane_kcycle,1000
mynah_fbc,bench_short_tail_288_compress_px_per_lane_kcycle,999.4
mynah_fbc,bench_short_tail_288_expand_px_per_lane_kcycle,1000
mynah_fbc,bench_short_tail_520_compress_px_per_lane_kcycle,1000
mynah_fbc,bench_short_tail_520_expand_px_per_lane_kcycle,1000
mynah_fbc,bench_snoop_stream_px_per_kcycle,3762.4
mynah_fbc,cell_area_um2,15991.5
mynah_fbc,compress_px_per_lane_kcycle,991.875
mynah_fbc,core_area_um2,42616.5
mynah_fbc,die_area_um2,43516.8
mynah_fbc,excepted_endpoints,2644
mynah_fbc,exceptions,36
mynah_fbc,expand_px_per_lane_kcycle,996.5
mynah_fbc,hold_slack_ns,0.006035
mynah_fbc,max_delays_ns,0.6
mynah_fbc,period_ns,1
mynah_fbc,power_mw,98.3526
mynah_fbc,setup_slack_ns,0.011302
mynah_fbc,synth_cells,89048
mynah_fbc,timed_endpoints,128839
mynah_fbc,wire_length_um,776472
