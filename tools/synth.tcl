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

synthesize -stages $dir/stages
write_netlist $::env(SYNTH_NETLIST)
write_register_record $dir/registers.tsv

report_results > $dir/results.txt
report_cell_usage > $dir/cells.txt
report_checks -path_count 20 > $dir/paths.txt
report_estimate > $dir/estimate.txt

# cells by threshold voltage and by unit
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
  set name [get_full_name $cell]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "-"}]
  incr units($unit)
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
foreach unit [lsort [array names units]] {
  puts $summary "unit $unit $units($unit)"
}
close $summary
