source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# every layer that the tile uses is closed to the top over the whole tile
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/views/pdr_tile.lef
exit
