# scan twin of a plain flop of the kit, and whether the plain flop drives Q
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])Q(N?)x([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge negated drive suffix]} {
    return [list SDF${edge}x${drive}_$suffix [expr {$negated eq ""}] $suffix]
  }
  return {}
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
}

proc connect_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# every plain flop becomes its scan twin under the same name; flops with an
# asynchronous clear or set have no twin and stay as they are
proc swap_scan_flops {keep_patterns inverter} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [matches_any $name $keep_patterns]} {
      continue
    }
    lassign $twin master_name has_q suffix

    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm [expr {$has_q ? "Q" : "QN"}]] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $master_name] $name]
    connect_pin $flop CLK $clock
    if {$output ne "NULL"} {
      connect_pin $flop QN $output
    }

    # the twin has only QN, so a flop that drove Q takes its data inverted
    if {$has_q} {
      set data_inverted [odb::dbNet_create $block ${name}_data_inverted]
      set gate [odb::dbInst_create $block [$db findMaster ${inverter}_$suffix] ${name}_data_inverter]
      connect_pin $gate A $data
      connect_pin $gate Y $data_inverted
      set data $data_inverted
      incr inverted
    }
    connect_pin $flop D $data
    incr swapped
  }
  puts "scan: $swapped flops swapped, $inverted of them with inverted data"
  return $swapped
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# removes cells whose outputs drive nothing any more, from the given nets back
proc remove_dead_drivers {nets} {
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads 0
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach inst $drivers {
        foreach iterm [$inst getITerms] {
          set input [$iterm getNet]
          if {[$iterm isInputSignal] && $input ne "NULL"} {
            lappend next $input
          }
        }
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $net
    }
    set nets [lsort -unique $next]
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# one chain's flops in a U: away from the ports through the lower half of the
# region in columns, and back through the upper half
proc order_chain {flops column_width toward_higher_x} {
  set ys {}
  foreach flop $flops {
    lappend ys [lindex [inst_center $flop] 1]
  }
  set ys [lsort -integer $ys]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]

  set lower {}
  set upper {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set column [expr {$x / $column_width}]
    if {!$toward_higher_x} {
      set column [expr {-$column}]
    }
    if {$y < $middle} {
      lappend lower [list $column $y $flop]
    } else {
      lappend upper [list $column $y $flop]
    }
  }

  set order {}
  foreach {half columns_rising} [list $lower 1 $upper 0] {
    set columns {}
    foreach entry $half {
      dict lappend columns [lindex $entry 0] $entry
    }
    set keys [lsort -integer [dict keys $columns]]
    if {!$columns_rising} {
      set keys [lreverse $keys]
    }
    set rising 1
    foreach key $keys {
      set column [lsort -integer -index 1 [dict get $columns $key]]
      if {!$rising} {
        set column [lreverse $column]
      }
      foreach entry $column {
        lappend order [lindex $entry 2]
      }
      set rising [expr {!$rising}]
    }
  }
  return $order
}

# chains by location: flops are split into vertical strips, one a chain,
# from low x to high x, and each chain turns back toward its ports
# returns the cells that it adds
proc stitch_scan_chains {scan_in_ports scan_out_ports scan_enable avoid_end_patterns inverter column_width chain_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops [list [lindex [inst_center $inst] 0] $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set chains [llength $scan_in_ports]
  set total [llength $flops]
  set enable_net [port_net $scan_enable]
  set added {}

  set stream [open $chain_file w]
  puts $stream "# chain position instance inversions"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members {}
    foreach entry [lrange $flops $first $last] {
      lappend members [lindex $entry 1]
    }

    set in_port [lindex $scan_in_ports $chain]
    set out_port [lindex $scan_out_ports $chain]
    set port_x [lindex [[$block findBTerm $in_port] getFirstPinLocation] 1]
    set region_x [lindex [inst_center [lindex $members [expr {[llength $members] / 2}]]] 0]
    set order [order_chain $members [expr {round($column_width * $dbu)}] [expr {$port_x < $region_x}]]

    # a chain must not end on the first stage of a synchronizer
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [matches_any [[lindex $order $end] getName] $avoid_end_patterns]} {
      incr end -1
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    set previous [port_net $in_port]
    set position 0
    foreach flop $order {
      connect_pin $flop SE $enable_net
      connect_pin $flop SI $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$flop getName]_scan]
        connect_pin $flop QN $previous
      }
      # each scan flop drives its complement, so a bit is inverted once a stage
      puts $stream "$chain $position [$flop getName] [expr {$position + 1}]"
      incr position
    }

    # the port is taken off its tie; a chain of odd length ends in an
    # inverter, so that every chain shifts its data out true
    set out_bterm [$block findBTerm $out_port]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
      $out_bterm disconnect
      remove_dead_drivers [list $old_net]
    }
    set length [llength $order]
    if {$length % 2} {
      set suffix [scan_twin_suffix [[[lindex $order end] getMaster] getName]]
      set gate [odb::dbInst_create $block [$db findMaster ${inverter}_$suffix] scan_out_inverter_$chain]
      set out_net [odb::dbNet_create $block scan_out_net_$chain]
      connect_pin $gate A $previous
      connect_pin $gate Y $out_net
      lassign [inst_center [lindex $order end]] x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      lappend added [$gate getName]
      set previous $out_net
    }
    $out_bterm connect $previous

    puts "scan: chain $chain from $in_port to $out_port, $length flops"
  }
  close $stream
  return $added
}

proc scan_twin_suffix {master_name} {
  regexp {(ASAP7_75t_[A-Z]+)$} $master_name -> suffix
  return $suffix
}
