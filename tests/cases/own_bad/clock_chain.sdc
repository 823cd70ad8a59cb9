# Clock and a clock-path slew limit for the stand-in databases (ps)
create_clock -name clk -period 943 [get_ports clk]
set_max_transition 60 -clock_path [get_clocks clk]
