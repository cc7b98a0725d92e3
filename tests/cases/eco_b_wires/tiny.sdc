create_clock -name clk -period 500 [get_ports clk]
