source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_lib metal_eco.tcl]
source [file join $flow_lib instance_list.tcl]

metal_eco_stage
exit
