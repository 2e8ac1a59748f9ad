# The flow's own legalizations after the tree take no arguments. With the channels between the bank columns kept
# free of cells, a buffer that lands there or over a bank can lie farther from a free site than the legalizer's
# default reach (52 clock buffers failed in run top-5), so every later call gets LEGALIZER_REACH_UM. The flow
# clears DETAIL_PLACEMENT_ARGS after placement, so the reach has a name of its own. Sourced in each stage that
# legalizes after the tree (clock_prepare.tcl, route_clock.tcl).
if {[env_var_exists_and_non_empty LEGALIZER_REACH_UM] && [info commands ::detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement $::env(LEGALIZER_REACH_UM)
    }
    return [uplevel 1 [list ::detailed_placement_stock {*}$args]]
  }
}
