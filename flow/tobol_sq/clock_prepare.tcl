# Ahead of the clock tree: clock wire estimate, and the banks' clock pins taken off core_clk for their own trunk

source $::env(FLOW_LIB)/clock_wires.tcl
source $::env(BLOCK_DIR)/clock_trunk.tcl
detach_banks

# The flow's own legalizations after the tree take no arguments. With the channels between the bank columns kept
# free of cells, a buffer that lands there or over a bank can lie farther from a free site than the legalizer's
# default reach, so every later call gets DETAIL_PLACEMENT_ARGS too.
if {[env_var_exists_and_non_empty DETAIL_PLACEMENT_ARGS] && [info commands ::detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args {*}$::env(DETAIL_PLACEMENT_ARGS)
    }
    return [uplevel 1 [list ::detailed_placement_stock {*}$args]]
  }
}
