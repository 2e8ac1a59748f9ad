# ECO round on the routed tobol_sq, written as the flow variant eco

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/eco.tcl
set_thread_count $::env(NUM_CORES)
set start [clock seconds]

# Repair buffers that the legalizer moved off their nets
# Over the banks there are no rows, so a buffer that repair puts there is legalized up to LEGALIZER_REACH_UM away,
# into the north strip, a flank or a crossing, and its net then runs out to it and back. Such a buffer is taken out
# again once it is legal, and its loads go back to the net it split. The nets are joined by hand rather than by
# remove_buffers, because the global router would try to join their old routes at the buffer (see top_eco_round).
proc top_buffer_nets {inst} {
  set input {}
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  return [list $input $output]
}

proc top_undo_buffer {inst snapshot} {
  lassign [top_buffer_nets $inst] input output
  if {$input eq "" || $output eq "" || [$input isDoNotTouch] || [$output isDoNotTouch]} {
    return 0
  }
  set nets [dict get $snapshot nets]
  if {[dict exists $nets [$output getName]] && ![dict exists $nets [$input getName]]} {
    set keep $output
    set drop $input
  } else {
    set keep $input
    set drop $output
  }
  if {[llength [$drop getBTerms]]} {
    return 0
  }

  set name [$inst getName]
  set keep_name [$keep getName]
  set drop_name [$drop getName]
  foreach iterm [$drop getITerms] {
    if {[[$iterm getInst] getName] eq $name} continue
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    disconnect_pin $drop_name $pin
    connect_pin $keep_name $pin
  }
  delete_instance $name
  delete_net $drop_name
  return 1
}

# Every buffer added since the snapshot that is now more than reach_um (Manhattan) from where repair placed it is
# undone. placed holds each added cell's location before legalization. Returns one record a buffer.
proc top_undo_far_buffers {snapshot placed reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set undone {}
  dict for {name location} $placed {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![get_property [get_cells $name] is_buffer]} continue
    lassign $location x0 y0
    lassign [$inst getLocation] x y
    set distance [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
    if {$distance <= $reach_um} continue
    set cell [[$inst getMaster] getName]
    if {[top_undo_buffer $inst $snapshot]} {
      lappend undone [list $name $cell $distance [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
    }
  }
  return $undone
}

proc top_undone_summary {undone reach_um} {
  if {![llength $undone]} {
    return "no repair buffer legalized more than $reach_um um from its place"
  }
  set worst [lindex [lsort -real -decreasing -index 2 $undone] 0]
  return [format "%d repair buffers legalized more than %s um from their place were undone, the farthest %s (%s) at %.1f um from %.1f %.1f" \
    [llength $undone] $reach_um {*}$worst]
}

# One round as eco_round, with three changes for the top
# Setup repair does not remove buffers. With global_route -start_incremental active, a removal joins the two nets'
# global routes at the buffer, and on the routed top of run top-6 that stopped setup repair with GRT-0703 (no segment
# at the pin position) as it removed place16370, which drives u_bank5/scan_in[0] over 320 um of the channel.
# Buffers that legalization takes far from their nets are undone before the changed nets are routed.
proc top_eco_round {setup_margin hold_margin reach_um drc_report} {
  log_cmd remove_fillers
  set snapshot [eco_snapshot]
  set cells [dict get $snapshot cells]

  log_cmd global_route -start_incremental
  repair_design_helper
  log_cmd repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin -hold_margin $hold_margin \
    -repair_tns 100 -verbose
  log_cmd repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose

  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      dict set placed [$inst getName] [$inst getLocation]
    }
  }

  # The routed top of run top-6 was placed without the site of padding that the config now gives (14,922 cells fail
  # the padding check), so only the added cells are padded
  set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) 0
  set_placement_padding -instances [get_cells [dict keys $placed]] -left $padding -right $padding
  eco_legalize $snapshot
  set undone [top_undo_far_buffers $snapshot $placed $reach_um]
  utl::info FLW 993 [top_undone_summary $undone $reach_um]
  foreach record $undone {
    utl::info FLW 994 [format "undone %s (%s), %.1f um from %.1f %.1f" {*}$record]
  }

  set changes [eco_route_changes $snapshot $drc_report]
  dict set changes undone $undone
  return $changes
}

