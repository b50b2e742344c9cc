# drivers and loads of every port, clocks included
# views for the top are written with ::sdc_no_drivers set to 1, because a timing
# model would otherwise count the clock port's driver into every arc
if {!([info exists ::sdc_no_drivers] && $::sdc_no_drivers)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
