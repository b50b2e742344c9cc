set core_period 10000

# core clock at the scan shift rate
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# the scan enable is left free: held at 1, it would let the timer pass no
# clock edge through a clock gate and leave every register behind one
# untimed. Free, it is timed by its own budget below, and the functional
# paths are timed at the shift clock as well

source [file join [file dirname [info script]] pdr_common.sdc]

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# the functional ports keep the share of the period that the top spends on
# their wires
set outside [expr {0.6 * $core_period}]
set inputs [get_ports {rst_n fwd_* cfg_*}]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports ret_*]
set_output_delay {*}$core -max $outside $outputs
set_output_delay {*}$core -min 0 $outputs

# scan ports
set scan [expr {0.25 * $core_period}]
set inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max $scan $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports scan_out*]
set_output_delay {*}$core -max $scan $outputs
set_output_delay {*}$core -min 0 $outputs
