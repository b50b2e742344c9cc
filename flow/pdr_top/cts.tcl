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

# port delays count from the tree's mean arrival at the port registers once
# the tree exists, so the constraints are read again after the port
# registers are brought near their mean
balance_port_registers {hist_t* res_t*} clk 20 BUFx4f_ASAP7_75t_R 3
read_stage_constraints 1
relax_scan_enable
tighten_input_hold

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# 10 ps of hold margin, which flat timing with the tiles takes back
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
check_stage

estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/4_cts.skew
report_stage 4_cts
save_stage 4_cts 1
exit
