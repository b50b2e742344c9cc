source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] chains.tcl]

load_stage 2_power
relax_scan_enable

# a first placement by wire length only, to order the scan chains
set density $::env(PLACE_DENSITY)
global_placement -density $density {*}[placement_seed_options]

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
# port path starts or ends in a single cell. Inputs take the slowest buffer,
# since their hold at FF needs delay and their setup has some 400 ps to spare
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R

# placement for timing goes on from the first one, so the chains keep their
# order; it removes buffers that it did not make, so the scan tree, the
# lockup latches and the chain ends are held until it is done. Its own
# buffering is off: it buffered and sized on the rough places of its early
# iterations and left 10,718 buffers that no later step took out, so design
# and setup repair run on the final places instead
set scan_cells [get_cells $scan_cells]
set_dont_touch $scan_cells
global_placement -timing_driven -skip_initial_place -density $density -keep_resize_below_overflow 0 \
  {*}[placement_seed_options]
unset_dont_touch $scan_cells

estimate_parasitics -placement
repair_design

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
