name,figure,value
pdr_tile,bench_patch_cycles,17448
pdr_tile,cell_area_um2,2371.96
pdr_tile,core_area_um2,3367.98
pdr_tile,die_area_um2,3639.75
pdr_tile,excepted_endpoints,0
pdr_tile,exceptions,1
pdr_tile,hold_slack_ns,0.011758
pdr_tile,period_ns,0.9375
pdr_tile,power_mw,5.43087
pdr_tile,setup_slack_ns,0.034415
pdr_tile,synth_cells,12625
pdr_tile,timed_endpoints,14411
pdr_tile,wire_length_um,69083.9
pdr_tile_1200,bench_patch_cycles,17448
pdr_tile_1200,cell_area_um2,2397.4
pdr_tile_1200,core_area_um2,3367.98
pdr_tile_1200,die_area_um2,3639.75
pdr_tile_1200,excepted_endpoints,0
pdr_tile_1200,exceptions,1
pdr_tile_1200,hold_slack_ns,0.010299
pdr_tile_1200,period_ns,0.8333
pdr_tile_1200,power_mw,6.17654
pdr_tile_1200,setup_slack_ns,0.033694
pdr_tile_1200,synth_cells,13209
pdr_tile_1200,timed_endpoints,14411
pdr_tile_1200,wire_length_um,71364.4
pdr_top,bench_patch_cycles,17448
pdr_top,cell_area_um2,4888
pdr_top,core_area_um2,122150
pdr_top,die_area_um2,122150
pdr_top,excepted_endpoints,842
pdr_top,exceptions,13
pdr_top,hold_slack_ns,0.005417
pdr_top,max_delays_ns,10.9375
pdr_top,period_ns,0.9375
pdr_top,power_mw,99.6804
pdr_top,setup_slack_ns,0.046844
pdr_top,synth_cells,20244
pdr_top,timed_endpoints,43369
pdr_top,wire_length_um,1.02278e+06
pdr_top_1200,bench_patch_cycles,17448
pdr_top_1200,cell_area_um2,5179.08
pdr_top_1200,core_area_um2,122150
pdr_top_1200,die_area_um2,122150
pdr_top_1200,excepted_endpoints,842
pdr_top_1200,exceptions,13
pdr_top_1200,hold_slack_ns,0.007056
pdr_top_1200,max_delays_ns,10.8333
pdr_top_1200,period_ns,0.8333
pdr_top_1200,power_mw,112.42
pdr_top_1200,setup_slack_ns,0.105642
pdr_top_1200,synth_cells,20120
pdr_top_1200,timed_endpoints,43369
pdr_top_1200,wire_length_um,997734
pdr_top_compact,bench_patch_cycles,17448
pdr_top_compact,cell_area_um2,6824.15
pdr_top_compact,core_area_um2,101527
pdr_top_compact,die_area_um2,101527
pdr_top_compact,excepted_endpoints,842
pdr_top_compact,exceptions,13
pdr_top_compact,hold_slack_ns,0.010186
pdr_top_compact,max_delays_ns,10.9375
pdr_top_compact,period_ns,0.9375
pdr_top_compact,power_mw,100.716
pdr_top_compact,setup_slack_ns,0.035843
pdr_top_compact,synth_cells,20244
pdr_top_compact,timed_endpoints,43369
pdr_top_compact,wire_length_um,1.09572e+06
