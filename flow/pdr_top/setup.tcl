set flow_lib [file join [file dirname [info script]] .. lib]
foreach file {stage pins scan buffer_tree} {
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

# the sign-off picks the reference register of the port budgets in each
# corner alone, which put the core inputs' hold 22 ps worse than the flow saw,
# so that the flow repairs the inputs' hold against budgets 30 ps earlier
proc tighten_input_hold {} {
  set core [get_ports {hist_tvalid hist_tlast hist_tdata* res_tready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set fabric [get_ports {ahb_hresetn ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* scan_in[8]}]
  set_input_delay {*}[at_mean_arrival clk] -min -30 $core
  set_input_delay {*}[at_mean_arrival ahb_hclk] -min -30 $fabric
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

# the rising clock edge's arrival at a pin, midway between early and late, at
# the slow corner
proc rising_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at $pin: $text"
  }
  return [expr {($early + $late) / 2}]
}

# The tree builder balances the gated branches against the free ones only
# coarsely, and the sign-off holds every port register within 5% of the
# period of their mean arrival. Each port register that comes more than the
# tolerance early gets its clock through one more buffer, a leaf net at a
# time, and the mean is taken again after each round.
proc balance_port_registers {ports clock tolerance buffer rounds} {
  set block [ord::get_db_block]
  set registers [port_registers [sorted_ports $ports]]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach register $registers {
      lappend arrivals [list $register [rising_arrival "[$register getName]/CLK" $clock]]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
    set early [dict create]
    foreach entry $arrivals {
      lassign $entry register arrival
      if {$arrival < $mean - $tolerance} {
        set pin [$register findITerm CLK]
        dict lappend early [[$pin getNet] getName] "[$register getName]/CLK"
      }
    }
    puts [format "port registers: %d, mean arrival %.1f, %d early by over %.1f" \
      [llength $registers] $mean [llength [join [dict values $early]]] $tolerance]
    if {[dict size $early] == 0} {
      return
    }
    dict for {net pins} $early {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $pins] \
        -buffer_name port_clock_delay -net_name port_clock_delay
    }
  }
}