# Slew step as eco_slew_round, with the far buffers undone as in a round
proc top_slew_round {threshold_ps buffer_cell reach_um drc_report} {
  set nets [eco_slew_nets $threshold_ps]
  utl::info FLW 988 "[llength $nets] nets with a pin over $threshold_ps ps"
  if {![llength $nets]} {
    return [dict create added 0 removed 0 resized 0 moved 0 nets {} splits {} undone {}]
  }

  log_cmd remove_fillers
  set snapshot [eco_snapshot]
  set cells [dict get $snapshot cells]
  log_cmd global_route -start_incremental
  set splits {}
  foreach net $nets {
    set split [eco_split_net $net $buffer_cell [expr {[llength $splits] + 1}]]
    if {[llength $split]} {
      lappend splits $split
    }
  }

  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      dict set placed [$inst getName] [$inst getLocation]
    }
  }
  eco_legalize $snapshot
  set undone [top_undo_far_buffers $snapshot $placed $reach_um]
  utl::info FLW 993 [top_undone_summary $undone $reach_um]
  set kept {}
  set index 0
  foreach split $splits {
    if {[[ord::get_db_block] findInst eco_slew_[incr index]] ne "NULL"} {
      lappend kept $split
    }
  }

  set changes [eco_route_changes $snapshot $drc_report]
  dict set changes splits $kept
  dict set changes undone $undone
  return $changes
}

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
  set changes [top_eco_round $::env(ECO_SETUP_MARGIN_PS) $::env(ECO_HOLD_MARGIN_PS) $::env(ECO_BUFFER_REACH_UM) \
    $drc_report]
  set note [format "round %d: %d cells added, %d removed, %d resized" $round \
    [dict get $changes added] [dict get $changes removed] [dict get $changes resized]]
  lappend notes [top_undone_summary [dict get $changes undone] $::env(ECO_BUFFER_REACH_UM)]
  if {![eco_changed $changes]} {
    lappend notes "$note, so nothing was routed"
    break
  }

  incr routed
  # OpenRCX drops the router's patches, so the routed database is written ahead of the extraction
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  # The slew step works on an extraction, as the round does: on the global routes' estimate, its first
  # insert_buffer stopped with EST-0104 (inconsistent parasitics state) in run top-17
  if {$round < $::env(ECO_ROUNDS)} {
    estimate_parasitics -global_routing
  } else {
    eco_extract $::env(OBJECTS_DIR)/6_eco.spef
    est::set_parasitics_src placement
  }
  set figures [eco_figures]
  utl::info FLW 992 "after round $round: [eco_summary $figures]"
  lappend notes [format "%s, %d nets rerouted, %d routing violations, %d s" $note \
    [llength [dict get $changes nets]] [eco_drc_count $drc_report] [expr {[clock seconds] - $round_start}]]
}

# Slew step
# Nets that the router took longer than any estimate are split by a buffer where their routes show the need
if {[env_var_exists_and_non_empty ECO_SLEW_LIMIT_PS]} {
  set step_start [clock seconds]
  set drc_report $::env(REPORTS_DIR)/6_eco_drc_slew.rpt
  set changes [top_slew_round $::env(ECO_SLEW_LIMIT_PS) $::env(ECO_SLEW_BUFFER) $::env(ECO_BUFFER_REACH_UM) \
    $drc_report]
  set note [format "slew step at %s ps: %d nets split by %s" $::env(ECO_SLEW_LIMIT_PS) \
    [llength [dict get $changes splits]] $::env(ECO_SLEW_BUFFER)]
  lappend notes [top_undone_summary [dict get $changes undone] $::env(ECO_BUFFER_REACH_UM)]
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

if {!$routed} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
