create_clock -name core_clk -period 1.111 [get_ports core_clk]

# set_max_transition 0.1 -clock_path [all_clocks] is only a comment here
set_max_transition 0.15 [current_design]
set_max_transition 0.08 \
  -clock_path [get_clocks core_clk]
