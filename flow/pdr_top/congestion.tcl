source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place

# the platform's usual reduction of the signal layers
set_global_routing_layer_adjustment M2-M7 0.25
set map $::env(REPORTS_DIR)/congestion_map.rpt
global_route -allow_congestion -verbose -congestion_iterations 100 -congestion_report_file $map

# overflow of the band against the whole die, and its five worst gcells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_height [lindex [lsort -integer [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "pdr_tile" ? [[$inst getBBox] yMax] : [continue]}
}]] 0]
set band_bottom [expr {$tile_height / double($dbu)}]
set band_top [expr {([[$block getDieArea] yMax] - $tile_height) / double($dbu)}]
set stream [open $map]
set text [read $stream]
close $stream
set total 0
set band 0
set cells {}
foreach {overflow x1 y1 x2 y2} [overflow_cells $text] {
  incr total $overflow
  if {$y1 >= $band_bottom && $y2 <= $band_top} {
    incr band $overflow
  }
  lappend cells [list $overflow $x1 $y1]
}
set summary [open $::env(REPORTS_DIR)/congestion.txt w]
puts $summary "overflow $total tracks, $band of them in the band ($band_bottom to $band_top um)"
foreach cell [lrange [lsort -integer -decreasing -index 0 $cells] 0 4] {
  puts $summary [format "gcell at %.1f %.1f um: %d tracks over" [lindex $cell 1] [lindex $cell 2] [lindex $cell 0]]
}
close $summary
exit
