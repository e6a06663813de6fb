# Clocks of the bad input of the clock check (ps)

# clocks at the block's periods
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
