# 1.067 GHz grade, with the stream budgets outside the block
set core_period 937.5
set histogram_budget 420
set result_budget 375

source [file join [file dirname [info script]] pdr_top_func_rules.sdc]
