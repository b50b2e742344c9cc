source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock.tcl]

load_stage 3_place
relax_scan_enable

# each clock gate drives its leaves' first buffers; at the smallest size the
# ingress gate took 94 ps at the slow corner, with 123 ps of slew at its
# output. Clock cells are LVT, a fifth faster than RVT, for the latency
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
  }
}

# trunk and branches of the core clock
# the stream input's branch takes the stream port registers' gate and the
# ungated ones among them: hist_tready's register, which sits at the west
# edge, came 37 ps after the mean as a leaf of the west strip's registers
set stream_sinks [lsort -unique [lmap register [port_path_registers {hist_t*} {hist_tready}] {
  set gate [clock_gate_of $register]
  expr {$gate eq "" ? $register : $gate}
}]]
place_clock_gates [[[ord::get_db_block] findBTerm clk] getNet]
set branches [build_core_clock clk BUFx16f_ASAP7_75t_L 100.0 $stream_sinks]

# The taps get no tree. Each drives its branch's clock gates and one buffer
# for the branch's ungated registers, and the tree builder builds only the
# trees below these. A tree over the taps padded the earlier gates and
# registers with delay that toggled in every cycle, and sized the gates'
# trees up to SLVT x12 to x24 cells to meet the latest gates, which doubled
# their internal power
set register_nets [split_ungated_registers $branches BUFx8_ASAP7_75t_L 60.0]

# leaves below every clock gate, then below the ungated registers. Only the
# roots of these trees are x12 cells, since x12 leaves drew twice the power
# of x6 ones. The sign-off allows 60 ps of clock slew at the typical corner,
# which the ingress registers' leaves missed by 4 ps on a tree without a
# bound. Leaf trees take no wider spacing: on the upper half of each of the
# 91 gates' trees it put 231 clock nets at double spacing into the full
# feeder channels, where the tree builder's own tree had given it to its 32
# top nets alone. A gate that clocks a memory alone drives its clock pin
# directly, since a tree gave each of the sixteen an x8 and an x12 cell for
# that one pin
set_wire_rc -clock -layer M5
set leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set gate_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_clock_gate $inst] && ![clocks_memory_alone $inst]} {
    lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [concat $gate_nets [[[[ord::get_db_block] findBTerm ahb_hclk] getNet] getName]] \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list $leaf_buffers {*}[clock_tree_limits 40 100] -apply_ndr none
clock_tree_synthesis -clk_nets [lmap net $register_nets {$net getName}] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list $leaf_buffers {*}[clock_tree_limits 40 100] -apply_ndr none

balance_tap_loads $branches 10 BUFx4_ASAP7_75t_R {35 20}

# port delays count from the tree's mean arrival once the tree exists
read_stage_constraints 1
relax_scan_enable
detailed_placement

# The aim is the south tile pairs, the deepest sinks: behind the tiles' own
# tree, 139 um from the root, and three quarters of the registers between
# them and the north pairs. A branch that the placement estimate reads
# later, such as the stream input at 1.2 GHz (367 ps against 356 ps), takes
# no delay, because its long chain runs on M6 and M7 once routed and came
# 30 to 45 ps earlier there. A branch within 20 ps of the aim takes no
# delay: one buffer on the tiles moved the mean by 38 ps
balance_clock_branches $branches 20 BUFx4_ASAP7_75t_R {35 20} 3 {tiles_south_east tiles_south_west}
detailed_placement

# the repairs below leave the tree's cells as balanced
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clock_* [$inst getName]] || [is_clock_gate $inst]} {
    $inst setDoNotTouch 1
  }
}

estimate_parasitics -placement
report_clock_branches $branches $::env(REPORTS_DIR)/4_cts.clock_tree [tile_register_count]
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
