# 1.2 GHz grade
set core_period 833.3

source [file join [file dirname [info script]] pdr_tile_func_rules.sdc]
