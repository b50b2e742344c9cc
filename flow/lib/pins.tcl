proc sorted_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# ports in the given order, spread evenly from begin to end (microns) on the
# layer's tracks along one die edge
proc place_edge_pins {ports layer edge begin end pin_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge eq "bottom" || $edge eq "top"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }

  set slots {}
  foreach track $tracks {
    if {$track >= $begin * $dbu && $track <= $end * $dbu} {
      lappend slots $track
    }
  }
  set count [llength $ports]
  if {$count > [llength $slots] / 2} {
    error "$count pins do not fit $begin to $end um on $layer"
  }

  set die [$block getDieArea]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  switch $edge {
    bottom { set depth [expr {double([$die yMin]) / $dbu + $pin_length / 2}] }
    top    { set depth [expr {double([$die yMax]) / $dbu - $pin_length / 2}] }
    left   { set depth [expr {double([$die xMin]) / $dbu + $pin_length / 2}] }
    right  { set depth [expr {double([$die xMax]) / $dbu - $pin_length / 2}] }
  }

  set step [expr {$count > 1 ? double([llength $slots] - 1) / ($count - 1) : 0}]
  set index 0
  foreach port $ports {
    set slot [lindex $slots [expr {$count > 1 ? round($index * $step) : [llength $slots] / 2}]]
    set along [expr {double($slot) / $dbu}]
    if {$edge eq "bottom" || $edge eq "top"} {
      place_pin -pin_name $port -layer $layer -location [list $along $depth] -pin_size [list $width $pin_length]
    } else {
      place_pin -pin_name $port -layer $layer -location [list $depth $along] -pin_size [list $pin_length $width]
    }
    incr index
  }
}
