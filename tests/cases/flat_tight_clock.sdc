# The layout is closed at 943 ps, so the flat run must fail with the core
# clock tightened to 800 ps.
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]
