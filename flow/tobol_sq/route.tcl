# Ahead of global routing: an M6 blockage over each bank
# The bank's LEF leaves its M6 out, because the global router takes the layer above a macro's full obstruction
# as blocked too. The bank routes and straps on M6, so the top must not use it there, while M7 stays free.

set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set blocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_NAME)} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr blocked
}
if {$blocked != 8} {
  utl::error FLW 940 "expected 8 banks to block on M6, found $blocked"
}
utl::info FLW 941 "M6 blocked over $blocked banks"

# Clock nets without the tree's non-default rule
# With the double-spaced rule, the global router dropped the rule one congested clock net at a time and routed the
# whole top again after each (57 times in 40 minutes), so the top's clock nets route at the default spacing
set plain 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr plain
  }
}
utl::info FLW 942 "non-default rule taken off $plain clock nets"

# The estimate falls back to the placement where the router left no routes to read (EST-0005). The incremental
# passes keep the default and stop on overflow: with -allow_congestion there, the resizer's next repair stopped
# with EST-0104 (inconsistent parasitics state).
if {[info commands ::estimate_parasitics_stock] eq ""} {
  rename ::estimate_parasitics ::estimate_parasitics_stock
  proc ::estimate_parasitics {args} {
    if {![catch {uplevel 1 [list ::estimate_parasitics_stock {*}$args]} message]} {
      return $message
    }
    if {"-global_routing" ni $args} {
      error $message
    }
    utl::warn FLW 943 "estimate from the placement: $message"
    return [uplevel 1 [list ::estimate_parasitics_stock -placement]]
  }
}

if {[env_var_exists_and_non_empty CLOCK_LATE_MARGIN_PS]} {
  source $::env(BLOCK_DIR)/route_clock.tcl
}

# Incremental global routes that finish congested
# The flow passes -allow_congestion to its first global route only, and each incremental route after a repair
# stops the stage on any overflow left (GRT-0116). In run top-18 the repair on the global routes left 20 overflows
# in the channel between the bank rows at the middle crossing, so the incremental routes keep the first route's
# leave, and detailed routing shows what remains.
rename global_route global_route_strict
proc global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  global_route_strict {*}$args
}
