create_clock -name core_clk -period 300 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_output_delay -clock core_clk 0 [get_ports result*]
