# Route repair on the routed tobol_sq, written as the flow variant's 5_route.odb
# The detailed route of run top-17 stopped after its 8 iterations with 10 markers in one spot of the drain's rows,
# six of them shorts. The signal nets that the router's report names lose their wires and are routed again with
# every other net in place, so no cell moves and the rest of the routing stays as it was.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/eco.tcl
set_thread_count $::env(NUM_CORES)

load_design $::env(REPAIR_SOURCE) $::env(REPAIR_SDC)

# Nets of the router's markers
set stream [open $::env(REPAIR_DRC_REPORT)]
set report [read $stream]
close $stream
set block [ord::get_db_block]
set nets {}
foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
  foreach word [regexp -all -inline {net:\S+} $names] {
    set net [$block findNet [string range $word 4 end]]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
set markers [eco_drc_count $::env(REPAIR_DRC_REPORT)]
if {$markers && ![llength $nets]} {
  utl::error FLW 995 "$markers markers in $::env(REPAIR_DRC_REPORT), but no signal net named"
}

# A clean route is passed on unchanged
if {[llength $nets]} {
  utl::info FLW 996 "[llength $nets] signal nets of $markers markers routed again: [join [lmap net $nets {$net getName}]]"
  eco_unroute $nets
  set drc_report $::env(REPORTS_DIR)/5_route_repair_drc.rpt
  eco_detailed_route $drc_report
  utl::info FLW 997 "[eco_drc_count $drc_report] markers after the route repair"
} else {
  utl::info FLW 998 "no marker in $::env(REPAIR_DRC_REPORT), the route is passed on unchanged"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
