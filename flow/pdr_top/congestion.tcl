source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place

# the platform's usual reduction of the signal layers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_iterations 100 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_map.rpt
exit
