# Drivers, derates and clock crossings shared by both modes

# drivers
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk}} { lappend data_inputs $port }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs

# electrical limits
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so their delays get 10%.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# One interface's ports in one direction
proc interface_ports {pattern direction} {
  set found {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq $direction} { lappend found $port }
  }
  return $found
}

# crossings between clk and ring_clk
set ring_registers [all_registers -cells -clock ring_clk]
set core_registers [all_registers -cells -clock clk]
set crossing_bound 943

# Every path from a ring register into the core is the handshake request or
# its held payload, which the core reads, or gates a clock with, only after
# the request has passed an hl_sync. The bound keeps the payload ahead of the
# synchronized request.
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_registers -to [get_clocks clk]
# The capture of an asynchronous crossing has no fixed cycle, so hold has no meaning here.
set_false_path -hold -from $ring_registers -to [get_clocks clk]
# Every path from a core register into the ring is the acknowledge or the
# held response payload, read only after the acknowledge has passed an hl_sync.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_registers -to [get_clocks ring_clk]
# No hold check on the asynchronous acknowledge and response, as above.
set_false_path -hold -from $core_registers -to [get_clocks ring_clk]
