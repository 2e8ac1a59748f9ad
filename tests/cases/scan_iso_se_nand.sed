# The local SE comes from a NAND gate, and the first flop's SE from a single inverter
s/INVx2_ASAP7_75t_L u_se_local (\.A(se_n),/NAND2x1_ASAP7_75t_L u_se_local (.A(se_n),\n    .B(data_in[1]),/
/u_core.state\[0\]\$_DFF_P_/,/;/s/\.SE(se_buffered)/.SE(se_n)/
