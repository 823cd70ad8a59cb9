# handloom functional mode (ps, fF)

# clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is off in functional mode, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# loads
set_load 4.0 [all_outputs]
set_load 2.0 [get_ports ingress_tready]
set_load 8.0 [get_ports egress_*]

source [file join [file dirname [info script]] common.tcl]
source /opt/signoff/sdc.tcl

# ingress, from the abutting reassembly unit
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 380 [interface_ports ingress_* input]
set_input_delay {*}$core_clock -min 0 [interface_ports ingress_* input]
set_output_delay {*}$core_clock -max 380 [interface_ports ingress_* output]
set_output_delay {*}$core_clock -min 0 [interface_ports ingress_* output]

# egress, to the classifier across a channel
set_input_delay {*}$core_clock -max 470 [interface_ports egress_* input]
set_input_delay {*}$core_clock -min 0 [interface_ports egress_* input]
set_output_delay {*}$core_clock -max 470 [interface_ports egress_* output]
set_output_delay {*}$core_clock -min 0 [interface_ports egress_* output]

# register ring
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 2200 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 2200 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# resets
set resets [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
# Both reset pins are asynchronous to the clocks and only reach the first flops of the reset
# synchronizers and the core reset's catch in the ring domain, so they get a bound of one core
# period instead of a port budget, and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# scan
set_input_delay {*}$core_clock 0 [get_ports scan_in*]
set_output_delay {*}$core_clock 0 [get_ports scan_out*]
# The chains only shift in the shift mode, where these ports are timed. Here
# scan_in only has to reach the first SI within the usual crossing bound, because
# one chain is clocked by ring_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_in*]
# scan_in is never sampled in functional mode, so its first flops need no hold check.
set_false_path -hold -from [get_ports scan_in*]
# The last flop of each chain also drives scan_out, which nothing reads in functional mode.
set_false_path -to [get_ports scan_out*]
