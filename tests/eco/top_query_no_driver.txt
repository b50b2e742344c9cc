# the trial change on res_tready, an input, which no cell of the top drives
cell ready_buffer driver port:res_tready master:BUF*
gate first inv A=pin:@ready_buffer/A
gate second inv A=gate:first
load second @ready_buffer/A
