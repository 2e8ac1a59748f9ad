source $::env(FLOW_LIB)/checks.tcl
check_constrained
