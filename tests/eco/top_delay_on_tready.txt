# two delay cells and two inverters in front of the hist_tready output
# buffer, the path of least setup slack: the function stays, the timing
# does not
cell ready_buffer driver port:hist_tready master:BUF*
gate first delay A=pin:@ready_buffer/A
gate second delay A=gate:first
gate third inv A=gate:second
gate fourth inv A=gate:third
load fourth @ready_buffer/A
