# the res_tvalid register's inverted output feeds the output path's inverter
# and the next register of its scan chain, so no single cell is its load
cell valid_load load pin:u_result_egress.res_tvalid$_DFFE_PP_/QN
gate first inv A=pin:@valid_load/A
gate second inv A=gate:first
load second @valid_load/A
