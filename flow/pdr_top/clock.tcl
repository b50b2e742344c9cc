proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre_of {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [inst_center [$iterm getInst]] x y
  }
  return [list [um $x] [um $y]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the floorplan's edges, from the tiles, memories and keep-out
proc clock_floorplan {} {
  set block [ord::get_db_block]
  set tiles {}
  set hist {}
  set state {}
  foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
      pdr_tile { lappend tiles $inst }
      fakeram_256x128 { lappend hist $inst }
      fakeram7_128x64 { lappend state $inst }
    }
  }
  set die [$block getDieArea]
  set band_bottom [tcl::mathfunc::max {*}[lmap tile $tiles {
    expr {[[$tile getBBox] yMin] == [$die yMin] ? [um [[$tile getBBox] yMax]] : [continue]}
  }]]
  set band_top [tcl::mathfunc::min {*}[lmap tile $tiles {
    expr {[[$tile getBBox] yMax] == [$die yMax] ? [um [[$tile getBBox] yMin]] : [continue]}
  }]]
  set memories [concat $hist $state]
  set keepout_top 0.0
  foreach blockage [$block getBlockages] {
    set keepout_top [expr {max($keepout_top, [um [[$blockage getBBox] yMax]])}]
  }
  set cluster_top [tcl::mathfunc::max {*}[lmap inst $memories {um [[$inst getBBox] yMax]}]]
  set cluster_bottom [tcl::mathfunc::min {*}[lmap inst $memories {um [[$inst getBBox] yMin]}]]
  set north_clear [expr {max($cluster_top, $keepout_top)}]
  set pairs {}
  set sorted [lsort -real -index 0 [lmap inst $hist {list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]}]]
  foreach {west east} $sorted {
    lappend pairs [list [lindex $west 0] [lindex $east 1]]
  }
  set state_top [tcl::mathfunc::max {*}[lmap inst $state {um [[$inst getBBox] yMax]}]]
  set state_bottom [tcl::mathfunc::min {*}[lmap inst $state {um [[$inst getBBox] yMin]}]]
  return [dict create pairs $pairs cluster_top $cluster_top cluster_bottom $cluster_bottom \
    state_top $state_top state_bottom $state_bottom \
    band_bottom $band_bottom band_top $band_top centre_y [expr {($band_bottom + $band_top) / 2}] \
    north_lane [expr {($north_clear + $band_top) / 2}] south_lane [expr {($band_bottom + $cluster_bottom) / 2}] \
    cluster_west [tcl::mathfunc::min {*}[lmap inst $hist {um [[$inst getBBox] xMin]}]] \
    cluster_east [tcl::mathfunc::max {*}[lmap inst $hist {um [[$inst getBBox] xMax]}]] \
    centre_west [tcl::mathfunc::min {*}[lmap inst $state {um [[$inst getBBox] xMin]}]] \
    centre_east [tcl::mathfunc::max {*}[lmap inst $state {um [[$inst getBBox] xMax]}]] \
    tiles $tiles]
}

# each clock gate at the centre of the registers that it drives
proc place_clock_gates {net} {
  set count 0
  foreach iterm [clock_loads $net] {
    set gate [$iterm getInst]
    if {![is_clock_gate $gate]} {
      continue
    }
    set points [lmap load [clock_loads [[$gate findITerm GCLK] getNet]] {iterm_point $load}]
    lassign [centre_of $points] x y
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    $gate setLocation [expr {[dbu $x] - $width / 2}] [expr {[dbu $y] - $height / 2}]
    $gate setPlacementStatus PLACED
    incr count
  }
  puts "clock gates placed at their registers: $count"
}

