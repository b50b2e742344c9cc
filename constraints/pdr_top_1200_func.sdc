# 1.2 GHz grade: the stream budgets keep their share of the period, 44.8%
# and 40%
set core_period 833.3
set histogram_budget 373.3
set result_budget 333.3

source [file join [file dirname [info script]] pdr_top_func_rules.sdc]
