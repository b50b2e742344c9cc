# the clock port that reaches a pin through clock gates and buffers, or ""
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# the clock gate or port that drives a flop's clock pin before the tree
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# A chain's flops in the order of order_chain, with the flops of each
# stretch of a column bin_height tall taken clock gate by clock gate: the
# gate that the stretch before ended with comes first, and one that the next
# stretch holds comes last. Half of the links that joined flops of different
# gates go, at no cost in length, so fewer shift paths cross between
# branches of the clock tree, where the skew between them needs hold buffers.
proc order_chain_by_gate {flops column_width toward_higher_x bin_height} {
  set stretches {}
  set stretch {}
  set key ""
  foreach flop [order_chain $flops $column_width $toward_higher_x] {
    lassign [inst_center $flop] x y
    set this [list [expr {$x / $column_width}] [expr {$y / $bin_height}]]
    if {$this ne $key && [llength $stretch] > 0} {
      lappend stretches $stretch
      set stretch {}
    }
    set key $this
    lappend stretch $flop
  }
  if {[llength $stretch] > 0} {
    lappend stretches $stretch
  }

  set order {}
  set last ""
  set count [llength $stretches]
  for {set index 0} {$index < $count} {incr index} {
    set groups [dict create]
    foreach flop [lindex $stretches $index] {
      dict lappend groups [clock_driver $flop] $flop
    }
    set following {}
    if {$index + 1 < $count} {
      set following [lmap flop [lindex $stretches [expr {$index + 1}]] {clock_driver $flop}]
    }
    set names [lsort [dict keys $groups]]
    set first [expr {$last in $names ? [list $last] : {}}]
    set final {}
    foreach name $names {
      if {$name in $following && $name ni $first} {
        set final [list $name]
        break
      }
    }
    foreach name [concat $first [lmap name $names {expr {$name in $first || $name in $final ? [continue] : $name}}] $final] {
      lappend order {*}[dict get $groups $name]
      set last $name
    }
  }
  return $order
}

# a chain must not end on the first stage of a synchronizer
proc move_end {order avoid_end_patterns} {
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [matches_any [[lindex $order $end] getName] $avoid_end_patterns]} {
    incr end -1
  }
  return [concat [lreplace $order $end $end] [list [lindex $order $end]]]
}

# flops in order from a start net: each SI takes the previous QN; the
# record counts positions on from the given one
proc link_flops {order start enable_net chain stream position_name} {
  upvar $position_name position
  set block [ord::get_db_block]
  set previous $start
  foreach flop $order {
    connect_pin $flop SE $enable_net
    connect_pin $flop SI $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      connect_pin $flop QN $previous
    }
    puts $stream "$chain $position [$flop getName]"
    incr position
  }
  return $previous
}

# the port is taken off its tie and driven from the chain's last net; a chain
# with an odd count of inverting flops ends in an inverter, so that it shifts
# its data out true
proc drive_scan_out {port net inversions location inverter buffer chain} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    remove_dead_drivers [list $old_net]
  }
  set cell [expr {$inversions % 2 ? $inverter : $buffer}]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $cell] scan_out_driver_$chain]
  set out_net [odb::dbNet_create $block scan_out_net_$chain]
  connect_pin $gate A $net
  connect_pin $gate Y $out_net
  $bterm connect $out_net
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
}

proc reconnect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    remove_dead_drivers [list $old_net]
  }
  $iterm connect $net
}

