# one inverter in front of the res_tvalid output buffer, which inverts the
# stream's valid: a change of function
cell valid_buffer driver port:res_tvalid master:BUF*
gate invert inv A=pin:@valid_buffer/A
load invert @valid_buffer/A
