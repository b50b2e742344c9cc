source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] chains.tcl]

load_stage 2_power
relax_scan_enable

# a first placement by wire length only, to order the scan chains
global_placement -density $::env(PLACE_DENSITY)

set tiles [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "pdr_tile" ? $inst : [continue]}
}]]
stitch_top_chains $tiles clk ahb_hclk scan_en {*.stage1*} DLLx1_ASAP7_75t_R \
  INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R 10.0 $::env(RESULTS_DIR)/scan_chains.txt
build_buffer_tree scan_en BUFx4f_ASAP7_75t_R 40

# the timing-driven placement removes buffers it did not make, so the scan
# tree and chain ends are held until it is done
set scan_cells [get_cells {scan_en_tree_* scan_out_driver_* scan_lockup_*}]
set_dont_touch $scan_cells
global_placement -timing_driven -density $::env(PLACE_DENSITY)
unset_dont_touch $scan_cells

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# the paths that miss, for the RTL
estimate_parasitics -placement
report_stage 3_place
report_checks -scenes slow -path_delay max -group_path_count 100 -endpoint_path_count 1 \
  -slack_max 0 -format end > $::env(REPORTS_DIR)/3_place.failing_endpoints
save_stage 3_place 1
exit
