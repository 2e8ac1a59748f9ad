# Timing and electrical figures after global routing and its repair, on the global routes' parasitics
estimate_parasitics -global_routing
utl::info FLW 975 [format "after global routing and repair: setup %.1f ps (TNS %.1f), hold %.1f ps, %d slew and %d capacitance violations" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/5_1_grt_hold.rpt
