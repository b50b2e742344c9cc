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
# the ports whose registers the sign-off holds to the window around the
# mean arrival
set port_inputs {hist_t* res_tready scan_in*}
set port_outputs {hist_tready res_t* scan_out*}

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
proc balance_port_registers {inputs outputs clock tolerance buffer rounds parasitics corners} {
  set registers [port_path_registers $inputs $outputs]
  for {set round 0} {$round < $rounds} {incr round} {
    {*}$parasitics
    set all [register_arrivals $clock slow]
    set mean [mean_of $all]
    set others [dict create]
    foreach corner [lsearch -all -inline -not $corners slow] {
      set arrivals [register_arrivals $clock $corner]
      dict set others $corner [list $arrivals [mean_of $arrivals]]
    }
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
      # a register can be within the window at SS and late at TT or FF,
      # where the padding buffers of its branch take a larger share
      set late [expr {$arrival > $mean + $tolerance}]
      dict for {corner measured} $others {
        lassign $measured arrivals corner_mean
        if {[dict get $arrivals $key] > $corner_mean + $tolerance} {
          set late 1
        }
      }
      if {$late} {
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
    set offsets [dict create]
    foreach register $late_registers {
      set key [string map {\\ {}} "[$register getName]/CLK"]
      dict set offsets $register slow [expr {[dict get $all $key] - $mean}]
      dict for {corner measured} $others {
        lassign $measured arrivals corner_mean
        dict set offsets $register $corner [expr {[dict get $arrivals $key] - $corner_mean}]
      }
    }
    set ways [advance_late_registers $late_registers $offsets $corners]

    # the changes go into an incremental route, which the caller ends; the
    # trials above left every wire as it was
    global_route -start_incremental
    dict for {register way} $ways {
      connect_clock_pin $register {*}$way
    }
    {*}$parasitics
    puts "port registers: [dict size $ways] late ones moved up the tree"
    if {$count == 0} {
      return
    }
    set delayed_gates {}
    dict for {gate arrivals} $early_gates {
      set branch [gate_branch_arrivals $gate $all]
      if {[llength $arrivals] * 2 >= [llength $branch] && [mean_of_list $branch] < $mean - $tolerance} {
        $gate setDoNotTouch 0
        insert_buffer -buffer_cell $buffer -load_pins [get_pins "[$gate getName]/CLK"] \
          -buffer_name port_gate_delay -net_name port_gate_delay
        $gate setDoNotTouch 1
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

# A late port register takes its clock from higher up its leaf tree. A
# register far from the upper driver gets a buffer of its own beside it:
# wired straight to a tree's root 24 um away, a chain's first flop took
# 71 ps of clock slew at TT against 60. That buffer gives back part of what
# a level gains, and the share differs between SS and FF: one level up with
# its own buffer left a scan port register 36 ps late at FF, two levels up
# 32 ps early at SS (1.2 GHz trials). So each way is tried on the placement
# estimate, and the one that leaves the register nearest the mean at the
# worse corner is kept, its offsets being the measured ones moved by what
# the estimate changes, where it moves no other sink of the upper net by
# over 10 ps. The trials run outside an incremental route and
# put every pin back, so that no routed clock net loses its wires. Returns
# the way chosen for each register that moves.
proc advance_late_registers {registers offsets corners} {
  set chosen [dict create]
  foreach register $registers {
    set clock_pin [$register findITerm CLK]
    set original [$clock_pin getNet]
    set pin "[$register getName]/CLK"
    estimate_parasitics -placement
    set before [dict create]
    foreach corner $corners {
      dict set before $corner [rising_arrival_at $pin $corner]
    }
    set best {}
    set best_error [tcl::mathfunc::max {*}[lmap corner $corners {expr {abs([dict get $offsets $register $corner])}}]]
    foreach way [advance_ways $register] {
      lassign $way upper own
      set others [lrange [lmap iterm [clock_sinks_below $upper] {
        set other [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        expr {$other eq $pin ? [continue] : $other}
      }] 0 19]
      set others_before [dict create]
      foreach corner $corners {
        dict set others_before $corner [lmap other $others {rising_arrival_at $other $corner}]
      }
      set buffers [connect_clock_pin $register $upper $own]
      estimate_parasitics -placement
      set error 0.0
      set shift 0.0
      foreach corner $corners {
        set offset [expr {[dict get $offsets $register $corner] + [rising_arrival_at $pin $corner] - [dict get $before $corner]}]
        set error [expr {max($error, abs($offset))}]
        foreach other $others earlier [dict get $others_before $corner] {
          set shift [expr {max($shift, abs([rising_arrival_at $other $corner] - $earlier))}]
        }
      }

      # the new wire loads the upper net: wired to a branch's register
      # buffer 105 um away, a register made the 25 others below that buffer
      # 55 ps late at SS, so a way that moves other sinks by over 10 ps is
      # not taken
      if {$shift > 10.0} {
        set error Inf
      }
      foreach buffer $buffers {
        drop_trial_buffer $buffer
      }
      $clock_pin disconnect
      $clock_pin connect $original
      if {$error < $best_error} {
        set best $way
        set best_error $error
      }
    }
    puts [format "port registers: %s %s, %.1f ps from the mean at the worse corner" \
      [$register getName] [expr {$best eq "" ? "kept" : "to [[lindex $best 0] getName][expr {[lindex $best 1] ? { with its own buffer} : {}}]"}] $best_error]
    if {$best ne ""} {
      dict set chosen $register $best
    }
  }
  return $chosen
}

# a buffer of a trial taken out again: its loads go back to its input net,
# whose wires stay
proc drop_trial_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# the nets up to four buffers up a register's leaf tree and the gate's
# delay buffers, each with and without a buffer of the register's own
# (straight wires only within 15 um)
proc advance_ways {register} {
  set ways {}
  set net [[$register findITerm CLK] getNet]
  lassign [inst_center $register] x y
  for {set level 0} {$level < 4} {incr level} {
    set driver [clock_driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lassign [inst_center [clock_driver_of $net]] driver_x driver_y
    if {[um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] <= 15.0} {
      lappend ways [list $net 0]
    }
    lappend ways [list $net 1]
  }

  # and the other leaf nets below the same clock gate within 60 um, which
  # come earlier where their buffers stand nearer the gate
  set current [[$register findITerm CLK] getNet]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set upper [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$upper getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set leaf [[$inst findITerm Y] getNet]
      lappend nets $leaf
      lassign [inst_center $inst] driver_x driver_y
      set distance [um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      if {$leaf ne $current && $distance <= 60.0 && [lsearch -index 0 $ways $leaf] < 0} {
        lappend ways [list $leaf [expr {$distance > 15.0}]]
      }
    }
  }

  # an ungated register may take any ungated leaf net within 60 um, since
  # all carry the same clock: one at the band's south edge hung 105 um
  # below its branch's buffer at the centre of the branch's registers
  if {[clock_gate_of $register] eq ""} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^clock_\w+_registers(_far)?$} [$inst getName]]} {
        continue
      }
      set nets [list [[$inst findITerm Y] getNet]]
      while {[llength $nets] > 0} {
        set upper [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$upper getITerms] {
          set load [$iterm getInst]
          if {![$iterm isInputSignal] || ![string match BUF* [[$load getMaster] getName]]} {
            continue
          }
          set leaf [[$load findITerm Y] getNet]
          lappend nets $leaf
          lassign [inst_center $load] driver_x driver_y
          set distance [um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
          if {$leaf ne $current && $distance <= 60.0 && [lsearch -index 0 $ways $leaf] < 0} {
            lappend ways [list $leaf [expr {$distance > 15.0}]]
          }
        }
      }
    }
  }
  return $ways
}

# a register's clock pin onto a net, through a buffer of its own beside it
# if asked; returns the buffers made
proc connect_clock_pin {register net own} {
  set clock_pin [$register findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  if {!$own} {
    return {}
  }
  lassign [inst_center $register] x y
  set block [ord::get_db_block]
  set before [lmap inst [$block getInsts] {expr {[string match port_clock_advance* [$inst getName]] ? $inst : [continue]}}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins "[$register getName]/CLK"] \
    -location [list [um $x] [um $y]] -buffer_name port_clock_advance -net_name port_clock_advance
  return [lmap inst [$block getInsts] {expr {[string match port_clock_advance* [$inst getName]] && $inst ni $before ? $inst : [continue]}}]
}

# each port register's offset from the mean arrival over all registers,
# corner by corner, written to a file; fails where one lies outside the
# tolerance at any corner
proc check_port_window {inputs outputs clock tolerance corners file} {
  set registers [port_path_registers $inputs $outputs]
  set stream [open $file w]
  set outside 0
  foreach corner $corners {
    set arrivals [register_arrivals $clock $corner]
    set mean [mean_of $arrivals]
    set worst 0.0
    set worst_pin ""
    foreach register $registers {
      set key [string map {\\ {}} "[$register getName]/CLK"]
      if {![dict exists $arrivals $key]} {
        continue
      }
      set offset [expr {[dict get $arrivals $key] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin $key
      }
      if {abs($offset) > $tolerance} {
        puts $stream [format "outside %-6s %-60s %+.1f ps" $corner $key $offset]
        incr outside
      }
    }
    set line [format "port window %-6s mean %.1f ps, worst %+.1f ps at %s, tolerance %.1f ps, %d registers" \
      $corner $mean $worst $worst_pin $tolerance [llength $registers]]
    puts $stream $line
    puts $line
  }
  close $stream
  if {$outside > 0} {
    error "$outside port register arrivals lie outside the window of $tolerance ps (see $file)"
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
