# tiny, scan shift (ps, fF)
create_clock -name clock -period 10000
set_input_delay -clock clock 5000 [get_ports a]
set_output_delay -clock clock 5000 [get_ports y]
