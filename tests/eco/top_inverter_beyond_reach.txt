# two inverters in series in front of the res_tdata[63] output buffer, in
# the north-east corner, where no inverter spare stands within reach
cell data_buffer driver port:res_tdata[63] master:BUF*
gate first inv A=pin:@data_buffer/A
gate second inv A=gate:first
load second @data_buffer/A
