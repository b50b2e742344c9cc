set top $::env(SYNTH_TOP)
set dir $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# standard cells first, since the first library sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(SYNTH_RC)

# SLVT is priced 30% above its twins instead of 4%, so it goes only on paths
# that need its speed and stays well below the specification's 32% per level
set_layout_estimate -figures {leak_price 0.3}

# registers stay as the RTL writes them, for equivalence and scan
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# a second build only counts cells by unit: it keeps the module borders but
# optimizes across them, so its cells are those of the flat build
set units [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
if {$units} {
  set_keep_hierarchy -all -across
}

set options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay, also those whose enable is constant
set gates [get_cells -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# cells of each instance of the top, counted through the kept modules
proc unit_cells {type} {
  if {![info exists ::modules($type)]} {
    return 1
  }
  set sum 0
  foreach {child instance} $::children($type) {
    incr sum [unit_cells $child]
  }
  return $sum
}

if {$units} {
  synthesize
  write_netlist $dir/units.v
  set file [open $dir/units.v]
  set module ""
  foreach line [split [read $file] \n] {
    if {[regexp {^module\s+\\?(\S+?)\s*\(} $line -> module]} {
      set modules($module) 1
      set children($module) {}
    } elseif {$module ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line -> type instance]} {
      lappend children($module) $type $instance
    }
  }
  close $file
  set report [open $dir/units.txt w]
  set glue 0
  foreach {type instance} $children($top) {
    if {[info exists modules($type)]} {
      puts $report "unit $instance [unit_cells $type]"
    } else {
      incr glue
    }
  }
  puts $report "unit - $glue"
  close $report
  exit 0
}

synthesize -stages $dir/stages
write_netlist $::env(SYNTH_NETLIST)
write_register_record $dir/registers.tsv

report_results > $dir/results.txt
report_cell_usage > $dir/cells.txt
report_checks -path_count 20 > $dir/paths.txt
report_estimate > $dir/estimate.txt

# cells by threshold voltage
set total 0
foreach flavor {SLVT LVT RVT} {
  set count($flavor) 0
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
    incr macros($master)
    continue
  }
  incr total
  incr count([dict get {SL SLVT L LVT R RVT} $tag])
}

set summary [open $dir/summary.txt w]
puts $summary "level $top"
puts $summary "standard_cells $total"
foreach flavor {SLVT LVT RVT} {
  puts $summary [format "cells_%s %d %.1f%%" $flavor $count($flavor) [expr {100.0 * $count($flavor) / max($total, 1)}]]
}
foreach master [lsort [array names macros]] {
  puts $summary "macro $master $macros($master)"
}
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $summary
