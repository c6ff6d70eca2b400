name,figure,value
nse_tile,angle_latency_scaled,18.2857
nse_tile,bench_angle_latency_cycles,16
nse_tile,bench_micro_rotations,14
nse_tile,cell_area_um2,299539
nse_tile,core_area_um2,494068
nse_tile,die_area_um2,505009
nse_tile,excepted_endpoints,0
nse_tile,exceptions,2
nse_tile,hold_slack_ns,0.055865
nse_tile,period_ns,7.5
nse_tile,power_mw,17.3566
nse_tile,setup_slack_ns,0.297346
nse_tile,synth_cells,20227
nse_tile,timed_endpoints,6964
nse_tile,wire_length_um,590102
