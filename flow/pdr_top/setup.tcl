set flow_lib [file join [file dirname [info script]] .. lib]
foreach file {stage pins scan buffer_tree spares} {
  source [file join $flow_lib $file.tcl]
}

# the flow leaves the scan enable free, so that shift paths get hold repair;
# the sign-off fixes it in each mode
set free_inputs {scan_en}

# the core reset is bounded by a maximum delay into its synchronizer
set asynchronous_inputs {rst_n}

# scan_en is static in the functional mode and is timed at the 10 ns shift
# clock by the sign-off's shift mode; the flow leaves it free for hold
# repair only, so its setup paths, which would otherwise be timed as crossings
# and at the core period, are not timed here
proc relax_scan_enable {} {
  set_false_path -setup -from [get_ports scan_en]
}

# the rising edge's arrival at each register of a clock at one corner,
# midway between early and late; clock gates, memories and tiles are left out
# as the port budgets' reference leaves them out
proc register_arrivals {clock corner} {
  set head "($clock ^) r "
  set found {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master] || $master eq "pdr_tile"} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $name]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no arrival of $clock at $name: $text"
    }
    dict set found $name [expr {($early + $late) / 2}]
  }
  if {[dict size $found] == 0} {
    error "no register of $clock has an arrival at $corner"
  }
  return $found
}

proc mean_of {arrivals} {
  return [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
}

proc nearest_to_mean {arrivals} {
  set mean [mean_of $arrivals]
  set best ""
  dict for {pin time} $arrivals {
    set gap [expr {abs($time - $mean)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $pin
      set best_gap $gap
    }
  }
  return $best
}

# The sign-off reads one corner at a time and takes the register nearest
# that corner's mean arrival as the reference of the port budgets, while the
# flow holds both corners and the constraints pick one register for both.
# The hold budgets, all zero, are set again against the fast corner's
# reference, where hold binds.
proc set_hold_budget_references {} {
  set core_inputs [get_ports {hist_tvalid hist_tlast hist_tdata* res_tready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set core_outputs [get_ports {hist_tready res_tvalid res_tlast res_tdata* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set fabric_inputs [get_ports {ahb_hresetn ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* scan_in[8]}]
  set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[8]}]
  foreach {clock inputs outputs} [list clk $core_inputs $core_outputs ahb_hclk $fabric_inputs $fabric_outputs] {
    set reference [get_pins [nearest_to_mean [register_arrivals $clock fast]]]
    unset_input_delay -min -clock [get_clocks $clock] $inputs
    set_input_delay -min 0 -clock $clock -reference_pin $reference -add_delay $inputs
    unset_output_delay -min -clock [get_clocks $clock] $outputs
    set_output_delay -min 0 -clock $clock -reference_pin $reference -add_delay $outputs
    puts "hold budgets of $clock count from [get_full_name $reference]"
  }
}

# the flops that capture an input port or drive an output port, through
# buffers and inverters
proc port_registers {ports} {
  set found {}
  foreach port $ports {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set passed {}
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin in {D QN}} {
          lappend found $inst
        } elseif {$inst ni $passed && [llength [$inst getITerms]] <= 4 && [$inst findITerm A] ne "NULL"} {
          set next [[$inst findITerm [expr {[$iterm isOutputSignal] ? "A" : "Y"}]] getNet]
          lappend passed $inst
        }
      }
      set net $next
    }
  }
  return [lsort -unique $found]
}

# the registers that capture an input port or launch an output port,
# through any logic
proc port_path_registers {inputs outputs} {
  set captured [get_fanout -from [get_ports $inputs] -flat -endpoints_only -trace_arcs enabled]
  set launched [get_fanin -to [get_ports $outputs] -flat -startpoints_only -trace_arcs enabled]
  set found {}
  foreach pin [concat $captured $launched] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && [is_scan_flop $inst]} {
      lappend found $inst
    }
  }
  return [lsort -unique $found]
}

