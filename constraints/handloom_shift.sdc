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

# Every port is held to 4 ns in and out of the tester period. Ring ports and
# the last scan chain, which the flow stitches through the ring_clk flops,
# count from ring_clk. All others, the other scan ports and rst_n included,
# count from clk.
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set ring_scan {scan_in[31] scan_out[31]}
set core_inputs {}
foreach port $data_inputs {
  set name [get_full_name $port]
  if {![string match ring_* $name] && $name ni $ring_scan} { lappend core_inputs $port }
}
set core_outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![string match ring_* $name] && $name ni $ring_scan} { lappend core_outputs $port }
}

set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set_input_delay {*}$ring_clock -max 4000 [get_ports {ring_in_* ring_rst_n scan_in[31]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_* ring_rst_n scan_in[31]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_out_* scan_out[31]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_* scan_out[31]}]
