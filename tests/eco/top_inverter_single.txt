# one inverter in front of the res_tvalid output buffer, which inverts the
# stream's valid: a change of function
gate invert inv A=pin:output422/A
load invert output422/A
