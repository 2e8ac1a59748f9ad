# Bank trunk, port budgets against the built tree, then setup and hold repair

set ::clock_tree_built 1
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/clock_wires.tcl

# Bank trunk, balanced against the main tree, the drain's useful skew, and delay ahead of clock gates whose
# registers are early
source $::env(BLOCK_DIR)/clock_trunk.tcl
build_bank_trunk
if {[env_var_exists_and_non_empty CLOCK_SKEW_REGISTERS]} {
  delay_skew_registers $::env(CLOCK_SKEW_PS)
}
upsize_clock_buffers $::env(CLOCK_SLEW_TARGET_PS)
balance_bank_leaves
balance_bank_trunk
balance_early_groups
balance_bank_trunk
advance_late_groups {leaf gate}
detailed_placement
estimate_parasitics -placement

read_sdc_strict $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
