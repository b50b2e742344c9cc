set flow_lib [file join [file dirname [info script]] .. lib]
foreach file {stage pins scan buffer_tree} {
  source [file join $flow_lib $file.tcl]
}

# the flow leaves the scan enable free, so that shift paths get hold repair;
# the sign-off fixes it in each mode
set free_inputs {scan_en}

# scan_en is static in the functional mode and moves at the 10 ns shift clock
# in the shift mode; left free for hold repair, its setup is taken over ten
# core periods, and its hold at the launch edge
proc relax_scan_enable {} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
