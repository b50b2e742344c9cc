# one mode at one corner a session, as sign-off times each level
set failures 0
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set name "pdr_top flat_timing $mode $corner"

proc input_file {path} {
  if {![file isfile $path]} {
    error "input is missing: $path"
  }
  return $path
}

if {[catch {
  foreach library $::env(FLAT_LIBS) {
    read_liberty [input_file $library]
  }
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog [input_file $netlist]
  }
  link_design pdr_top

  # the top's parasitics, then each tile's own under its instance
  foreach entry $::env(FLAT_SPEFS) {
    lassign [split $entry =] path instance
    if {$instance eq ""} {
      read_spef [input_file $path]
    } else {
      read_spef -path $instance [input_file $path]
    }
  }

  set ::clock_tree_built 1
  read_sdc [input_file $::env(FLAT_SDC)]
  set_propagated_clock [all_clocks]

  # held high, the scan enable would let the timer pass no rising edge
  # through a clock gate and leave its registers untimed; the shift
  # constraints leave it free, and it is freed here whatever they hold
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  sta::with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    error "parasitic annotation not understood: $annotation"
  }
  set reports $::env(FLAT_REPORTS)
  report_checks -path_delay max -group_path_count 20 > $reports.setup_paths
  report_checks -path_delay min -group_path_count 20 > $reports.hold_paths
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]

  # insertion delay and skew over every register of both levels, the rising
  # edge midway between early and late
  set trees {}
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      # a register that the mode's case analysis leaves unclocked has no finite arrival
      if {[string is double -strict $early] && [string is double -strict $late]
          && abs($early) < 1e6 && abs($late) < 1e6} {
        lappend arrivals [expr {($early + $late) / 2}]
      }
    }
    if {[llength $arrivals] == 0} {
      error "no register of [get_name $clock] has a clock arrival"
    }
    set arrivals [lsort -real $arrivals]
    lappend trees [list [get_name $clock] [llength $arrivals] [lindex $arrivals 0] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
  }
} message]} {
  puts "FAIL $name $message"
  exit 1
}

# a net that is only partly annotated has wires that the netlist does not match
if {$partial == 0} {
  puts "PASS $name parasitics $partial drivers partly annotated, $unannotated without parasitics"
} else {
  puts "FAIL $name parasitics $partial drivers partly annotated, $unannotated without parasitics"
  incr failures
}

foreach tree $trees {
  lassign $tree clock count first mean last
  puts [format "RECORD %s clock %s insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps over %d registers" \
    $name $clock $first $last $mean [expr {$last - $first}] $count]
}

# a slack of 1e30 s means that nothing was timed
foreach {check slack} [list setup $setup hold $hold] {
  if {$slack >= 0 && $slack < 1e15} {
    puts [format "PASS %s %s worst slack %.1f ps" $name $check $slack]
  } else {
    puts [format "FAIL %s %s worst slack %.1f ps" $name $check $slack]
    incr failures
  }
}
exit [expr {$failures > 0}]
