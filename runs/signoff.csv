name,figure,value
rfc_lane,bench_compress_blocks_per_cycle,8
rfc_lane,bench_cycles,4596
rfc_lane,bench_decompress_blocks_per_cycle,8
rfc_lane,bench_hit_latency_cycles,9
rfc_lane,cell_area_um2,2548.54
rfc_lane,core_area_um2,7997.86
rfc_lane,die_area_um2,8432.34
rfc_lane,excepted_endpoints,0
rfc_lane,exceptions,4
rfc_lane,hold_slack_ns,0.010287
rfc_lane,period_ns,1
rfc_lane,power_mw,25.3654
rfc_lane,setup_slack_ns,0.138783
rfc_lane,synth_cells,14241
rfc_lane,timed_endpoints,12184
rfc_lane,wire_length_um,96281.8
rfc_lane_eco,bench_compress_blocks_per_cycle,8
rfc_lane_eco,bench_cycles,4596
rfc_lane_eco,bench_decompress_blocks_per_cycle,8
rfc_lane_eco,bench_hit_latency_cycles,9
rfc_lane_eco,cell_area_um2,2558.59
rfc_lane_eco,core_area_um2,7997.86
rfc_lane_eco,die_area_um2,8432.34
rfc_lane_eco,eco_changed_pct,1.1826
rfc_lane_eco,excepted_endpoints,0
rfc_lane_eco,exceptions,4
rfc_lane_eco,hold_slack_ns,0.010232
rfc_lane_eco,period_ns,1
rfc_lane_eco,power_mw,25.4238
rfc_lane_eco,setup_slack_ns,0.139019
rfc_lane_eco,synth_cells,14354
rfc_lane_eco,timed_endpoints,12188
rfc_lane_eco,wire_length_um,97534.9
rfc_top,bench_compress_blocks_per_cycle,8
rfc_top,bench_cycles,4600
rfc_top,bench_decompress_blocks_per_cycle,8
rfc_top,bench_hit_latency_cycles,9
rfc_top,cell_area_um2,6613.72
rfc_top,core_area_um2,100928
rfc_top,die_area_um2,102494
rfc_top,excepted_endpoints,646
rfc_top,exceptions,16
rfc_top,hold_slack_ns,0.010523
rfc_top,max_delays_ns,1
rfc_top,period_ns,1
rfc_top,power_mw,221.322
rfc_top,setup_slack_ns,0.011624
rfc_top,synth_cells,25117
rfc_top,timed_endpoints,45009
rfc_top,wire_length_um,552950
rfc_top_eco,bench_compress_blocks_per_cycle,8
rfc_top_eco,bench_cycles,4600
rfc_top_eco,bench_decompress_blocks_per_cycle,8
rfc_top_eco,bench_hit_latency_cycles,9
rfc_top_eco,cell_area_um2,6613.72
rfc_top_eco,core_area_um2,100928
rfc_top_eco,die_area_um2,102494
rfc_top_eco,excepted_endpoints,646
rfc_top_eco,exceptions,16
rfc_top_eco,hold_slack_ns,0.010523
rfc_top_eco,max_delays_ns,1
rfc_top_eco,period_ns,1
rfc_top_eco,power_mw,221.902
rfc_top_eco,setup_slack_ns,0.011624
rfc_top_eco,synth_cells,25117
rfc_top_eco,timed_endpoints,45025
rfc_top_eco,wire_length_um,552950
