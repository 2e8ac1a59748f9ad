# ECO rounds on the routed sq_bank, written as the flow variant eco

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/eco.tcl
set_thread_count $::env(NUM_CORES)
set start [clock seconds]

eco_read_design $::env(ECO_SOURCE)

# LVT scan flops may be sized, as in the flow's repair
unset_dont_use [get_lib_cells */SDFH*_ASAP7_75t_L]

set parasitics [eco_read_parasitics $::env(ECO_SOURCE) $::env(ECO_SPEF)]
set before [eco_figures]
utl::info FLW 991 "before: [eco_summary $before]"
set notes [list "parasitics before: $parasitics"]

# Routed nets of the bank carry 1.3 times the capacitance of their placement estimate (median of 7,464 nets). Without
# the factor, the first round saw 11 ps of setup slack where the extraction then gave -16 ps.
eco_scale_signal_wires 1.3

# A clean database is passed on unchanged, so that the eco variant always exists
if {![eco_violated $before]} {
  utl::info FLW 990 "no violation, the eco variant is a copy of $::env(ECO_SOURCE)"
  lappend notes "no violation, database unchanged"
}
set figures $before
set routed 0
set slew_step [env_var_exists_and_non_empty ECO_SLEW_LIMIT_PS]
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
  # OpenRCX drops the router's patches (minimum area and via enclosure), so the routed database is written before
  # each extraction, and a round that follows the extraction would work on the design without them: only the last
  # routed step is extracted, the ones before it are judged on the global routes
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  if {$round < $::env(ECO_ROUNDS) || $slew_step} {
    estimate_parasitics -global_routing
  } else {
    eco_extract $::env(OBJECTS_DIR)/6_eco.spef
  }
  set figures [eco_figures]
  utl::info FLW 992 "after round $round: [eco_summary $figures]"
  lappend notes [format "%s, %d nets rerouted, %d routing violations, %d s" $note \
    [llength [dict get $changes nets]] [eco_drc_count $drc_report] [expr {[clock seconds] - $round_start}]]
}

# Slew step
# Nets that the router took longer than any estimate are split by a buffer where their routes show the need
if {$slew_step} {
  set step_start [clock seconds]
  set drc_report $::env(REPORTS_DIR)/6_eco_drc_slew.rpt
  set changes [eco_slew_round $::env(ECO_SLEW_LIMIT_PS) $::env(ECO_SLEW_BUFFER) $drc_report]
  set note [format "slew step at %s ps: %d nets split by %s" $::env(ECO_SLEW_LIMIT_PS) \
    [llength [dict get $changes splits]] $::env(ECO_SLEW_BUFFER)]
  if {[eco_changed $changes]} {
    incr routed
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    eco_extract $::env(OBJECTS_DIR)/6_eco.spef
    set figures [eco_figures]
    utl::info FLW 989 "after the slew step: [eco_summary $figures]"
    lappend notes [format "%s, %d nets rerouted, %d routing violations, %d s" $note \
      [llength [dict get $changes nets]] [eco_drc_count $drc_report] [expr {[clock seconds] - $step_start}]]
    foreach split [dict get $changes splits] {
      lappend notes "  [eco_split_summary $split]"
    }
  } else {
    lappend notes "$note, so nothing was routed"
  }
}

if {$routed} {
  lappend notes "parasitics after: OpenRCX extraction"
}
lappend notes "runtime: [expr {[clock seconds] - $start}] s on $::env(NUM_CORES) threads"
eco_report $::env(REPORTS_DIR)/6_eco.rpt $before $figures $notes

# Inputs of the flow's final report and GDS merge; a routed round has written them before its extraction
if {!$routed} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
