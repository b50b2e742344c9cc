source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_lib metal_eco.tcl]
source [file join $flow_lib instance_list.tcl]

# the top's stages time scan_en at the shift clock only, and its hold
# budgets from the fast corner's reference register
proc level_timing {} {
  relax_scan_enable
  set_hold_budget_references
}

metal_eco_stage
exit
