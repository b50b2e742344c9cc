name,figure,value
pdr_tile,bench_patch_cycles,17440
pdr_tile,cell_area_um2,2356.74
pdr_tile,core_area_um2,3412.45
pdr_tile,die_area_um2,3685.97
pdr_tile,excepted_endpoints,0
pdr_tile,exceptions,2
pdr_tile,hold_slack_ns,0.011193
pdr_tile,period_ns,0.9375
pdr_tile,power_mw,7.51753
pdr_tile,setup_slack_ns,0.031964
pdr_tile,synth_cells,13003
pdr_tile,timed_endpoints,11526
pdr_tile,wire_length_um,67728.1
pdr_top,bench_patch_cycles,17440
pdr_top,cell_area_um2,5146.42
pdr_top,core_area_um2,122580
pdr_top,die_area_um2,122580
pdr_top,excepted_endpoints,460
pdr_top,exceptions,14
pdr_top,hold_slack_ns,0.007838
pdr_top,max_delays_ns,10.9375
pdr_top,period_ns,0.9375
pdr_top,power_mw,117.069
pdr_top,setup_slack_ns,0.072049
pdr_top,synth_cells,20083
pdr_top,timed_endpoints,36304
pdr_top,wire_length_um,1.0426e+06
