source [file join [file dirname [info script]] setup.tcl]

load_stage 5_route 1
relax_scan_enable
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# slew and timing repair on extracted wires: only new and resized cells
# move, and only their nets are routed again. The sign-off's own extraction
# read a few long nets 13% over the slew limit and a tile input 0.04 ps late,
# so both repairs keep some margin
remove_fillers
global_route -start_incremental

# the port registers on extracted wires, as the sign-off times them, into
# 35 ps of the mean, 12 ps inside the sign-off's window. Earlier ones are not
# moved, since an input register clocked later needs more hold buffers. One
# round, because the nets that it changes have no wires until they are
# routed again
balance_port_registers {hist_t* res_tready} {hist_tready res_t*} clk 35 BUFx4f_ASAP7_75t_R 1 \
  [list extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing]
set_hold_budget_references
repair_design -slew_margin 15
repair_timing -setup -setup_margin 10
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

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
write_spef $::env(RESULTS_DIR)/6_eco.spef
report_stage 6_eco
exit
