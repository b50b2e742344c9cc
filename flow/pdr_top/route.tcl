source [file join [file dirname [info script]] setup.tcl]

load_stage 4_cts 1
relax_scan_enable

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/5_route_congestion.rpt

# no design repair here: on global routes it buffered some 23,000 nets over
# the tiles and memories for sharper edges, which no limit asks for, and the
# incremental route then overflowed
# hold waits for the extracted wires of the routed top
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -max_buffer_percent 0
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_route_congestion_repaired.rpt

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
