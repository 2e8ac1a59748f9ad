# Port budgets against the built tree, then setup repair

set ::clock_tree_built 1
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/clock_wires.tcl
read_sdc_strict $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
