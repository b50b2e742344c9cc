source [file join [file dirname [info script]] setup.tcl]

# one corner a session, because with both loaded the fast view takes the slow
# clock-to-output. the ports' driving cells are left out, so that the chip's
# own drivers are timed once, and the scan enable stays free, so that the
# view has the arcs of both modes
set corner $::env(VIEW_CORNER)
read_libraries [list $corner]
read_db $::env(RESULTS_DIR)/6_eco.odb
set ::sdc_no_drivers 1
read_stage_constraints 1
set_layout_rules
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

write_timing_model -corner $corner -library_name pdr_top_$corner $::env(HANDOFF_DIR)/pdr_top_$corner.lib
exit
