source [file join [file dirname [info script]] setup.tcl]

load_stage 4_cts 1
relax_scan_enable
route_globally 5_route
write_gcell_grid $::env(REPORTS_DIR)/5_route.gcells

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_stage
save_stage 5_route 1

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_stage 5_route
exit
