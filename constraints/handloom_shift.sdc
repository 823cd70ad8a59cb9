# handloom scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# The tester loads every output alike.
set_load 4.0 [all_outputs]

source [file join [file dirname [info script]] common.tcl]
source /opt/signoff/sdc.tcl

# Every port is held to 4 ns in and out of the tester period. Ring ports count
# from ring_clk, and all others, scan ports and resets included, from clk.
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set core_inputs {}
foreach port $data_inputs {
  if {![string match ring_* [get_full_name $port]]} { lappend core_inputs $port }
}
set core_outputs {}
foreach port [all_outputs] {
  if {![string match ring_* [get_full_name $port]]} { lappend core_outputs $port }
}

set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set_input_delay {*}$ring_clock -max 4000 [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring_clock -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]
