source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place
relax_scan_enable

# each clock gate drives its branch's first buffer; at the smallest size the
# ingress gate took 94 ps at the slow corner, with 123 ps of slew at its output
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
  }
}

# the tree runs on M5 from the west edge to the centre; its wires are
# estimated there. The sign-off allows 60 ps of clock slew at the typical
# corner, which the ingress registers' leaves missed by 4 ps
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 40 -max_sink_slew 100

# port delays count from the tree's mean arrival once the tree exists
read_stage_constraints 1
relax_scan_enable

estimate_parasitics -placement
set_hold_budget_references
repair_clock_nets
detailed_placement

# hold is repaired on the routed top's extracted wires alone, and setup
# repair here may add no hold buffer: on this placement estimate the ingress
# branch read 37 ps later than extracted, and the stream inputs took buffers
# that left them 50 ps of hold slack at the sign-off
estimate_parasitics -placement
repair_timing -setup -max_buffer_percent 0
detailed_placement
check_placement -verbose
global_connect
check_stage

estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/4_cts.skew
report_stage 4_cts
save_stage 4_cts 1
exit
