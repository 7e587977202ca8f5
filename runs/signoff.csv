name,figure,value
vba_slice,bench_cycles,15647
vba_slice,bench_latency_checks,0
vba_slice,cell_area_um2,10656.6
vba_slice,core_area_um2,38565
vba_slice,die_area_um2,39455
vba_slice,excepted_endpoints,0
vba_slice,exceptions,2
vba_slice,hold_slack_ns,0.013244
vba_slice,period_ns,0.7407
vba_slice,power_mw,129.049
vba_slice,setup_slack_ns,0.022311
vba_slice,synth_cells,62496
vba_slice,timed_endpoints,52352
vba_slice,wire_length_um,550325
vba_slice_eco,bench_cycles,15647
vba_slice_eco,bench_latency_checks,0
vba_slice_eco,cell_area_um2,10656.6
vba_slice_eco,core_area_um2,38565
vba_slice_eco,die_area_um2,39455
vba_slice_eco,excepted_endpoints,0
vba_slice_eco,exceptions,2
vba_slice_eco,hold_slack_ns,0.013244
vba_slice_eco,period_ns,0.7407
vba_slice_eco,power_mw,129.049
vba_slice_eco,setup_slack_ns,0.022311
vba_slice_eco,synth_cells,62496
vba_slice_eco,timed_endpoints,52352
vba_slice_eco,wire_length_um,550325
vba_top,bench_blocks_per_kband,2229
vba_top,bench_cycles,16001
vba_top,bench_first_record_latency,38
vba_top,bench_lanes_per_slice,1
vba_top,bench_model_listed_per_kkey,44
vba_top,bench_model_sent_keys_per_lane_kcycle,246
vba_top,bench_model_walked_keys_per_lane_kcycle,856
vba_top,bench_pixels_per_kcycle,1535
vba_top,bench_reset_release_cycles,23
vba_top,cell_area_um2,5299.29
vba_top,core_area_um2,69223.2
vba_top,die_area_um2,200396
vba_top,excepted_endpoints,2
vba_top,exceptions,5
vba_top,hold_slack_ns,0.00964
vba_top,max_delays_ns,0.7407
vba_top,period_ns,0.7407
vba_top,pixels_per_lane_kcycle,1535
vba_top,power_mw,567.943
vba_top,setup_slack_ns,0.057012
vba_top,synth_cells,23367
vba_top,timed_endpoints,31816
vba_top,wire_length_um,531255
vba_top_eco,bench_blocks_per_kband,2229
vba_top_eco,bench_cycles,16001
vba_top_eco,bench_first_record_latency,38
vba_top_eco,bench_lanes_per_slice,1
vba_top_eco,bench_model_listed_per_kkey,44
vba_top_eco,bench_model_sent_keys_per_lane_kcycle,246
vba_top_eco,bench_model_walked_keys_per_lane_kcycle,856
vba_top_eco,bench_pixels_per_kcycle,1535
vba_top_eco,bench_reset_release_cycles,23
vba_top_eco,cell_area_um2,5299.29
vba_top_eco,core_area_um2,69223.2
vba_top_eco,die_area_um2,200396
vba_top_eco,excepted_endpoints,2
vba_top_eco,exceptions,5
vba_top_eco,hold_slack_ns,0.00964
vba_top_eco,max_delays_ns,0.7407
vba_top_eco,period_ns,0.7407
vba_top_eco,pixels_per_lane_kcycle,1535
vba_top_eco,power_mw,567.943
vba_top_eco,setup_slack_ns,0.057012
vba_top_eco,synth_cells,23930
vba_top_eco,timed_endpoints,31816
vba_top_eco,wire_length_um,531255
