source [file join [file dirname [info script]] setup.tcl]

# The sign-off holds the port registers to their window at SS, TT and FF,
# and the ECO stage balances them at SS and FF, which hold the repairs'
# corners; TT is checked in a session of its own, since with it loaded every
# repair of the ECO stage would work at three corners
set corners {slow typical fast}
load_stage 6_eco 1 $corners
relax_scan_enable
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extraction_options
check_port_window $port_inputs $port_outputs clk [expr {0.75 * 0.05 * [get_property [get_clocks clk] period]}] \
  $corners $::env(REPORTS_DIR)/6_eco.port_window
exit
