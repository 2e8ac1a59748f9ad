# The buffered scan_in[2] also feeds the top flop's D pin
/u_regs.capture\$_DFF_P_/,/;/s/\.D(data_in\[3\])/.D(chain_c_in)/
