# two inverters in series in front of the res_tvalid output buffer: a
# change without a change of function, which exercises the top's stage
cell valid_buffer driver port:res_tvalid master:BUF*
gate first inv A=pin:@valid_buffer/A
gate second inv A=gate:first
load second @valid_buffer/A
