source [file join [file dirname [info script]] layout_lib.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

# one row a chain: CHAIN FLOPS INVERSIONS OUT_PORT BLOCK:CHAIN,...
run_checks trace {
  set block [read_layout]
  set stream [open [setting TRACE_FILE] w]
  for {set chain 0} {$chain < [setting CHAINS]} {incr chain} {
    lassign [trace_chain $block "scan_in\[$chain\]"] elements out_port inversions
    set blocks [lmap element $elements {expr {[lindex $element 0] eq "block" ? [join [lrange $element 1 2] :] : [continue]}}]
    puts $stream [format "%d %d %d %s %s" $chain [llength [chain_flops $elements]] $inversions $out_port \
      [expr {[llength $blocks] ? [join $blocks ,] : "-"}]]
  }
  close $stream
  if {[info exists ::env(NETLIST_OUT)]} {
    write_verilog $::env(NETLIST_OUT)
  }
}