# the branch of each sink of the clock net: tiles by row and half, the
# stream port registers' gate and ungated registers, the rest by the place of the
# sink, or of a gate's registers: the end strips outside the memory cluster,
# the centre between the state bank columns' outer edges, split into the
# network's strips beyond the columns' ends and the part between them, and
# otherwise the nearest pair of histogram banks with its feeder channel
proc clock_branch_of {iterm plan stream_sinks} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "pdr_tile"} {
    lassign [iterm_point $iterm] x y
    set row [expr {$y > [dict get $plan centre_y] ? "north" : "south"}]
    set half [expr {$x < [dict get $plan pin_x] ? "west" : "east"}]
    return tiles_${row}_$half
  }
  if {$inst in $stream_sinks} {
    return stream_input
  }
  if {[is_clock_gate $inst]} {
    set point [centre_of [lmap load [clock_loads [[$inst findITerm GCLK] getNet]] {iterm_point $load}]]
  } else {
    set point [iterm_point $iterm]
  }
  set x [lindex $point 0]
  if {$x < [dict get $plan cluster_west]} {
    return west_strip
  } elseif {$x > [dict get $plan cluster_east]} {
    return east_strip
  } elseif {$x >= [dict get $plan centre_west] && $x <= [dict get $plan centre_east]} {
    set y [lindex $point 1]
    if {$y > [dict get $plan state_top]} {
      return network_north
    } elseif {$y < [dict get $plan state_bottom]} {
      return network_south
    }
    return centre
  }
  set nearest ""
  set index 0
  foreach pair [dict get $plan pairs] {
    lassign $pair x1 x2
    set gap [expr {$x < $x1 ? $x1 - $x : $x > $x2 ? $x - $x2 : 0}]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $index
      set nearest_gap $gap
    }
    incr index
  }
  return pair_$nearest
}

# a clock buffer at x y (um) driven by a net; returns its output net
proc clock_stage {name master from_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  $from_net setSigType CLOCK
  [$inst findITerm A] connect $from_net
  [$inst findITerm Y] connect $net
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {[dbu $x] - $width / 2}] [expr {[dbu $y] - $height / 2}]
  $inst setPlacementStatus PLACED
  return $net
}

proc path_length {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# the point at a distance along a path of straight legs
proc point_along {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {$distance <= $leg || $leg == 0} {
      set share [expr {$leg > 0 ? $distance / $leg : 0}]
      return [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $points end]
}

# a chain of stages along a path, at most spacing um apart, the last at the
# path's end; returns the last stage's net
proc clock_chain {prefix master from_net points spacing} {
  set length [path_length $points]
  set stages [expr {max(1, int(ceil($length / $spacing)))}]
  set net $from_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    lassign [point_along $points [expr {$length * $stage / $stages}]] x y
    set net [clock_stage ${prefix}_$stage $master $net $x $y]
  }
  return $net
}

# The trunk runs from the pin down the channel to its mouth and on to the
# root at the band's centre. The mouth drives the branches of the end
# strips, the stream input, the north tiles and the north network strip,
# the root those of the centre, the bank pairs, the south network strip and
# the south tiles. A branch is a chain of stages
# that ends in a tap: for a tile pair midway between the two pins, for the
# others at the centre of their clock gates, or of their registers where
# there is no gate. The end strips' and the stream input's branches run
# along the north lane, clear of the keep-out and the memories.
# Returns branch name, first stage and tap net for each branch
proc build_core_clock {port master spacing stream_sinks} {
  set block [ord::get_db_block]
  set plan [clock_floorplan]
  set port_net [[$block findBTerm $port] getNet]
  lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
  set pin_x [um $pin_x]
  dict set plan pin_x $pin_x

  set sinks [dict create]
  foreach iterm [clock_loads $port_net] {
    dict lappend sinks [clock_branch_of $iterm $plan $stream_sinks] $iterm
  }

  set mouth_y [expr {[dict get $plan band_top] - 3}]
  set centre_y [dict get $plan centre_y]
  set mouth_net [clock_stage clock_trunk $master $port_net $pin_x $mouth_y]
  set root_net [clock_stage clock_root $master $mouth_net $pin_x $centre_y]
  set north [dict get $plan north_lane]

  set branches {}
  dict for {branch iterms} $sinks {
    if {[string match tiles_* $branch]} {
      lassign [centre_of [lmap iterm $iterms {iterm_point $iterm}]] tap_x
      if {[string match tiles_north_* $branch]} {
        set start $mouth_net
        set points [list [list $pin_x $mouth_y] [list $tap_x $mouth_y]]
      } else {
        set start $root_net
        set edge_y [expr {[dict get $plan band_bottom] + 3}]
        set points [list [list $pin_x $centre_y] [list $pin_x $edge_y] [list $tap_x $edge_y]]
      }
    } else {
      set gates [lmap iterm $iterms {expr {[is_clock_gate [$iterm getInst]] ? $iterm : [continue]}}]
      lassign [centre_of [lmap iterm [expr {[llength $gates] ? $gates : $iterms}] {iterm_point $iterm}]] tap_x tap_y
      if {$branch in {west_strip east_strip stream_input}} {
        set start $mouth_net
        set points [list [list $pin_x $mouth_y] [list $pin_x $north] [list $tap_x $north] [list $tap_x $tap_y]]
      } elseif {$branch eq "network_north"} {
        set start $mouth_net
        set points [list [list $pin_x $mouth_y] [list $tap_x $mouth_y] [list $tap_x $tap_y]]
      } elseif {$branch eq "network_south"} {
        set start $root_net
        set points [list [list $pin_x $centre_y] [list $tap_x $centre_y] [list $tap_x $tap_y]]
      } else {
        set start $root_net
        set points [list [list $pin_x $centre_y] [list $tap_x $centre_y] [list $tap_x $tap_y]]
      }
    }
    set tap_net [clock_chain clock_$branch $master $start $points $spacing]
    set first [[$block findInst clock_${branch}_1] findITerm A]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tap_net
    }
    puts [format "clock branch %-18s %5d sinks, tap at %.1f %.1f, %.0f um from its node" \
      $branch [llength $iterms] {*}[lindex $points end] [path_length $points]]
    lappend branches [list $branch $first $tap_net]
  }
  return $branches
}

