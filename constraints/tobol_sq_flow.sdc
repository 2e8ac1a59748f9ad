# tobol_sq for placement, clock tree and routing (ps, fF)
# Functional mode with the scan enable left free, so that the shift paths between scan flops get hold repair.
# Sign-off holds scan_en by case analysis in each mode.

source $::env(CONSTRAINTS_DIR)/tobol_sq_func.sdc

# Scan enable from the tester on the east edge
# It is static in both modes, so its budget only sizes its buffer tree. Its paths to the hclk registers are left
# out, because the bound between the clocks would count the core tree's latency in its input delay.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 300 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks hclk]
