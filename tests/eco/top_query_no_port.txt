# the trial change on a port that the top does not have
cell valid_buffer driver port:res_valid master:BUF*
gate first inv A=pin:@valid_buffer/A
gate second inv A=gate:first
load second @valid_buffer/A
