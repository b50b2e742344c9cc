source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place
relax_scan_enable

# activity and powers are estimates until the workload's activity and the
# tile's own run exist: 10% toggle rate, 10 mW a tile, and for each memory the
# stated power on top of its own, whose gated clock runs in a quarter of the
# cycles (each bank is read or written twice in an eight-cycle slot)
set_power_activity -global -activity 0.1
set_power_activity -input -activity 0.1
estimate_parasitics -placement
set added_power [dict create fakeram_256x128 3.0e-3 fakeram7_128x64 1.5e-3 pdr_tile 10.0e-3]
set own_share [dict create fakeram_256x128 0.25 fakeram7_128x64 0.25 pdr_tile 0.0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $added_power $master]} {
    continue
  }
  set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::find_scene slow]] 3]
  set power [expr {[dict get $own_share $master] * $own + [dict get $added_power $master]}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power -corner slow
}
report_power $::corner_option slow > $::env(REPORTS_DIR)/ir_power.txt

# the bumps' feed points on the M9 straps under each pad
set supply 0.63
set feeds [dict create VDD {} VSS {}]
set stream [open $::env(RESULTS_DIR)/bump_sources.txt]
while {[gets $stream line] >= 0} {
  lassign $line net layer x y
  dict lappend feeds $net [list $x $y]
}
close $stream

set stream [open $::env(REPORTS_DIR)/ir.txt w]
foreach net {VDD VSS} volts [list $supply 0.0] {
  set file $::env(REPORTS_DIR)/ir_$net.vsrc
  set sources [open $file w]
  foreach point [dict get $feeds $net] {
    puts $sources [format "%.3f, %.3f, 1.0, %.3f" {*}$point $volts]
  }
  close $sources
  analyze_power_grid -net $net -corner slow -vsrc $file \
    -voltage_file $::env(REPORTS_DIR)/ir_$net.voltage.csv -error_file $::env(REPORTS_DIR)/ir_$net.errors
  set worst 0.0
  set voltages [open $::env(REPORTS_DIR)/ir_$net.voltage.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set value [lindex [split $line ,] end]
    set drop [expr {abs($value - $volts)}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $voltages
  set line [format "%s worst drop %.2f mV, %.2f%% of %.2f V, from %d feed points" \
    $net [expr {1e3 * $worst}] [expr {100.0 * $worst / $supply}] $supply [llength [dict get $feeds $net]]]
  puts $line
  puts $stream $line
}
close $stream
exit
