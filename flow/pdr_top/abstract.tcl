source [file join [file dirname [info script]] setup.tcl]

read_libraries {slow}
read_db $::env(RESULTS_DIR)/6_eco.odb

# the whole macro is closed to the chip's wires on every layer that it uses,
# the keep-out over the through-silicon vias included
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/pdr_top.lef
exit
