# After global placement: scan chains, port buffers on the chain outputs
# In run bank-7 the stitch hung scan_out[0] on a register's functional net, and sign-off's electrical check failed
# on the port without a buffer

source $::env(FLOW_LIB)/stitch.tcl
source $::env(FLOW_LIB)/port_buffers.tcl
