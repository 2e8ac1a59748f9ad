# ECO round on the routed tobol_sq, written as the flow variant eco

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/eco.tcl
set_thread_count $::env(NUM_CORES)
set start [clock seconds]

eco_read_design $::env(ECO_SOURCE)
unset_dont_use [get_lib_cells */SDFH*_ASAP7_75t_L]

# A buffer that repair puts over a bank lies far from any row, since the rows over the bank array are cut away
# (channels.tcl), so the legalizer gets the flow's reach here too
if {[info commands ::detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement $::env(LEGALIZER_REACH_UM)
    }
    return [uplevel 1 [list ::detailed_placement_stock {*}$args]]
  }
}

set parasitics [eco_read_parasitics $::env(ECO_SOURCE) $::env(ECO_SPEF)]
set before [eco_figures]
utl::info FLW 991 "before: [eco_summary $before]"
set notes [list "parasitics before: $parasitics"]

if {![eco_violated $before]} {
  utl::info FLW 990 "no violation, the eco variant is a copy of $::env(ECO_SOURCE)"
  lappend notes "no violation, database unchanged"
}
set figures $before
set routed 0
for {set round 1} {$round <= $::env(ECO_ROUNDS) && [eco_violated $figures]} {incr round} {
  set round_start [clock seconds]
  set drc_report $::env(REPORTS_DIR)/6_eco_drc_$round.rpt
  set changes [eco_round $::env(ECO_SETUP_MARGIN_PS) $::env(ECO_HOLD_MARGIN_PS) $drc_report]
  set note [format "round %d: %d cells added, %d removed, %d resized" $round \
    [dict get $changes added] [dict get $changes removed] [dict get $changes resized]]
  if {![eco_changed $changes]} {
    lappend notes "$note, so nothing was routed"
    break
  }

  incr routed
  # OpenRCX drops the router's patches, so the routed database is written ahead of the extraction
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  if {$round < $::env(ECO_ROUNDS)} {
    estimate_parasitics -global_routing
  } else {
    eco_extract $::env(OBJECTS_DIR)/6_eco.spef
  }
  set figures [eco_figures]
  utl::info FLW 992 "after round $round: [eco_summary $figures]"
  lappend notes [format "%s, %d nets rerouted, %d routing violations, %d s" $note \
    [llength [dict get $changes nets]] [eco_drc_count $drc_report] [expr {[clock seconds] - $round_start}]]
}
if {$routed} {
  lappend notes "parasitics after: OpenRCX extraction"
}
lappend notes "runtime: [expr {[clock seconds] - $start}] s on $::env(NUM_CORES) threads"
eco_report $::env(REPORTS_DIR)/6_eco.rpt $before $figures $notes

if {!$routed} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
