create_clock -name clk -period 9.292 [get_ports {clk}]
