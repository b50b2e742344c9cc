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
