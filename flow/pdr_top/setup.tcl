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
