source $::env(FLOW_LIB)/checks.tcl
read_sdc_strict $::env(FLOW_SDC_FILE)
