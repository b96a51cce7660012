name,figure,value
dfs_classifier,bench_accept_interval_cycles,4
dfs_classifier,bench_accept_interval_one_bank_cycles,1
dfs_classifier,bench_agc_latency_cycles,6
dfs_classifier,bench_bin_drain_cycles,9
dfs_classifier,bench_bin_latency_cycles,3
dfs_classifier,bench_lookback_depth,8
dfs_classifier,bench_readout_cycles,64
dfs_classifier,bench_readout_start_cycles,5
dfs_classifier,cell_area_um2,3685.85
dfs_classifier,core_area_um2,7421.8
dfs_classifier,die_area_um2,7888.32
dfs_classifier,excepted_endpoints,0
dfs_classifier,exceptions,2
dfs_classifier,hold_slack_ns,0.009614
dfs_classifier,period_ns,0.941
dfs_classifier,power_mw,14.9881
dfs_classifier,setup_slack_ns,0.061546
dfs_classifier,synth_cells,25394
dfs_classifier,timed_endpoints,13840
dfs_classifier,wire_length_um,166246
dfs_classifier_eco,bench_accept_interval_cycles,4
dfs_classifier_eco,bench_accept_interval_one_bank_cycles,1
dfs_classifier_eco,bench_agc_latency_cycles,6
dfs_classifier_eco,bench_bin_drain_cycles,9
dfs_classifier_eco,bench_bin_latency_cycles,3
dfs_classifier_eco,bench_lookback_depth,8
dfs_classifier_eco,bench_readout_cycles,64
dfs_classifier_eco,bench_readout_start_cycles,5
dfs_classifier_eco,cell_area_um2,3697.47
dfs_classifier_eco,core_area_um2,7421.8
dfs_classifier_eco,die_area_um2,7888.32
dfs_classifier_eco,eco_added_resized_pct,0.327338
dfs_classifier_eco,eco_moved_pct,0
dfs_classifier_eco,excepted_endpoints,0
dfs_classifier_eco,exceptions,2
dfs_classifier_eco,hold_slack_ns,0.004597
dfs_classifier_eco,period_ns,0.941
dfs_classifier_eco,power_mw,14.9893
dfs_classifier_eco,setup_slack_ns,0.061644
dfs_classifier_eco,synth_cells,29022
dfs_classifier_eco,timed_endpoints,13840
dfs_classifier_eco,wire_length_um,166307
dfs_slice,bench_accept_interval_cycles,4
dfs_slice,bench_accept_interval_one_bank_cycles,1
dfs_slice,bench_agc_latency_cycles,6
dfs_slice,bench_bin_drain_cycles,9
dfs_slice,bench_bin_latency_cycles,3
dfs_slice,bench_lookback_depth,8
dfs_slice,bench_readout_cycles,64
dfs_slice,bench_readout_start_cycles,5
dfs_slice,cell_area_um2,4705.62
dfs_slice,core_area_um2,11521.5
dfs_slice,die_area_um2,12047.6
dfs_slice,excepted_endpoints,0
dfs_slice,exceptions,2
dfs_slice,hold_slack_ns,0.00597
dfs_slice,period_ns,0.941
dfs_slice,power_mw,29.6908
dfs_slice,setup_slack_ns,0.012181
dfs_slice,synth_cells,30284
dfs_slice,timed_endpoints,17136
dfs_slice,wire_length_um,156172
dfs_slice_eco,bench_accept_interval_cycles,4
dfs_slice_eco,bench_accept_interval_one_bank_cycles,1
dfs_slice_eco,bench_agc_latency_cycles,6
dfs_slice_eco,bench_bin_drain_cycles,9
dfs_slice_eco,bench_bin_latency_cycles,3
dfs_slice_eco,bench_lookback_depth,8
dfs_slice_eco,bench_readout_cycles,64
dfs_slice_eco,bench_readout_start_cycles,5
dfs_slice_eco,cell_area_um2,4708.45
dfs_slice_eco,core_area_um2,11521.5
dfs_slice_eco,die_area_um2,12047.6
dfs_slice_eco,eco_added_resized_pct,0.0806788
dfs_slice_eco,eco_moved_pct,0
dfs_slice_eco,excepted_endpoints,0
dfs_slice_eco,exceptions,2
dfs_slice_eco,hold_slack_ns,0.004657
dfs_slice_eco,period_ns,0.941
dfs_slice_eco,power_mw,29.6914
dfs_slice_eco,setup_slack_ns,0.011178
dfs_slice_eco,synth_cells,35945
dfs_slice_eco,timed_endpoints,17136
dfs_slice_eco,wire_length_um,156228
dfs_top,accept_interval_over_half_depth_cycles,0
dfs_top,bench_accept_interval_cycles,4
dfs_top,bench_accept_interval_one_bank_cycles,1
dfs_top,bench_agc_latency_cycles,6
dfs_top,bench_bin_drain_cycles,9
dfs_top,bench_bin_latency_cycles,3
dfs_top,bench_lookback_depth,8
dfs_top,bench_readout_cycles,64
dfs_top,bench_readout_start_cycles,5
dfs_top,bin_latency_over_depth_cycles,-5
dfs_top,cell_area_um2,1480.63
dfs_top,core_area_um2,70901.3
dfs_top,die_area_um2,72200
dfs_top,die_aspect_from_two,0
dfs_top,excepted_endpoints,336
dfs_top,exceptions,8
dfs_top,hold_slack_ns,0.006095
dfs_top,max_delays_ns,0.941
dfs_top,period_ns,0.941
dfs_top,power_mw,137.917
dfs_top,setup_slack_ns,0.018943
dfs_top,synth_cells,5236
dfs_top,timed_endpoints,7486
dfs_top,wire_length_um,224292
dfs_top_eco,accept_interval_over_half_depth_cycles,0
dfs_top_eco,bench_accept_interval_cycles,4
dfs_top_eco,bench_accept_interval_one_bank_cycles,1
dfs_top_eco,bench_agc_latency_cycles,6
dfs_top_eco,bench_bin_drain_cycles,9
dfs_top_eco,bench_bin_latency_cycles,3
dfs_top_eco,bench_lookback_depth,8
dfs_top_eco,bench_readout_cycles,64
dfs_top_eco,bench_readout_start_cycles,5
dfs_top_eco,bin_latency_over_depth_cycles,-5
dfs_top_eco,cell_area_um2,1511.71
dfs_top_eco,core_area_um2,70901.3
dfs_top_eco,die_area_um2,72200
dfs_top_eco,die_aspect_from_two,0
dfs_top_eco,eco_added_resized_pct,2.85006
dfs_top_eco,eco_moved_pct,0.0413052
dfs_top_eco,excepted_endpoints,336
dfs_top_eco,exceptions,8
dfs_top_eco,hold_slack_ns,0.002914
dfs_top_eco,max_delays_ns,0.941
dfs_top_eco,period_ns,0.941
dfs_top_eco,power_mw,137.923
dfs_top_eco,setup_slack_ns,0.018585
dfs_top_eco,synth_cells,12105
dfs_top_eco,timed_endpoints,7486
dfs_top_eco,wire_length_um,224770
