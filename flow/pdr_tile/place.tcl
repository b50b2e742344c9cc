source [file join [file dirname [info script]] setup.tcl]

load_stage 2_power

# spare groups for metal-only changes, on a 4 x 4 grid over the core, fixed
# before the placer starts so that it places around them
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
spare_grid tile_ [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}] \
  4 4 clk [spare_obstacles]
global_connect
report_spares $::env(REPORTS_DIR)/spares.txt

# a first placement by wire length only, to order the scan chains
set density 0.72
global_placement -density $density

# two chains in 4 um columns, one in each half of the tile
set scan_cells [stitch_scan_chains {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} scan_en {} INVx2 4.0 \
  $::env(RESULTS_DIR)/scan_chains.txt]
lappend scan_cells {*}[build_buffer_tree scan_en BUFx4f_ASAP7_75t_R 40]

# a buffer on every port, so that the top meets one known pin load and each
# port path starts or ends in a single cell
buffer_ports -inputs -outputs

# placement for timing goes on from the first one, so the chains keep their
# order; it removes buffers that it did not make, so the scan tree and the
# chains' end inverters are held until it is done
set scan_cells [get_cells $scan_cells]
set_dont_touch $scan_cells
global_placement -timing_driven -skip_initial_place -density $density
unset_dont_touch $scan_cells

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_stage

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place 1
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/3_place.v
exit
