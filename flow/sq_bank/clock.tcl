# After the clock tree of sq_bank: port budgets against the built tree, then setup and hold repair

# The SDC's at_mean_arrival gives each port delay a reference pin once the tree exists
set ::clock_tree_built 1
source $::env(FLOW_LIB)/clock_wires.tcl
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
