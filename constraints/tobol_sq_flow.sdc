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

# Input hold with margin
# Run top-8's repair on the global routes left +7.6 ps of hold at FF, and sign-off read -25.0 ps on the routed
# database at inputs such as commit_handle into their first register, whose clock came later on the detailed
# routes. The flow repairs the core and commit inputs against an arrival 30 ps earlier than sign-off's.
set_input_delay {*}$core_outside -min -30 $core_inputs
set_input_delay {*}$core_outside -min -30 $commit_inputs
