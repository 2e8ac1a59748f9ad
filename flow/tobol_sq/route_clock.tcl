# Late clock groups on the global routes' parasitics, ahead of the flow's own global route
# In run top-7 the tree's passes ran on the placement's estimate, which put the overflow search's gated registers at
# 514 ps. The global routes put them at 586 ps and sign-off's extraction at 584 ps, against 445 ps for the free tree
# (the gated tree's wires detour round the banks), and setup missed by 159.6 ps there. The moves come from a first
# global route here, and the flow's own global route and repair follow.

set ::clock_parasitics -global_routing
source $::env(BLOCK_DIR)/clock_trunk.tcl
source $::env(BLOCK_DIR)/legalizer.tcl

pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_clock.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
advance_late_groups {gate leaf gated_leaf} $::env(CLOCK_LATE_MARGIN_PS) $::env(CLOCK_LATE_REACH_UM)

# The flow's global route follows on the placement's estimate, as after the tree: with the estimate still on these
# routes, the router's rerouting left the resizer's parasitics inconsistent (EST-0026, then EST-0104)
estimate_parasitics -placement