# The sign-off holds every port register within 5% of the period of the
# mean arrival over all registers of the clock. The tree builder balances
# gated branches against free ones only coarsely, so a clock gate whose port
# registers come early as a whole gets one more buffer ahead of it, and a
# port register that is still early after that gets its clock through one
# more buffer, a leaf net at a time. A port register that comes late takes
# its clock from the input of its leaf buffer, one buffer earlier, where that
# buffer lies below the same gate. Arrivals are taken again after each
# round, on the parasitics that the given command makes.
proc balance_port_registers {inputs outputs clock tolerance buffer rounds parasitics} {
  set registers [port_path_registers $inputs $outputs]
  for {set round 0} {$round < $rounds} {incr round} {
    {*}$parasitics
    set all [register_arrivals $clock slow]
    set mean [mean_of $all]
    set all_fast [register_arrivals $clock fast]
    set mean_fast [mean_of $all_fast]
    set early_gates [dict create]
    set early_leaves [dict create]
    set late_registers {}
    set count 0
    foreach register $registers {
      set pin "[$register getName]/CLK"
      set key [string map {\\ {}} $pin]
      if {![dict exists $all $key]} {
        continue
      }
      set arrival [dict get $all $key]
      # a register can be within the window at SS and late at FF, where
      # the padding buffers of its branch take a larger share
      if {$arrival > $mean + $tolerance || [dict get $all_fast $key] > $mean_fast + $tolerance} {
        lappend late_registers $register
        continue
      }
      if {$arrival >= $mean - $tolerance} {
        continue
      }
      incr count
      set gate [clock_gate_of $register]
      if {$gate ne ""} {
        dict lappend early_gates $gate $arrival
      }
      dict lappend early_leaves [[[$register findITerm CLK] getNet] getName] $pin
    }
    puts [format "port registers: %d, mean arrival over all registers %.1f, %d early and %d late by over %.1f" \
      [llength $registers] $mean $count [llength $late_registers] $tolerance]
    set advanced 0
    foreach register $late_registers {
      set clock_pin [$register findITerm CLK]
      set driver [clock_driver_of [$clock_pin getNet]]
      if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set upper [[$driver findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $upper
        incr advanced

        # a register far from the upper net's driver gets a buffer of its
        # own beside it: wired straight to a tree's root 24 um away, a
        # chain's first flop took 71 ps of clock slew at TT against 60
        lassign [inst_center [clock_driver_of $upper]] driver_x driver_y
        lassign [inst_center $register] x y
        if {[um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > 15.0} {
          insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins "[$register getName]/CLK"] \
            -location [list [um $x] [um $y]] -buffer_name port_clock_advance -net_name port_clock_advance
        }
      }
    }
    puts "port registers: $advanced late ones moved one clock buffer up"
    if {$count == 0} {
      return
    }
    set delayed_gates {}
    dict for {gate arrivals} $early_gates {
      set branch [gate_branch_arrivals $gate $all]
      if {[llength $arrivals] * 2 >= [llength $branch] && [mean_of_list $branch] < $mean - $tolerance} {
        insert_buffer -buffer_cell $buffer -load_pins [get_pins "[$gate getName]/CLK"] \
          -buffer_name port_gate_delay -net_name port_gate_delay
        lappend delayed_gates $gate
      }
    }
    set delayed_leaves 0
    dict for {net pins} $early_leaves {
      set behind_delayed_gate 0
      foreach gate $delayed_gates {
        if {[clock_gate_of [[ord::get_db_block] findInst [file dirname [lindex $pins 0]]]] eq $gate} {
          set behind_delayed_gate 1
        }
      }
      if {!$behind_delayed_gate} {
        insert_buffer -buffer_cell $buffer -load_pins [get_pins $pins] \
          -buffer_name port_clock_delay -net_name port_clock_delay
        incr delayed_leaves
      }
    }
    puts "port registers: [llength $delayed_gates] clock gates and $delayed_leaves leaf nets delayed"
  }
}

proc mean_of_list {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# the cell that drives a clock net, or ""
proc clock_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the clock gate that drives a register through clock buffers, or ""
proc clock_gate_of {register} {
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# arrivals of the registers behind a clock gate, from a dictionary of all
proc gate_branch_arrivals {gate all} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [$output getNet]
      } else {
        set pin [string map {\\ {}} "[$inst getName]/CLK"]
        if {[dict exists $all $pin]} {
          lappend found [dict get $all $pin]
        }
      }
    }
  }
  return $found
}

# global routing of the clocked top, with setup repair on its wires. Each
# route's congestion report and guides stand under REPORTS_DIR with the name
# given, before repair and after it
proc route_globally {name} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/${name}_congestion.rpt
  write_guides $::env(REPORTS_DIR)/${name}.guides

  # no design repair here: on global routes it buffered some 23,000 nets over
  # the tiles and memories for sharper edges, which no limit asks for, and the
  # incremental route then overflowed
  # hold waits for the extracted wires of the routed top
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -max_buffer_percent 0
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${name}_congestion_repaired.rpt
  write_guides $::env(REPORTS_DIR)/${name}_repaired.guides
}

# the gcell grid of the last global route, for the wiring table
proc write_gcell_grid {file} {
  set grid [[ord::get_db_block] getGCellGrid]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set out [open $file w]
  puts $out "x [lmap x [$grid getGridX] {expr {$x / double($dbu)}}]"
  puts $out "y [lmap y [$grid getGridY] {expr {$y / double($dbu)}}]"
  close $out
}
