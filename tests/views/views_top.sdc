# Test top of the block views

create_clock -name clk -period 813.8 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 25.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]
