create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name axi_clk -period 1886 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
