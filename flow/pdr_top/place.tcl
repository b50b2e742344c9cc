source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] chains.tcl]

load_stage 2_power
relax_scan_enable

# a first placement by wire length only, to order the scan chains
set density $::env(PLACE_DENSITY)
global_placement -density $density

set tiles [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "pdr_tile" ? $inst : [continue]}
}]]
# the chains begin and end in the west strip, west of the tiles
set west_strip [expr {[[[lindex $tiles 0] getBBox] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
stitch_top_chains $tiles clk ahb_hclk scan_en {*.stage1*} DLLx1_ASAP7_75t_R \
  INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R 10.0 2.0 $west_strip $::env(RESULTS_DIR)/scan_chains.txt
set scan_cells [concat [build_buffer_tree scan_en BUFx4f_ASAP7_75t_R 40] \
  [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match scan_out_driver_* [$inst getName]] || [string match scan_lockup_* [$inst getName]] ?
      [$inst getName] : [continue]}
  }]]

# a buffer on every port, so that the SoC meets one known pin load and each
# port path starts or ends in a single cell
buffer_ports -inputs -outputs

# placement for timing goes on from the first one, so the chains keep their
# order; it removes buffers that it did not make, so the scan tree, the
# lockup latches and the chain ends are held until it is done
set scan_cells [get_cells $scan_cells]
set_dont_touch $scan_cells
global_placement -timing_driven -skip_initial_place -density $density
unset_dont_touch $scan_cells

estimate_parasitics -placement
repair_design

# the long wires of the band, buffered for slew by the placer, are
# buffered again for time
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect
check_stage

# the paths that miss, for the RTL
estimate_parasitics -placement
report_stage 3_place
report_checks -scenes slow -path_delay max -group_path_count 100 -endpoint_path_count 1 \
  -slack_max 0 -format end > $::env(REPORTS_DIR)/3_place.failing_endpoints
save_stage 3_place 1
exit
