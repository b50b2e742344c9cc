source [file join [file dirname [info script]] setup.tcl]

load_stage 5_route 1
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extraction_options

# timing repair on extracted wires: only new and resized cells move, and
# only their nets are routed again. Setup is repaired to the 30 ps that the
# tile keeps at the sign-off, where the correlator's gated lanes take their
# clock about 40 ps before the weights that feed them
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_stage
save_stage 6_eco 1
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(RESULTS_DIR)/6_eco.v

extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extraction_options
write_spef $::env(RESULTS_DIR)/6_eco.spef
report_stage 6_eco
exit
