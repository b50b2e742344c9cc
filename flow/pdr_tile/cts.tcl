source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place

# the tree runs on M5, so its wires are estimated there. Its buffers are
# LVT: with RVT ones the mean insertion at SS was 183 ps, and the weights'
# gated branch came 7.6 ps after the correlator lanes that it feeds, so that
# with the derates the lanes' capture stood about 40 ps before the weights'
# launch; with LVT ones the insertion is 152 ps and both branches agree
set_wire_rc -clock -layer M5
clock_tree_synthesis -sink_clustering_enable \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# port delays count from the tree's mean arrival at the port registers once
# the tree exists, so the constraints are read again
read_stage_constraints 1

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# 10 ps of hold margin, which flat timing at the top takes back
# the failing paths alone: sized all together, a few misses had swapped
# some 1,200 cells to a faster threshold voltage
estimate_parasitics -placement
repair_timing -setup {*}[failing_path_repair_options]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
check_stage

estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/4_cts.skew
report_stage 4_cts
save_stage 4_cts
exit
