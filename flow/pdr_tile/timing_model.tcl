source [file join [file dirname [info script]] setup.tcl]

# one corner a session: with both loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the top. the ports' driving cells
# are left out, because the model would count them into every arc. the scan
# enable stays free, so that the view has the arcs of both modes
set corner $::env(VIEW_CORNER)
read_libraries [list $corner]
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# before the tree the view has ideal clocks and placement wires
set routed [expr {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"}]
set ::sdc_no_drivers 1
read_stage_constraints $routed
set_layout_rules
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extraction_options
} else {
  estimate_parasitics -placement
}
write_timing_model $::corner_option $corner -library_name pdr_tile_$corner $::env(RESULTS_DIR)/views/pdr_tile_$corner.lib
exit
