# every register behind a clock gate has a hold and a setup path into one of
# its data pins in one mode, and the first of them by name has them into its
# scan input (its data input before the chains are stitched):
# a constraint that holds a clock gate's test enable at 1 lets the timer pass
# no edge through the gate, and every register behind it is left untimed
#   CLOCK_LIBS CLOCK_NETLIST CLOCK_TOP CLOCK_SDC CLOCK_MODE CLOCK_REPORT
set failures 0
set name "$::env(CLOCK_TOP) shift_clocks $::env(CLOCK_MODE)"

proc input_file {path} {
  if {![file isfile $path]} {
    error "input is missing: $path"
  }
  return $path
}

# the cell that drives a pin's net, through buffers and inverters of the
# clock tree: the clock gate's instance name, or "" for the clock port
proc clock_source {pin} {
  global source_of
  set net [get_nets -quiet -of_objects $pin]
  set path {}
  while {$net ne ""} {
    set key [get_full_name $net]
    if {[info exists source_of($key)]} {
      set found $source_of($key)
      break
    }
    lappend path $key
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set found ""
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set found [get_full_name $cell]
      break
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set found ""
      break
    }
    set input [get_pins -quiet [get_full_name $cell]/A]
    if {$input eq ""} {
      set found ""
      break
    }
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} {
      set found ""
    }
  }
  foreach key $path {
    set source_of($key) $found
  }
  return $found
}

# the master of the cell that drives a pin's net, or "" for a port
proc driver_master {pin} {
  foreach candidate [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if {[get_property $candidate direction] eq "output"} {
      return [get_property [get_cells -of_objects $candidate] ref_name]
    }
  }
  return ""
}

if {[catch {
  foreach library $::env(CLOCK_LIBS) {
    read_liberty [input_file $library]
  }
  read_verilog [input_file $::env(CLOCK_NETLIST)]
  link_design $::env(CLOCK_TOP)
  set ::clock_tree_built 1
  read_sdc [input_file $::env(CLOCK_SDC)]
  set_propagated_clock [all_clocks]

  # the data pins of each register, by instance
  set registers {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    dict lappend registers [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set total [dict size $registers]
  if {$total == 0} {
    error "the netlist has no edge-triggered register"
  }

  # each register behind a clock gate needs a hold and a setup path into
  # one of its data pins
  set gated {}
  set untimed {}
  set constant 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set gate [clock_source $pin]
    if {$gate eq ""} {
      continue
    }
    set register [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $registers $register]} {
      continue
    }
    # a register whose data pins are all tied to a constant has no path to
    # time, in any mode
    set tied 1
    foreach data [dict get $registers $register] {
      if {![string match TIE* [driver_master $data]]} {
        set tied 0
      }
    }
    if {$tied} {
      incr constant
      continue
    }
    lappend gated [list $register $gate]
    foreach kind {min max} {
      set timed 0
      foreach data [dict get $registers $register] {
        if {[llength [find_timing_paths -path_delay $kind -to $data]] > 0} {
          set timed 1
          break
        }
      }
      if {!$timed} {
        lappend untimed "$register ($kind)"
      }
    }
  }
  if {[llength $gated] == 0} {
    error "no register stands behind a clock gate"
  }

  # the first gated register by name, with its hold and setup paths into
  # the scan input, or the data input where no chain is stitched yet
  set gated [lsort -index 0 $gated]
  set probe ""
  foreach entry $gated {
    if {[get_pins -quiet [lindex $entry 0]/SI] ne ""} {
      set probe $entry
      set input SI
      break
    }
  }
  if {$probe eq ""} {
    set probe [lindex $gated 0]
    set input D
  }
  lassign $probe register gate
  set target [get_pins -quiet $register/$input]
  if {$target eq ""} {
    error "$register has no pin $input"
  }
  set report [open $::env(CLOCK_REPORT) w]
  puts $report "register $register, clocked through clock gate $gate"
  close $report
  set paths {}
  foreach kind {min max} {
    lappend paths [llength [find_timing_paths -path_delay $kind -to $target]]
    report_checks -path_delay $kind -to $target -format full_clock_expanded >> $::env(CLOCK_REPORT)
  }
} message]} {
  puts "FAIL $name $message"
  exit 1
}

puts "RECORD $name $total edge-triggered registers, [llength $gated] of them behind clock gates, $constant more there with tied data pins"
if {[llength $untimed] == 0} {
  puts "PASS $name every register behind a clock gate has hold and setup paths"
} else {
  puts "FAIL $name [llength $untimed] hold or setup checks of registers behind clock gates have no path, first [lrange [lsort $untimed] 0 4]"
  incr failures
}
lassign $paths hold setup
if {$hold > 0 && $setup > 0} {
  puts "PASS $name hold and setup paths into $register/$input behind $gate"
} else {
  puts "FAIL $name $hold hold and $setup setup paths into $register/$input behind $gate"
  incr failures
}
exit [expr {$failures > 0}]
