source [file join [file dirname [info script]] setup.tcl]

# the route stage's global routing alone, to judge a floorplan or placement
# before detailed routing
load_stage 4_cts 1
relax_scan_enable
route_globally 5_groute
write_gcell_grid $::env(REPORTS_DIR)/5_groute.gcells
estimate_parasitics -global_routing
report_stage 5_groute
exit
