# two inverters in series in front of the res_tdata[63] output buffer, in
# the north-east corner, where no inverter spare stands within reach
gate first inv A=pin:output416/A
gate second inv A=gate:first
load second output416/A
