# tobol_sq for placement, clock tree and routing (ps, fF)
# Functional mode with the scan enable left free, so that the shift paths between scan flops get hold repair.
# Sign-off holds scan_en by case analysis in each mode.

source $::env(CONSTRAINTS_DIR)/tobol_sq_func.sdc

# Scan enable from the tester on the east edge
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 500 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
