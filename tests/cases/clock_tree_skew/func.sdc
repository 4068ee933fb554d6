# One clock at the core period (ps, fF)
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk 100 [get_ports d]
set_output_delay -clock clk 100 [get_ports q]
