create_clock -name clk -period 90 [get_ports clk]
