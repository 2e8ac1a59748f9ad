# Late clock groups on the global routes' parasitics, ahead of the flow's own global route
# In run top-7 the tree's passes ran on the placement's estimate, which put the overflow search's gated registers at
# 514 ps. The global routes put them at 586 ps and sign-off's extraction at 584 ps, against 445 ps for the free tree
# (the gated tree's wires detour round the banks), and setup missed by 159.6 ps there. The moves come from a first
# global route here, and the flow's own global route and repair follow.

set ::clock_parasitics -global_routing
set ::clock_name_tag route
source $::env(BLOCK_DIR)/clock_trunk.tcl
source $::env(BLOCK_DIR)/legalizer.tcl

pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_clock.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
advance_late_groups {gate leaf gated_leaf} $::env(CLOCK_LATE_MARGIN_PS) $::env(CLOCK_LATE_REACH_UM)

# Early gated branches get delay buffers ahead of their gate, as after the tree
# On run top-8's global routes the register that the port budgets refer to came at 556 ps, while the drain slots'
# gates stood at 361 ps and their registers at about 480 ps. Their enables and data from drain_ready then missed
# setup by up to 210 ps.
balance_early_groups {gate gate}

# Tree nets that took moved groups drive more load than the tree built them for: in run top-8, 24 register clock
# pins saw up to 144 ps of slew at TT on such nets, against the specification's 60 ps. Their buffers are sized
# again on the global routes, with the tree stage's target. They are not split here: a split hangs a copy of the
# buffer at its far loads on the same input net, and after the moves that made the tree late where it was balanced.
# In run top-13, 148 splits on the global routes were followed by hold misses of up to 289 ps (TNS -85 ns) at the
# overflow buffer's gated registers, where top-8, without this pass, started its repair at -46 ps.
upsize_clock_buffers $::env(CLOCK_SLEW_TARGET_PS) 0
remove_bank_leaf_delays
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# The flow's global route follows on the placement's estimate, as after the tree: with the estimate still on these
# routes, the router's rerouting left the resizer's parasitics inconsistent (EST-0026, then EST-0104)
estimate_parasitics -placement
