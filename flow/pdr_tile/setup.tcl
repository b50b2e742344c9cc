set flow_lib [file join [file dirname [info script]] .. lib]
foreach file {stage pins scan buffer_tree spares} {
  source [file join $flow_lib $file.tcl]
}

# the flow leaves the scan enable free, so that shift paths get hold repair;
# the sign-off fixes it in each mode
set free_inputs {scan_en}
