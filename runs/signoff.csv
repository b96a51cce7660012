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
dfs_slice,cell_area_um2,4726.73
dfs_slice,core_area_um2,11521.5
dfs_slice,die_area_um2,12047.6
dfs_slice,excepted_endpoints,0
dfs_slice,exceptions,2
dfs_slice,hold_slack_ns,0.00638
dfs_slice,period_ns,0.941
dfs_slice,power_mw,29.6856
dfs_slice,setup_slack_ns,0.015712
dfs_slice,synth_cells,30350
dfs_slice,timed_endpoints,17136
dfs_slice,wire_length_um,157934
dfs_slice_eco,bench_accept_interval_cycles,4
dfs_slice_eco,bench_accept_interval_one_bank_cycles,1
dfs_slice_eco,bench_agc_latency_cycles,6
dfs_slice_eco,bench_bin_drain_cycles,9
dfs_slice_eco,bench_bin_latency_cycles,3
dfs_slice_eco,bench_lookback_depth,8
dfs_slice_eco,bench_readout_cycles,64
dfs_slice_eco,bench_readout_start_cycles,5
dfs_slice_eco,cell_area_um2,4730.79
dfs_slice_eco,core_area_um2,11521.5
dfs_slice_eco,die_area_um2,12047.6
dfs_slice_eco,eco_added_resized_pct,0.113429
dfs_slice_eco,eco_moved_pct,0
dfs_slice_eco,excepted_endpoints,0
dfs_slice_eco,exceptions,2
dfs_slice_eco,hold_slack_ns,0.005221
dfs_slice_eco,period_ns,0.941
dfs_slice_eco,power_mw,29.6855
dfs_slice_eco,setup_slack_ns,0.015672
dfs_slice_eco,synth_cells,36146
dfs_slice_eco,timed_endpoints,17136
dfs_slice_eco,wire_length_um,157965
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
dfs_top,cell_area_um2,1469.94
dfs_top,core_area_um2,70901.3
dfs_top,die_area_um2,72200
dfs_top,die_aspect_from_two,0
dfs_top,excepted_endpoints,336
dfs_top,exceptions,8
dfs_top,hold_slack_ns,0.005621
dfs_top,max_delays_ns,0.941
dfs_top,period_ns,0.941
dfs_top,power_mw,137.967
dfs_top,setup_slack_ns,0.021168
dfs_top,synth_cells,5279
dfs_top,timed_endpoints,7486
dfs_top,wire_length_um,221874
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
dfs_top_eco,cell_area_um2,1499.17
dfs_top_eco,core_area_um2,70901.3
dfs_top_eco,die_area_um2,72200
dfs_top_eco,die_aspect_from_two,0
dfs_top_eco,eco_added_resized_pct,2.85106
dfs_top_eco,eco_moved_pct,0.0340426
dfs_top_eco,excepted_endpoints,336
dfs_top_eco,exceptions,8
dfs_top_eco,hold_slack_ns,0.005864
dfs_top_eco,max_delays_ns,0.941
dfs_top_eco,period_ns,0.941
dfs_top_eco,power_mw,137.971
dfs_top_eco,setup_slack_ns,0.016849
dfs_top_eco,synth_cells,11750
dfs_top_eco,timed_endpoints,7486
dfs_top_eco,wire_length_um,222213
