# Clocks of the figures test, as the hand-off writes them
create_clock -name core_clk -period 943.000 [get_ports {core_clk}]
set_clock_uncertainty -setup 28.000 core_clk
set_clock_uncertainty -hold 8.000 core_clk
