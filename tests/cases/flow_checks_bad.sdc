create_clock -name core_clk -period 1111 [get_ports core_clock]
