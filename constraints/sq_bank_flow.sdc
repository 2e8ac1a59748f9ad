# sq_bank for placement, clock tree and routing (ps, fF)
# Functional mode with the scan enable left free, so that the shift paths between scan flops get hold repair.
# Sign-off holds scan_en by case analysis in each mode.

source $::env(CONSTRAINTS_DIR)/sq_bank_func.sdc

# Scan enable from the top's east edge. It is static in both modes, so its budget only sizes the buffer tree,
# which also reaches the root clock gate ahead of the registers.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
