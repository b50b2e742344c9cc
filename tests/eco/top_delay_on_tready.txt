# two delay cells and two inverters in front of the hist_tready output
# buffer, the path of least setup slack: the function stays, the timing
# does not
gate first delay A=pin:output356/A
gate second delay A=gate:first
gate third inv A=gate:second
gate fourth inv A=gate:third
load fourth output356/A
