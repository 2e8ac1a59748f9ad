source $::env(FLOW_LIB)/checks.tcl
check_macros
check_supplies
