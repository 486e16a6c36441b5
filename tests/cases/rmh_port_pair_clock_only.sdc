create_clock -name clk_core -period 8.47 [get_ports clk_core]