# Core chain t starts and ends in the west strip beside the scan ports: from
# scan_in[t] through a head of west-strip flops, out through half of the
# chain's share of the other core flops to tile t, through both chains of the
# tile, out of the tile through a lockup latch, back through the other half of
# the share and a tail of west-strip flops to scan_out[t]. The shares are the
# core flops east of the strip in four columns of equal count, west to east,
# each column split into a north half (tile t) and a south half (tile t + 4).
# Chain 8 holds the fabric flops.
proc stitch_top_chains {tiles core_clock fabric_clock scan_enable avoid_end_patterns latch inverter buffer column_width bin_height west_strip chain_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set enable_net [port_net $scan_enable]
  set width [expr {round($column_width * $dbu)}]
  set bin [expr {round($bin_height * $dbu)}]

  set core {}
  set west {}
  set fabric {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set source [clock_source [$inst findITerm CLK]]
    lassign [inst_center $inst] x y
    if {$source eq $core_clock && $x < $west_strip * $dbu} {
      lappend west [list $y $inst]
    } elseif {$source eq $core_clock} {
      lappend core [list $x $inst]
    } elseif {$source eq $fabric_clock} {
      lappend fabric $inst
    } else {
      error "scan flop [$inst getName] is clocked from neither $core_clock nor $fabric_clock"
    }
  }

  set shares {}
  set core [lsort -integer -index 0 $core]
  set total [llength $core]
  for {set column 0} {$column < 4} {incr column} {
    set members {}
    foreach entry [lrange $core [expr {$column * $total / 4}] [expr {($column + 1) * $total / 4 - 1}]] {
      set inst [lindex $entry 1]
      lappend members [list [lindex [inst_center $inst] 1] $inst]
    }
    set members [lmap entry [lsort -integer -index 0 $members] {lindex $entry 1}]
    set half [expr {[llength $members] / 2}]
    dict set shares [expr {$column + 4}] [lrange $members 0 [expr {$half - 1}]]
    dict set shares $column [lrange $members $half end]
  }

  # sixteen slices of the west strip from south to north, a head and a tail a chain
  set west [lmap entry [lsort -integer -index 0 $west] {lindex $entry 1}]
  set ends {}
  for {set slice 0} {$slice < 16} {incr slice} {
    lappend ends [lrange $west [expr {$slice * [llength $west] / 16}] [expr {($slice + 1) * [llength $west] / 16 - 1}]]
  }

  set stream [open $chain_file w]
  puts $stream "# chain position instance"
  foreach tile $tiles {
    regexp {[0-9]+} [$tile getName] chain
    set head [lindex $ends [expr {2 * $chain}]]
    set tail [lreverse [lindex $ends [expr {2 * $chain + 1}]]]

    # out along the lower half of the share and back along the upper half
    set share [dict get $shares $chain]
    set order [order_chain_by_gate $share $width 1 $bin]
    set ys [lsort -integer [lmap flop $share {lindex [inst_center $flop] 1}]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set turn 0
    foreach flop $share {
      if {[lindex [inst_center $flop] 1] < $middle} {
        incr turn
      }
    }
    set outward [concat $head [lrange $order 0 [expr {$turn - 1}]]]
    set back [move_end [concat [lrange $order $turn end] $tail] $avoid_end_patterns]

    set position 0
    set entry [link_flops $outward [port_net "scan_in\[$chain\]"] $enable_net $chain $stream position]
    reconnect_pin $tile {scan_in[0]} $entry
    set between [[$tile findITerm {scan_out[0]}] getNet]
    if {$between eq "NULL"} {
      set between [odb::dbNet_create $block [$tile getName]_scan_between]
      connect_pin $tile {scan_out[0]} $between
    }
    reconnect_pin $tile {scan_in[1]} $between
    set exit [[$tile findITerm {scan_out[1]}] getNet]
    if {$exit eq "NULL"} {
      set exit [odb::dbNet_create $block [$tile getName]_scan_exit]
      connect_pin $tile {scan_out[1]} $exit
    }
    puts $stream "$chain tile [$tile getName]"

    # the latch holds the tile's last bit through the low phase, so the top's
    # next flop captures it whatever the skew between the two trees
    set lockup [odb::dbInst_create $block [$db findMaster $latch] scan_lockup_$chain]
    set latched [odb::dbNet_create $block scan_lockup_net_$chain]
    connect_pin $lockup D $exit
    connect_pin $lockup CLK [[$tile findITerm clk] getNet]
    connect_pin $lockup Q $latched
    set box [[$tile findITerm {scan_out[1]}] getBBox]
    $lockup setLocation [$box xMin] [$box yMin]
    $lockup setPlacementStatus PLACED
    puts $stream "$chain lockup [$lockup getName]"

    set last [link_flops $back $latched $enable_net $chain $stream position]
    drive_scan_out "scan_out\[$chain\]" $last [expr {[llength $outward] + [llength $back]}] \
      [inst_center [lindex $back end]] $inverter $buffer $chain
    puts "scan: chain $chain through [llength $outward] top flops, [$tile getName] and [llength $back] top flops"
  }

  set order [move_end [order_chain $fabric $width 1] $avoid_end_patterns]
  set position 0
  set last [link_flops $order [port_net {scan_in[8]}] $enable_net 8 $stream position]
  drive_scan_out {scan_out[8]} $last [llength $order] [inst_center [lindex $order end]] $inverter $buffer 8
  puts "scan: chain 8 through [llength $order] fabric flops"
  close $stream
}
