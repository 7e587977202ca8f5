name,figure,value
vba_slice,bench_cycles,15647
vba_slice,bench_latency_checks,0
vba_slice,cell_area_um2,11702.4
vba_slice,core_area_um2,38565
vba_slice,die_area_um2,39454.7
vba_slice,excepted_endpoints,0
vba_slice,exceptions,2
vba_slice,hold_slack_ns,0.013081
vba_slice,period_ns,0.6667
vba_slice,power_mw,85.6895
vba_slice,setup_slack_ns,0.009949
vba_slice,synth_cells,66062
vba_slice,timed_endpoints,53748
vba_slice,wire_length_um,578015
vba_top,bench_blocks_per_kband,2229
vba_top,bench_cycles,16001
vba_top,bench_first_record_latency,38
vba_top,bench_lanes_per_slice,1
vba_top,bench_model_listed_per_kkey,44
vba_top,bench_model_sent_keys_per_lane_kcycle,246
vba_top,bench_model_walked_keys_per_lane_kcycle,856
vba_top,bench_pixels_per_kcycle,1535
vba_top,bench_reset_release_cycles,23
vba_top,cell_area_um2,5335.57
vba_top,core_area_um2,69223.2
vba_top,die_area_um2,200396
vba_top,excepted_endpoints,2
vba_top,exceptions,5
vba_top,hold_slack_ns,0.006956
vba_top,max_delays_ns,0.6667
vba_top,period_ns,0.6667
vba_top,pixels_per_lane_kcycle,1535
vba_top,power_mw,379.685
vba_top,setup_slack_ns,0.019293
vba_top,synth_cells,24601
vba_top,timed_endpoints,31826
vba_top,wire_length_um,548342
