# seventeen AND2 terms on the result word: more than the groups within reach hold
gate term0 and2 A=pin:u_output.ret_data[0]$_DFF_P_/D B=pin:u_input.reset_n$_DFF_P_/D
load term0 u_output.ret_data[0]$_DFF_P_/D
gate term1 and2 A=pin:u_output.ret_data[1]$_DFF_P_/D B=pin:u_input.reset_n$_DFF_P_/D
load term1 u_output.ret_data[1]$_DFF_P_/D
gate term2 and2 A=pin:u_output.ret_data[2]$_DFF_P_/D B=pin:u_input.reset_n$_DFF_P_/D
load term2 u_output.ret_data[2]$_DFF_P_/D
gate term3 and2 A=pin:u_output.ret_data[3]$_DFF_P_/D B=pin:u_input.reset_n$_DFF_P_/D
load term3 u_output.ret_data[3]$_DFF_P_/D
gate term4 and2 A=pin:u_output.ret_data[4]$_DFF_P_/D B=pin:u_input.reset_n$_DFF_P_/D
load term4 u_output.ret_data[4]$_DFF_P_/D
gate term5 and2 A=pin:u_output.ret_data[5]$_DFF_P_/D B=pin:u_input.reset_n$_DFF_P_/D
load term5 u_output.ret_data[5]$_DFF_P_/D
gate term6 and2 A=pin:u_output.ret_data[6]$_DFF_P_/D B=pin:u_input.reset_n$_DFF_P_/D
load term6 u_output.ret_data[6]$_DFF_P_/D
gate term7 and2 A=pin:u_output.ret_data[7]$_DFF_P_/D B=pin:u_input.reset_n$_DFF_P_/D
load term7 u_output.ret_data[7]$_DFF_P_/D
gate term8 and2 A=pin:u_output.ret_data[8]$_DFF_P_/D B=pin:u_input.reset_n$_DFF_P_/D
load term8 u_output.ret_data[8]$_DFF_P_/D
gate term9 and2 A=pin:u_output.ret_data[9]$_DFF_P_/D B=pin:u_input.reset_n$_DFF_P_/D
load term9 u_output.ret_data[9]$_DFF_P_/D
gate term10 and2 A=pin:u_output.ret_data[10]$_DFF_P_/D B=pin:u_input.reset_n$_DFF_P_/D
load term10 u_output.ret_data[10]$_DFF_P_/D
gate term11 and2 A=pin:u_output.ret_data[11]$_DFF_P_/D B=pin:u_input.reset_n$_DFF_P_/D
load term11 u_output.ret_data[11]$_DFF_P_/D
gate term12 and2 A=pin:u_output.ret_data[12]$_DFF_P_/D B=pin:u_input.reset_n$_DFF_P_/D
load term12 u_output.ret_data[12]$_DFF_P_/D
gate term13 and2 A=pin:u_output.ret_data[13]$_DFF_P_/D B=pin:u_input.reset_n$_DFF_P_/D
load term13 u_output.ret_data[13]$_DFF_P_/D
gate term14 and2 A=pin:u_output.ret_data[14]$_DFF_P_/D B=pin:u_input.reset_n$_DFF_P_/D
load term14 u_output.ret_data[14]$_DFF_P_/D
gate term15 and2 A=pin:u_output.ret_data[15]$_DFF_P_/D B=pin:u_input.reset_n$_DFF_P_/D
load term15 u_output.ret_data[15]$_DFF_P_/D
gate term16 and2 A=pin:u_output.ret_data[16]$_DFF_P_/D B=pin:u_input.reset_n$_DFF_P_/D
load term16 u_output.ret_data[16]$_DFF_P_/D
