# Ahead of the clock tree: clock wire estimate, and the banks' clock pins taken off core_clk for their own trunk

source $::env(FLOW_LIB)/clock_wires.tcl
source $::env(BLOCK_DIR)/clock_trunk.tcl
detach_banks

source $::env(BLOCK_DIR)/legalizer.tcl
