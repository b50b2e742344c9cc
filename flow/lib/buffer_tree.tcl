# halves a set of pins along the longer side of their box until each part
# has at most max_fanout pins
proc split_by_location {iterms max_fanout} {
  if {[llength $iterms] <= $max_fanout} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lappend points [concat [inst_center [$iterm getInst]] [list $iterm]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set low [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 2}]
  set high [lmap point [lrange $points $half end] {lindex $point 2}]
  return [concat [split_by_location $low $max_fanout] [split_by_location $high $max_fanout]]
}

# a placed buffer tree on a high-fanout net, built level by level from the
# loads up, each buffer at the centre of the pins that it drives; returns
# the buffers
proc build_buffer_tree {net_name buffer max_fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set net [$block findNet $net_name]
  set added {}
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $max_fanout} {
      break
    }

    set index 0
    foreach group [split_by_location $loads $max_fanout] {
      # a buffer and its net never share a name, since a Verilog netlist
      # keeps cells and nets in one name space
      set name ${net_name}_tree_${level}_$index
      set gate [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${net_name}_branch_${level}_$index]
      set x 0
      set y 0
      foreach iterm $group {
        lassign [inst_center [$iterm getInst]] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        $iterm disconnect
        $iterm connect $branch
      }
      connect_pin $gate A $net
      connect_pin $gate Y $branch
      $gate setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $gate setPlacementStatus PLACED
      lappend added $name
      incr index
    }
    puts "buffer tree: $net_name level $level, $index buffers"
    incr level
  }
  return $added
}