# the sinks below a net, through buffers and clock gates: register clock
# pins, memory and tile clock pins
proc clock_sinks_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      set output [expr {[is_clock_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
      if {$output ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        lappend nets [$output getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# the rising edge's arrival at a pin at one corner, midway between early
# and late
proc rising_arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no arrival of clk at $pin: $text"
  }
  return [expr {($early + $late) / 2}]
}

# the tile's own insertion delay, midway between its view's minimum and
# maximum clock tree paths at the transition that reaches its pin
proc tile_insertion {pin corner} {
  set library [lindex [lsearch -inline -all -glob $::env([string toupper $corner]_LIB_FILES) *pdr_tile*] 0]
  set stream [open $library]
  set text [read $stream]
  close $stream
  if {![regexp {lu_table_template\(template_2\) \{[^\}]*index_1\("([^"]+)"\)} $text -> index]
      || ![regexp {min_clock_tree_path;\s*cell_rise\(template_2\) \{\s*values\("([^"]+)"\)} $text -> least]
      || ![regexp {max_clock_tree_path;\s*cell_rise\(template_2\) \{\s*values\("([^"]+)"\)} $text -> most]} {
    error "no clock tree path in $library"
  }
  set slew [get_property [get_pins $pin] slew_max_rise]
  set index [split $index ,]
  set least [split $least ,]
  set most [split $most ,]
  set last [expr {[llength $index] - 2}]
  for {set at 0} {$at < $last && $slew > [lindex $index [expr {$at + 1}]]} {incr at} {}
  set x0 [lindex $index $at]
  set x1 [lindex $index [expr {$at + 1}]]
  set share [expr {($slew - $x0) / ($x1 - $x0)}]
  set path {}
  foreach table [list $least $most] {
    lappend path [expr {[lindex $table $at] + $share * ([lindex $table [expr {$at + 1}]] - [lindex $table $at])}]
  }
  return [expr {([lindex $path 0] + [lindex $path 1]) / 2}]
}

# each branch's registers with their arrival at one corner; a tile stands
# for its registers, at its pin's arrival plus its own insertion delay, and
# the memories are left out
proc branch_arrivals {branches corner} {
  set arrivals [dict create]
  foreach branch $branches {
    lassign $branch name first tap_net
    foreach iterm [clock_sinks_below $tap_net] {
      if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [string map {\\ {}} $pin]
      set arrival [rising_arrival_at $pin $corner]
      if {[[[$iterm getInst] getMaster] getName] eq "pdr_tile"} {
        set arrival [expr {$arrival + [tile_insertion $pin $corner]}]
      }
      dict lappend arrivals $name $arrival
    }
  }
  return $arrivals
}

proc mean_value {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Each branch's ungated registers move from its tap to a buffer of their
# own at their centre, so that the tap drives only clock gates and that
# buffer. Registers more than the given distance from that centre get a
# second buffer at their own centre: a tile's input registers at the band's
# south edge hung 105 um below their bank pair's buffer, up to 93 ps after
# the branch's mean at SS, and the scan chain end among them missed the port
# window. Returns the buffers' output nets.
proc split_ungated_registers {branches master reach} {
  set nets {}
  foreach branch $branches {
    lassign $branch name first tap_net
    set registers [lmap iterm [clock_loads $tap_net] {
      expr {[is_clock_gate [$iterm getInst]] ? [continue] : $iterm}
    }]
    if {[string match tiles_* $name] || [llength $registers] == 0} {
      continue
    }
    lassign [centre_of [lmap iterm $registers {iterm_point $iterm}]] x y
    set near {}
    set far {}
    foreach iterm $registers {
      lassign [iterm_point $iterm] register_x register_y
      if {abs($register_x - $x) + abs($register_y - $y) > $reach} {
        lappend far $iterm
      } else {
        lappend near $iterm
      }
    }
    if {[llength $near] == 0} {
      set near $far
      set far {}
    }
    foreach group [list $near $far] suffix {registers registers_far} {
      if {[llength $group] == 0} {
        continue
      }
      lassign [centre_of [lmap iterm $group {iterm_point $iterm}]] x y
      set net [clock_stage clock_${name}_$suffix $master $tap_net $x $y]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      puts [format "clock branch %-18s %5d ungated registers behind their own buffer at %.1f %.1f" \
        $name [llength $group] $x $y]
      lappend nets $net
    }
  }
  return $nets
}

# a clock gate whose only load is a memory's clock pin
proc clocks_memory_alone {inst} {
  if {![is_clock_gate $inst]} {
    return 0
  }
  set masters [lsort -unique [lmap iterm [clock_loads [[$inst findITerm GCLK] getNet]] {[[$iterm getInst] getMaster] getName}]]
  return [expr {[llength $masters] == 1 && [string match fakeram* [lindex $masters 0]]}]
}

# Delay right below the earlier loads of each tap (clock gates and the
# buffer of the ungated registers), so that every load's registers come
# with the latest load's at both corners. Below a gate the delay toggles
# only while the gate is enabled. Counts are taken as for the branches.
# A gate that clocks a memory alone takes no delay and sets no aim: the
# memories' inputs must hold 50 ps after the edge, so a memory clocked
# ahead of the registers that feed it needs fewer hold buffers, and padded
# with them it took one to three at every input
proc balance_tap_loads {branches tolerance buffer steps} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set corners {slow fast}
  foreach branch $branches {
    lassign $branch name first tap_net
    set loads [lmap iterm [clock_loads $tap_net] {
      set inst [$iterm getInst]
      expr {[clocks_memory_alone $inst] ? [continue] : $inst}
    }]
    if {[string match tiles_* $name] || [llength $loads] < 2} {
      continue
    }
    set means [dict create]
    foreach load $loads {
      set output [expr {[is_clock_gate $load] ? [$load findITerm GCLK] : [$load findITerm Y]}]
      set sinks [clock_sinks_below [$output getNet]]
      foreach corner $corners {
        dict set means $load $corner [mean_value [lmap iterm $sinks {
          rising_arrival_at [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $corner
        }]]
      }
    }
    set targets [dict create]
    foreach corner $corners {
      dict set targets $corner [tcl::mathfunc::max {*}[lmap load $loads {dict get $means $load $corner}]]
    }
    set added 0
    foreach load $loads {
      set asked {}
      foreach corner $corners step $steps {
        lappend asked [expr {([dict get $targets $corner] - [dict get $means $load $corner]) / $step}]
      }
      set count 0
      set least_error ""
      for {set trial 0} {$trial <= int(ceil([tcl::mathfunc::max 0 {*}$asked]))} {incr trial} {
        set error 0.0
        foreach corner $corners step $steps {
          set missing [expr {[dict get $targets $corner] - [dict get $means $load $corner]}]
          set error [expr {max($error, abs($missing - $trial * $step))}]
        }
        if {$least_error eq "" || $error < $least_error - 1.0} {
          set count $trial
          set least_error $error
        }
      }
      if {[dict get $targets slow] - [dict get $means $load slow] <= $tolerance} {
        set count 0
      }
      set output [expr {[is_clock_gate $load] ? [$load findITerm GCLK] : [$load findITerm Y]}]
      lassign [inst_center $load] x y
      for {set index 0} {$index < $count} {incr index} {
        set pins [lmap iterm [clock_loads [$output getNet]] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
        insert_buffer -buffer_cell $buffer -load_pins [get_pins $pins] \
          -location [list [um $x] [um $y]] -buffer_name clock_load_delay -net_name clock_load_delay
      }
      incr added $count
    }
    puts [format "clock tap balance: %-18s %2d loads, latest %.1f ps slow and %.1f ps fast, %d buffers added" \
      $name [llength $loads] [dict get $targets slow] [dict get $targets fast] $added]
  }
}

# Delay buffers ahead of the first stage of the early branches, so that
# every branch's mean comes near the aim, the latest of the given branches,
# at both corners. Wires take the same time at both, cells about 0.6 times
# as long at FF, so a branch of long wires that is balanced at SS comes late
# at FF. Buffers are
# counted at an assumed delay in the first round and at the delay that the
# branch's own buffers gave after it, and the count is the one that leaves
# the least error at the worse of the two corners. Later rounds correct only
# the branches that took buffers in an earlier one.
proc balance_clock_branches {branches tolerance buffer steps rounds aim} {
  set corners {slow fast}
  set targets [dict create]
  set measured [dict create]
  set added [dict create]
  set before [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    foreach corner $corners {
      dict for {name values} [branch_arrivals $branches $corner] {
        dict set means $name $corner [mean_value $values]
      }
      if {![dict exists $targets $corner]} {
        dict set targets $corner [tcl::mathfunc::max {*}[lmap name $aim {dict get $means $name $corner}]]
      }
    }
    set count_all 0
    foreach branch $branches {
      lassign $branch name first tap_net
      set asked {}
      set line ""
      foreach corner $corners step $steps {
        set mean [dict get $means $name $corner]
        if {[dict exists $before $name $corner] && [dict get $added $name] > 0} {
          dict set measured $name $corner [expr {max(5.0, ($mean - [dict get $before $name $corner]) / [dict get $added $name])}]
        }
        if {[dict exists $measured $name $corner]} {
          set step [dict get $measured $name $corner]
        }
        set missing [expr {[dict get $targets $corner] - $mean}]
        lappend asked [expr {$missing / $step}]
        dict set before $name $corner $mean
        append line [format " %s %.1f ps (aim %.1f, %.1f ps a buffer)" $corner $mean [dict get $targets $corner] $step]
      }
      set count 0
      set least_error ""
      for {set trial 0} {$trial <= int(ceil([tcl::mathfunc::max 0 {*}$asked]))} {incr trial} {
        set error 0.0
        foreach corner $corners share $asked {
          set missing [expr {[dict get $targets $corner] - [dict get $means $name $corner]}]
          set error [expr {max($error, abs($missing - $trial * $missing / max($share, 1e-6)))}]
        }
        if {$least_error eq "" || $error < $least_error - 1.0} {
          set count $trial
          set least_error $error
        }
      }
      if {[dict get $targets slow] - [dict get $means $name slow] <= $tolerance
          || ($round > 1 && ![dict exists $measured $name slow])} {
        set count 0
      }
      dict set added $name $count
      set stage [$first getInst]
      lassign [inst_center $stage] x y
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $buffer -load_pins [get_pins [$stage getName]/A] \
          -location [list [um $x] [um $y]] -buffer_name clock_${name}_delay -net_name clock_${name}_delay
      }
      puts [format "clock balance round %d: %-18s%s, %d buffers added" $round $name $line $count]
      incr count_all $count
    }
    if {$count_all == 0} {
      return
    }
  }
}

# branch by branch: sinks, least, mean and most arrival at each corner, and
# the mean over all registers, tiles counted with their registers
proc report_clock_branches {branches file tile_registers} {
  set stream [open $file w]
  foreach corner {slow fast} {
    set arrivals [branch_arrivals $branches $corner]
    set total 0.0
    set count 0
    puts $stream [format "%-6s %-18s %6s %8s %8s %8s" $corner branch sinks least mean most]
    dict for {name values} $arrivals {
      set sorted [lsort -real $values]
      puts $stream [format "%-6s %-18s %6d %8.1f %8.1f %8.1f" $corner $name [llength $values] \
        [lindex $sorted 0] [mean_value $values] [lindex $sorted end]]
      foreach value $values {
        set weight [expr {[string match tiles_* $name] ? $tile_registers : 1}]
        set total [expr {$total + $weight * $value}]
        incr count $weight
      }
    }
    set line [format "%-6s mean over %d registers %.1f ps" $corner $count [expr {$total / $count}]]
    puts $stream $line
    puts "clock tree: $line"
  }
  close $stream
}

# the branches of a built tree, by the names that build_core_clock gives
proc core_clock_branches {} {
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(.+)_1$} [$inst getName] -> name]} {
      set last 1
      while {[$block findInst clock_${name}_[expr {$last + 1}]] ne "NULL"} {
        incr last
      }
      lappend branches [list $name [$inst findITerm A] [[[$block findInst clock_${name}_$last] findITerm Y] getNet]]
    }
  }
  if {[llength $branches] == 0} {
    error "no branch of the core clock"
  }
  return [lsort -index 0 $branches]
}

# a buffer of the tree taken out by hand: its loads move to its input net,
# whose wires are routed again
proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The branches once more on the routed top's extraction, where long clock
# wires run on higher layers than the placement estimate assumed and the
# long branches come early. Each branch moves by whole delay buffers,
# added ahead of its first stage or taken from those it has, toward the mean
# over all registers at both corners, by the count that leaves the least
# error at the worse corner. A branch of input port registers takes the
# count that leaves it earliest at FF within half the window at both
# corners, inside the port registers' own balance (0.6 of it),
# since the inputs' hold budgets count from the mean: at 1.2 GHz the stream
# input, moved to 12 ps after the mean at FF, took 1,352 hold buffers.
proc rebalance_clock_branches {branches buffer steps tile_registers {input_branches {}} {window 0.0}} {
  set block [ord::get_db_block]
  set corners {slow fast}
  set means [dict create]
  set targets [dict create]
  foreach corner $corners {
    set total 0.0
    set count 0
    dict for {name values} [branch_arrivals $branches $corner] {
      dict set means $name $corner [mean_value $values]
      set weight [expr {[string match tiles_* $name] ? $tile_registers : 1}]
      foreach value $values {
        set total [expr {$total + $weight * $value}]
        incr count $weight
      }
    }
    dict set targets $corner [expr {$total / $count}]
  }
  foreach branch $branches {
    lassign $branch name first tap_net
    set delays [lmap inst [$block getInsts] {
      expr {[string match clock_${name}_delay* [$inst getName]] ? $inst : [continue]}
    }]
    set best 0
    set best_error ""
    for {set trial [expr {-[llength $delays]}]} {$trial <= 4} {incr trial} {
      set error 0.0
      foreach corner $corners step $steps {
        set missing [expr {[dict get $targets $corner] - [dict get $means $name $corner]}]
        set error [expr {max($error, abs($missing - $trial * $step))}]
      }
      if {$best_error eq "" || $error < $best_error - 2.0} {
        set best $trial
        set best_error $error
      }
    }
    if {$name in $input_branches} {
      set earliest ""
      for {set trial [expr {-[llength $delays]}]} {$trial <= 4} {incr trial} {
        set offsets [lmap corner $corners step $steps {
          expr {[dict get $means $name $corner] + $trial * $step - [dict get $targets $corner]}
        }]
        if {[tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]] <= $window
            && ($earliest eq "" || [lindex $offsets 1] < $earliest)} {
          set best $trial
          set earliest [lindex $offsets 1]
        }
      }
    }
    set stage [$first getInst]
    lassign [inst_center $stage] x y
    foreach inst [concat $stage $delays] {
      $inst setDoNotTouch 0
    }
    for {set index 0} {$index < $best} {incr index} {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins [$stage getName]/A] \
        -location [list [um $x] [um $y]] -buffer_name clock_${name}_delay -net_name clock_${name}_delay
    }
    foreach inst [lrange $delays 0 [expr {-$best - 1}]] {
      remove_clock_buffer $inst
    }
    foreach inst [concat $stage [$block getInsts]] {
      if {$inst eq $stage || [string match clock_${name}_delay* [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
    puts [format "clock rebalance: %-18s slow %.1f ps, fast %.1f ps against %.1f and %.1f, %+d buffers" \
      $name [dict get $means $name slow] [dict get $means $name fast] \
      [dict get $targets slow] [dict get $targets fast] $best]
  }
}

# a tile's registers, from its chain record: one line a scan flop
proc tile_register_count {} {
  set stream [open $::env(TILE_SCAN_CHAINS)]
  set lines [lsearch -all -inline -not -glob [split [string trim [read $stream]] "\n"] #*]
  close $stream
  if {[llength $lines] == 0} {
    error "no flop in $::env(TILE_SCAN_CHAINS)"
  }
  return [llength $lines]
}

