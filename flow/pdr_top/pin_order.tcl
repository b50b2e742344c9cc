read_db $::env(RESULTS_DIR)/6_eco.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edges {west north east south}

# each signal port on the die edge nearest its pin
set rows {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$port getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    error "port [$port getName] has not exactly one pin shape"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list \
    [expr {$x - [$die xMin]}] \
    [expr {[$die yMax] - $y}] \
    [expr {[$die xMax] - $x}] \
    [expr {$y - [$die yMin]}]]
  set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
  set along [expr {[lindex $edges $side] in {west east} ? $y : $x}]
  lappend rows [list $side $along [$port getName] [[$box getTechLayer] getName] $x $y]
}

# edges in the order above, and along each edge from south to north or from
# west to east
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]

set stream [open $::env(HANDOFF_DIR)/pdr_top_pins.csv w]
puts $stream "port,edge,layer,x_um,y_um"
foreach row $rows {
  lassign $row side along name layer x y
  puts $stream [format "%s,%s,%s,%.3f,%.3f" $name [lindex $edges $side] $layer \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $stream
exit
