name,figure,value
nse_tile,angle_latency_scaled,18.2857
nse_tile,bench_angle_latency_cycles,16
nse_tile,bench_micro_rotations,14
nse_tile,cell_area_um2,311977
nse_tile,core_area_um2,494068
nse_tile,die_area_um2,505009
nse_tile,excepted_endpoints,0
nse_tile,exceptions,2
nse_tile,hold_slack_ns,0.055884
nse_tile,period_ns,7.5
nse_tile,power_mw,17.6122
nse_tile,setup_slack_ns,1.0505
nse_tile,synth_cells,21080
nse_tile,timed_endpoints,6964
nse_tile,wire_length_um,602170
nse_tile_150,angle_latency_scaled,18.2857
nse_tile_150,bench_angle_latency_cycles,16
nse_tile_150,bench_micro_rotations,14
nse_tile_150,cell_area_um2,311977
nse_tile_150,core_area_um2,494068
nse_tile_150,die_area_um2,505009
nse_tile_150,excepted_endpoints,0
nse_tile_150,exceptions,2
nse_tile_150,hold_slack_ns,0.055884
nse_tile_150,period_ns,6.667
nse_tile_150,power_mw,19.8093
nse_tile_150,setup_slack_ns,0.217499
nse_tile_150,synth_cells,21080
nse_tile_150,timed_endpoints,6964
nse_tile_150,wire_length_um,602170
nse_top,bench_sustained_from_ns,359288
nse_top,bench_sustained_to_ns,663938
nse_top,bench_update_cycles,32160
nse_top,bench_weight_latency_cycles,4
nse_top,cell_area_um2,776670
nse_top,core_area_um2,7.72745e+06
nse_top,die_area_um2,7.97549e+06
nse_top,excepted_endpoints,2722
nse_top,exceptions,8
nse_top,hold_slack_ns,0.09515
nse_top,max_delays_ns,7.5
nse_top,period_ns,7.5
nse_top,power_mw,112.284
nse_top,setup_slack_ns,1.18896
nse_top,synth_cells,27343
nse_top,timed_endpoints,36754
nse_top,wire_length_um,6.84809e+06
nse_top_150,bench_sustained_from_ns,320577
nse_top_150,bench_sustained_to_ns,592498
nse_top_150,bench_update_cycles,32159
nse_top_150,bench_weight_latency_cycles,4
nse_top_150,cell_area_um2,776670
nse_top_150,core_area_um2,7.72745e+06
nse_top_150,die_area_um2,7.97549e+06
nse_top_150,excepted_endpoints,2722
nse_top_150,exceptions,8
nse_top_150,hold_slack_ns,0.09515
nse_top_150,max_delays_ns,6.667
nse_top_150,period_ns,6.667
nse_top_150,power_mw,126.135
nse_top_150,setup_slack_ns,0.355959
nse_top_150,synth_cells,27343
nse_top_150,timed_endpoints,36754
nse_top_150,wire_length_um,6.84809e+06
nse_top_eco,bench_sustained_from_ns,359228
nse_top_eco,bench_sustained_to_ns,663878
nse_top_eco,bench_update_cycles,32160
nse_top_eco,bench_weight_latency_cycles,4
nse_top_eco,cell_area_um2,768845
nse_top_eco,core_area_um2,7.72745e+06
nse_top_eco,die_area_um2,7.97549e+06
nse_top_eco,excepted_endpoints,2726
nse_top_eco,exceptions,8
nse_top_eco,hold_slack_ns,0.074308
nse_top_eco,max_delays_ns,7.5
nse_top_eco,period_ns,7.5
nse_top_eco,power_mw,108.92
nse_top_eco,setup_slack_ns,0.606281
nse_top_eco,synth_cells,27234
nse_top_eco,timed_endpoints,36758
nse_top_eco,wire_length_um,6.82934e+06
nse_top_wb512,bench_sustained_from_ns,359288
nse_top_wb512,bench_sustained_to_ns,663938
nse_top_wb512,bench_update_cycles,32160
nse_top_wb512,bench_weight_latency_cycles,4
nse_top_wb512,cell_area_um2,702343
nse_top_wb512,core_area_um2,7.33273e+06
nse_top_wb512,die_area_um2,7.57445e+06
nse_top_wb512,excepted_endpoints,2628
nse_top_wb512,exceptions,8
nse_top_wb512,hold_slack_ns,0.091513
nse_top_wb512,max_delays_ns,7.5
nse_top_wb512,period_ns,7.5
nse_top_wb512,power_mw,112.405
nse_top_wb512,setup_slack_ns,0.362199
nse_top_wb512,synth_cells,25341
nse_top_wb512,timed_endpoints,33004
nse_top_wb512,wire_length_um,6.02629e+06
nse_top_wide,bench_sustained_from_ns,359288
nse_top_wide,bench_sustained_to_ns,663938
nse_top_wide,bench_update_cycles,32160
nse_top_wide,bench_weight_latency_cycles,4
nse_top_wide,cell_area_um2,777516
nse_top_wide,core_area_um2,7.72761e+06
nse_top_wide,die_area_um2,7.9876e+06
nse_top_wide,excepted_endpoints,2722
nse_top_wide,exceptions,8
nse_top_wide,hold_slack_ns,0.104766
nse_top_wide,max_delays_ns,7.5
nse_top_wide,period_ns,7.5
nse_top_wide,power_mw,112.103
nse_top_wide,setup_slack_ns,1.04868
nse_top_wide,synth_cells,27343
nse_top_wide,timed_endpoints,36754
nse_top_wide,wire_length_um,6.93539e+06
nse_top_wide_150,bench_sustained_from_ns,320577
nse_top_wide_150,bench_sustained_to_ns,592498
nse_top_wide_150,bench_update_cycles,32159
nse_top_wide_150,bench_weight_latency_cycles,4
nse_top_wide_150,cell_area_um2,777516
nse_top_wide_150,core_area_um2,7.72761e+06
nse_top_wide_150,die_area_um2,7.9876e+06
nse_top_wide_150,excepted_endpoints,2722
nse_top_wide_150,exceptions,8
nse_top_wide_150,hold_slack_ns,0.104766
nse_top_wide_150,max_delays_ns,6.667
nse_top_wide_150,period_ns,6.667
nse_top_wide_150,power_mw,125.938
nse_top_wide_150,setup_slack_ns,0.215683
nse_top_wide_150,synth_cells,27343
nse_top_wide_150,timed_endpoints,36754
nse_top_wide_150,wire_length_um,6.93539e+06
