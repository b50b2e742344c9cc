# 1.067 GHz grade
set core_period 937.5

source [file join [file dirname [info script]] pdr_tile_func_rules.sdc]
