# two inverters in series in front of the res_tvalid output buffer: a
# change without a change of function, which exercises the top's stage
gate first inv A=pin:output422/A
gate second inv A=gate:first
load second output422/A
