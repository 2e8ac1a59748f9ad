# tiny, functional (ps, fF)
create_clock -name clock -period 1000
set_input_delay -clock clock 200 [get_ports a]
set_output_delay -clock clock 200 [get_ports y]
