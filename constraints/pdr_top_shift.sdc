set core_period 10000
set fabric_period 10000

# core clock at the scan shift rate
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock at the scan shift rate, asynchronous to the core clock
create_clock -name ahb_hclk -period $fabric_period [get_ports ahb_hclk]
set_clock_uncertainty -setup 100 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 8 [get_clocks ahb_hclk]

# the scan enable is left free: held at 1, it would let the timer pass no
# clock edge through a clock gate and leave every register behind one
# untimed. Free, it is timed by its own budget below, and the functional
# paths are timed at the shift clock as well

source [file join [file dirname [info script]] pdr_common.sdc]

# the memories have a typical view only, so they get twice the derate
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival ahb_hclk]

# streams, a quarter of the period
set outside [expr {0.25 * $core_period}]
set inputs [get_ports {hist_tvalid hist_tlast hist_tdata* res_tready}]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {hist_tready res_tvalid res_tlast res_tdata*}]
set_output_delay {*}$core -max $outside $outputs
set_output_delay {*}$core -min 0 $outputs

# AHB-Lite, its reset included, a quarter of the period
set outside [expr {0.25 * $fabric_period}]
set inputs [get_ports {ahb_hresetn ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata*}]
set_input_delay {*}$fabric -max $outside $inputs
set_input_delay {*}$fabric -min 0 $inputs
set outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -max $outside $outputs
set_output_delay {*}$fabric -min 0 $outputs

# core scan chains 0 to 7 and the scan enable
set scan [expr {0.25 * $core_period}]
set inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max $scan $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max $scan $outputs
set_output_delay {*}$core -min 0 $outputs

# fabric scan chain 8
set scan [expr {0.25 * $fabric_period}]
set_input_delay {*}$fabric -max $scan [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max $scan [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# the asynchronous core reset feeds only the reset synchronizer and is bounded
# like a crossing, to one core period with its hold check cut
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# crossings between the core and fabric clocks go through two-stage
# synchronizers or carry staged values that stay still during the handshake,
# and are bounded to one core period with their hold check cut
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ahb_hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks clk]
