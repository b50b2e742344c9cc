source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

# a 2:1 outline at 58% from the synthesized cell area, before scan and taps
set utilization 58
set aspect_ratio 0.5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {$cell_area * 100.0 / $utilization}]

# the die is the 2:1 rectangle, with margins of whole sites and rows that keep
# the rows on the platform's M2 tracks; the rows are the fewest whose core
# holds the cells at the utilization
set margin 1.08
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
# a tile whose base layers are frozen keeps its release's rows (TILE_ROWS)
set rows [expr {int(floor(sqrt($core_area * $aspect_ratio) / $row_height)) - 8}]
set fixed_rows [expr {[info exists ::env(TILE_ROWS)] && $::env(TILE_ROWS) ne ""}]
if {$fixed_rows} {
  set rows $::env(TILE_ROWS)
}
while {1} {
  set die_height [expr {$rows * $row_height + 2 * $margin_y}]
  set die_width [expr {$die_height / $aspect_ratio}]
  set sites [expr {int(floor(($die_width - 2 * $margin_x) / $site_width + 1e-6))}]
  if {$fixed_rows || $sites * $site_width * $rows * $row_height >= $core_area} {
    break
  }
  incr rows
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)
set_layout_rules
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

# every port lies on M5 in the east half of the south edge, which faces the
# middle band and the die's centre line once the top has placed the tile R0,
# MX, MY or R180. from the middle of the edge outward: the slow scan ports,
# the configuration, the return word, clock and reset in the middle of the
# group, and the forward word nearest the centre line
set ports [concat \
  [sorted_ports {scan_out* scan_in* scan_en}] \
  [sorted_ports cfg_*] \
  [sorted_ports ret_*] \
  [sorted_ports {clk rst_n}] \
  [sorted_ports fwd_data*] \
  [sorted_ports {fwd_first_pass fwd_pass_start fwd_valid}]]
if {[llength $ports] != [llength [get_ports *]]} {
  error "pin order leaves out [expr {[llength [get_ports *]] - [llength $ports]}] ports"
}
set port_span [list [expr {$die_width / 2}] [expr {$die_width - $margin_x}]]
place_edge_pins $ports M5 bottom {*}$port_span 0.192

# taps every 50 um in each row, staggered by row, so no cell is further
# than 25 um from a tap along either of its wells (the kit's limit is 30)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# scan twins for every flop; the chains are stitched after the first placement
swap_scan_flops {} INVx2

read_constraints $::env(SDC_FILE)
report_stage 1_floorplan [list port_edge south port_layer M5 port_span_um [format "%.3f %.3f" {*}$port_span]]
save_stage 1_floorplan
exit
