name,figure,value
pdr_tile,bench_patch_cycles,17440
pdr_tile,cell_area_um2,2341.14
pdr_tile,core_area_um2,3412.45
pdr_tile,die_area_um2,3685.97
pdr_tile,excepted_endpoints,0
pdr_tile,exceptions,2
pdr_tile,hold_slack_ns,0.007281
pdr_tile,period_ns,0.9375
pdr_tile,power_mw,7.49795
pdr_tile,setup_slack_ns,0.013833
pdr_tile,synth_cells,13003
pdr_tile,timed_endpoints,11526
pdr_tile,wire_length_um,67568.3
