# the top spends its own cycle on the wire, so 60% of the period lies outside
[[timing.port]]
name = ["fwd_*", "cfg_*", "ret_*", "rst_n"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["fwd_data[128]", "fwd_data[129]", "fwd_data[130]", "fwd_data[131]", "fwd_data[132]", "fwd_data[133]", "fwd_data[134]", "fwd_data[135]"]
reason = "the low byte of the stored depth; a depth is always a whole bin, so only bits 15 to 8 carry it"

[[extra_bench]]
top = "pdr_tile_tb"
files = ["tb/pdr_tile_tb.sv"]
plusargs = ["+test=passes", "+test=reset", "+test=extreme", "+test=short_gap"]
