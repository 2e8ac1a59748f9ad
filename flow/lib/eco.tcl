# ECO rounds on a routed database

# Both corners' Liberty, the database, and the flow SDC against the built tree
proc eco_read_design {design} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db $design

  set ::clock_tree_built 1
  log_cmd read_sdc $::env(FLOW_SDC_FILE)
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  source $::env(FLOW_LIB)/clock_wires.tcl
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
}

# Sign-off turns the SPEF's divider into | where names hold a slash, and reads it so
proc eco_read_spef {corner file} {
  set divider /
  set stream [open $file]
  for {set line 0} {$line < 40 && [gets $stream text] >= 0} {incr line} {
    regexp {^\*DIVIDER\s+(\S)} $text -> divider
  }
  close $stream
  sta::set_path_divider $divider
  log_cmd read_spef -corner $corner $file
  sta::set_path_divider /
}

# Parasitics, in order: sign-off's extraction for every corner, the flow's own, an estimate from the global routes.
# An extraction older than the database belongs to another layout and is passed over. spefs is a dict of corner and
# file. Returns the source's name.
proc eco_read_parasitics {design spefs} {
  set found {}
  foreach corner $::env(CORNERS) {
    if {![dict exists $spefs $corner]} continue
    set file [dict get $spefs $corner]
    if {[file exists $file] && [file mtime $file] >= [file mtime $design]} {
      dict set found $corner $file
    }
  }
  set source "sign-off's extraction"
  if {[dict size $found] != [llength $::env(CORNERS)]} {
    set found {}
    set flow_spef [file rootname $design].spef
    if {[file exists $flow_spef] && [file mtime $flow_spef] >= [file mtime $design]} {
      foreach corner $::env(CORNERS) {
        dict set found $corner $flow_spef
      }
      set source "the flow's extraction"
    }
  }

  if {![dict size $found]} {
    utl::warn FLW 980 "no extraction of [file tail $design] at every corner, so parasitics are estimated from the global routes"
    log_cmd estimate_parasitics -global_routing
    return "global route estimate"
  }
  dict for {corner file} $found {
    eco_read_spef $corner $file
  }

  # With no source set, a net that repair creates would have no wire at all (EST-0027). From here, every net that
  # repair touches is estimated from the placement, and the others keep their extracted parasitics.
  est::set_parasitics_src placement
  return $source
}

# Wire resistance and capacitance of the placement estimate, times factor, at every corner
proc eco_scale_signal_wires {factor} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set resistance [expr {$factor * [est::wire_signal_resistance $scene]}]
    set capacitance [expr {$factor * [est::wire_signal_capacitance $scene]}]
    est::set_h_wire_signal_rc_cmd $scene $resistance $capacitance
    est::set_v_wire_signal_rc_cmd $scene $resistance $capacitance
  }
}

# Worst and total slack at each corner, and the electrical violations
# The fanout count is left out, because it crashes OpenSTA (CheckFanouts) on these designs.
proc eco_figures {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    dict set figures $corner setup_wns [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
    dict set figures $corner setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
    dict set figures $corner hold_wns [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    dict set figures $corner hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  return $figures
}

proc eco_summary {figures} {
  set parts {}
  foreach corner $::env(CORNERS) {
    lappend parts [format "%s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
      [dict get $figures $corner setup_wns] [dict get $figures $corner setup_tns] \
      [dict get $figures $corner hold_wns] [dict get $figures $corner hold_tns]]
  }
  lappend parts "[dict get $figures slew] slew and [dict get $figures capacitance] capacitance violations"
  return [join $parts "; "]
}

proc eco_violated {figures} {
  foreach corner $::env(CORNERS) {
    if {[dict get $figures $corner setup_wns] < 0 || [dict get $figures $corner hold_wns] < 0} {
      return 1
    }
  }
  return [expr {[dict get $figures slew] > 0 || [dict get $figures capacitance] > 0}]
}

# Every cell's master and place, and every signal net's pins
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [dict create cells $cells nets $nets]
}

proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# A cell swapped for the same cell of another threshold voltage in place: the kit draws the flavours alike but for
# their implant layer, so the swap needs no new placement or routing, only a new GDS
proc eco_flavour_swap {old new} {
  if {[lindex $old 0] eq [lindex $new 0] || [lrange $old 1 end] ne [lrange $new 1 end]} {
    return 0
  }
  set pattern {_ASAP7_75t_(L|SL|R)$}
  return [expr {[regsub $pattern [lindex $old 0] {}] eq [regsub $pattern [lindex $new 0] {}]}]
}

# Legalize with every unchanged cell locked, so that only new and resized cells move
proc eco_legalize {snapshot} {
  set cells [dict get $snapshot cells]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
    set old [dict get $cells $name]
    set new [eco_cell_state $inst]
    if {$old eq $new || [eco_flavour_swap $old $new]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Cells added, removed, resized and moved since the snapshot, and the nets whose pins changed or moved
proc eco_changes {snapshot} {
  set block [ord::get_db_block]
  set cells [dict get $snapshot cells]
  set changes [dict create added 0 removed 0 resized 0 swapped 0 moved 0 nets {}]
  set changed {}
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $cells $name]} {
      dict incr changes added
      dict set changed $name 1
      continue
    }
    set old [dict get $cells $name]
    set new [eco_cell_state $inst]
    if {[eco_flavour_swap $old $new]} {
      dict incr changes swapped
    } elseif {[lindex $old 0] ne [lindex $new 0]} {
      dict incr changes resized
      dict set changed $name 1
    } elseif {$old ne $new} {
      dict incr changes moved
      dict set changed $name 1
    }
  }
  foreach name [dict keys $cells] {
    if {![dict exists $present $name]} {
      dict incr changes removed
    }
  }

  set nets [dict get $snapshot nets]
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      if {[dict exists $changed [$inst getName]]} {
        set moved 1
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if {$moved || ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      lappend touched $net
    }
  }
  dict set changes nets $touched
  return $changes
}

proc eco_unroute {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Nets named in the router's DRT-1231 lines, by net or by pin
proc eco_nets_without_access {log} {
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $log "\n"] {
    if {![string match {*DRT-1231*} $line]} continue
    foreach word [regexp -all -inline {[^\s(),]+} $line] {
      set word [string trimright $word .]
      set net [$block findNet $word]
      if {$net eq "NULL" && [set slash [string last / $word]] > 0} {
        set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      }
      if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Detailed routing with the flow's arguments
# It can stop with DRT-1231 (a pin without an access point) on nets that the round never touched. The wires of the
# nets that it names are destroyed and routing starts again, up to ECO_ACCESS_RETRIES times, each retry adding the
# nets that the last one named. In run bank-6 each such retry met another pin, so after the last retry the wires of
# every signal net are destroyed and all are routed again on their guides: on the routed top that is a complete
# detailed route (record top-19).
proc eco_detailed_route {drc_report} {
  set arguments [list -output_drc $drc_report -output_maze $::env(OBJECTS_DIR)/eco_maze.log -verbose 1]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set retries [expr {[env_var_exists_and_non_empty ECO_ACCESS_RETRIES] ? $::env(ECO_ACCESS_RETRIES) : 0}]

  set named {}
  set everything 0
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$message ne "DRT-1231" || $everything} {
      error $message
    }
    set new [eco_nets_without_access $log]
    if {![llength $new]} {
      utl::error FLW 981 "DRT-1231 named no net or pin of the design"
    }
    foreach net $new {
      if {[lsearch -exact $named $net] < 0} {
        lappend named $net
      }
    }
    if {$attempt <= $retries} {
      utl::warn FLW 915 "DRT-1231 on [join [lmap net $new {$net getName}]], retry $attempt of $retries: the wires of the [llength $named] nets named so far destroyed, routing again"
      eco_unroute $named
      continue
    }
    set nets [eco_signal_nets]
    utl::warn FLW 982 "DRT-1231 on [llength $named] nets ([join [lmap net [lrange $named 0 9] {$net getName}]]) after $retries retries, the wires of all [llength $nets] signal nets destroyed, routing again"
    eco_unroute $nets
    set everything 1
  }
}

proc eco_signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Signal nets that the router's report names
proc eco_marker_nets {drc_report} {
  set stream [open $drc_report]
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
  return $nets
}

# Markers left by the router: their signal nets lose their wires and are routed again with everything else in
# place, for the given number of iterations, as the route repair stage does (flow/tobol_sq/route_repair.tcl)
proc eco_repair_markers {drc_report iterations} {
  set markers [eco_drc_count $drc_report]
  if {!$markers} {
    return
  }
  set nets [eco_marker_nets $drc_report]
  if {![llength $nets]} {
    utl::error FLW 935 "$markers markers in $drc_report, but no signal net named"
  }
  utl::info FLW 936 "$markers markers: [llength $nets] signal nets routed again for $iterations iterations"
  eco_unroute $nets
  set saved $::env(DETAILED_ROUTE_END_ITERATION)
  set ::env(DETAILED_ROUTE_END_ITERATION) $iterations
  eco_detailed_route $drc_report
  set ::env(DETAILED_ROUTE_END_ITERATION) $saved
  utl::info FLW 937 "[eco_drc_count $drc_report] markers after the marker repair"
}

# Antennas of the rerouted nets, repaired as in the flow's routing step
proc eco_repair_antennas {drc_report} {
  set report $::env(REPORTS_DIR)/eco_antennas.log
  for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
    if {![check_antennas -report_file $report]} break
    repair_antennas
    eco_detailed_route $drc_report
  }
  check_antennas -report_file $report
}

# Violations left by the router
proc eco_drc_count {drc_report} {
  if {![file exists $drc_report]} {
    utl::error FLW 983 "the router wrote no report $drc_report"
  }
  set stream [open $drc_report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# One round: repair on the placement, legalization of the changed cells, and routing of the nets they touch. The
# router runs only when some cell changed.
proc eco_round {setup_margin hold_margin drc_report} {
  log_cmd remove_fillers
  set snapshot [eco_snapshot]

  log_cmd global_route -start_incremental
  repair_design_helper
  log_cmd repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose
  log_cmd repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose
  return [eco_route_changes $snapshot $drc_report]
}

# A net by its name as sign-off or the log writes it: the database keeps the brackets of hierarchical names escaped
proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# Signal nets named in sign-off's list of routing violations (routing/violations.txt of a sign-off run), one line a
# violation: '<rule>/<layer>: <net> and <net> at <x> <y> um', or one net. A line that does not parse, or a name that
# is no net of the design, stops the stage.
proc eco_violation_nets {file} {
  if {![file exists $file]} {
    utl::error FLW 929 "no list of routing violations $file"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set nets {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^[^:]+/[^:/]+: (.+) at -?[0-9.]+ -?[0-9.]+ um$} $line -> names]} {
      utl::error FLW 929 "unparsed line in $file: $line"
    }
    foreach name [split [string map [list " and " \x01] $names] \x01] {
      set net [eco_find_net $name]
      if {$net eq "NULL"} {
        utl::error FLW 929 "$file names $name, which is no net of the design"
      }
      if {[$net getSigType] in {POWER GROUND} || [lsearch -exact $nets $net] >= 0} continue
      lappend nets $net
    }
  }
  return $nets
}

# Legalization of the changed cells, and routing of the nets they touch, after global_route -start_incremental.
# The signal nets of sign-off's routing violations (ECO_ROUTE_VIOLATIONS, a routing/violations.txt) are routed
# again with them.
proc eco_route_changes {snapshot drc_report} {
  eco_legalize $snapshot

  set changes [eco_changes $snapshot]
  if {[env_var_exists_and_non_empty ECO_ROUTE_VIOLATIONS]} {
    set nets [dict get $changes nets]
    set violating [eco_violation_nets $::env(ECO_ROUTE_VIOLATIONS)]
    utl::info FLW 939 "[llength $violating] signal nets of sign-off's routing violations routed again: [join [lmap net $violating {$net getName}]]"
    foreach net $violating {
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
    dict set changes nets $nets
    dict set changes violating [llength $violating]
  }
  set unrouted [eco_unroute [dict get $changes nets]]
  utl::info FLW 984 [format "%d cells added, %d removed, %d resized, %d swapped in flavour, %d moved; wires of %d nets destroyed" \
    [dict get $changes added] [dict get $changes removed] [dict get $changes resized] [dict get $changes swapped] \
    [dict get $changes moved] $unrouted]
  log_cmd global_route -end_incremental

  if {[eco_rerouted $changes]} {
    if {[env_var_equals ECO_REROUTE_ALL 1]} {
      set nets [eco_signal_nets]
      utl::info FLW 934 "the wires of all [llength $nets] signal nets destroyed, routed again on their guides"
      eco_unroute $nets
    }
    eco_detailed_route $drc_report
    if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
      eco_repair_antennas $drc_report
    }
    if {[env_var_exists_and_non_empty ECO_MARKER_ITERATIONS]} {
      eco_repair_markers $drc_report $::env(ECO_MARKER_ITERATIONS)
    }
  }
  log_cmd filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  return $changes
}

proc eco_changed {changes} {
  set swapped [expr {[dict exists $changes swapped] ? [dict get $changes swapped] : 0}]
  return [expr {[eco_rerouted $changes] || $swapped > 0}]
}

# Changes that need routing
proc eco_rerouted {changes} {
  set violating [expr {[dict exists $changes violating] ? [dict get $changes violating] : 0}]
  return [expr {[dict get $changes added] + [dict get $changes removed] + [dict get $changes resized] + $violating > 0}]
}

# Signal nets with a pin over threshold_ps at any corner
proc eco_slew_nets {threshold_ps} {
  set limit [expr {$threshold_ps * 1e-12}]
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::time_ui_sta [get_property $pin slew_max]] <= $limit} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      utl::warn FLW 985 "clock net $name is over the slew threshold and is left to the tree"
      continue
    }
    dict set nets $name $net
  }
  return [dict values $nets]
}

proc eco_worst_slew {pins} {
  set worst 0
  foreach pin $pins {
    set worst [expr {max($worst, [sta::time_ui_sta [get_property $pin slew_max]] * 1e12)}]
  }
  return $worst
}

proc eco_pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Routed length of a net in microns, from its wire's paths
proc eco_wire_length {net} {
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  # Opcodes of dbWireDecoder: 0 to 2 start a path, 4 and 5 are points, 12 ends
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode <= 2} {
      set previous {}
    } elseif {$opcode == 4 || $opcode == 5} {
      set point [$decoder getPoint]
      if {[llength $previous]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# One buffer for the far loads of a net, so that the driver keeps only its near loads. A net routed longer than
# long_um gets the buffer halfway to the far loads: a strong driver on the 190 to 210 um of the worst routes still
# gave over 330 ps at the slow corner, while 100 to 120 um gave 115 to 140 ps. A shorter one gets it beside the
# driver. Returns the split's record, or an empty list for a net without a far load.
proc eco_split_net {net buffer_cell index {near_um 20} {long_um 150} {prefix eco_slew}} {
  set name [get_full_name $net]
  set driver {}
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    switch [get_property $pin direction] {
      output { set driver $pin }
      input { lappend loads $pin }
    }
  }
  if {$driver eq ""} {
    utl::warn FLW 986 "net $name has no cell driving it, so it is not split"
    return {}
  }

  lassign [eco_pin_location $driver] driver_x driver_y
  set far {}
  set far_x 0.0
  set far_y 0.0
  foreach pin $loads {
    lassign [eco_pin_location $pin] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $near_um} {
      lappend far $pin
      set far_x [expr {$far_x + $x}]
      set far_y [expr {$far_y + $y}]
    }
  }
  if {![llength $far]} {
    utl::warn FLW 987 "net $name has no load beyond $near_um um of its driver, so it is not split"
    return {}
  }

  set length [eco_wire_length $net]
  set fraction [expr {$length > $long_um ? 0.5 : 0.0}]
  set x [expr {$driver_x + $fraction * ($far_x / [llength $far] - $driver_x)}]
  set y [expr {$driver_y + $fraction * ($far_y / [llength $far] - $driver_y)}]
  set before [eco_worst_slew [concat $driver $loads]]
  log_cmd insert_buffer -buffer_cell $buffer_cell -load_pins $far -location [list $x $y] \
    -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
  return [dict create net $name driver [get_full_name $driver] cell [get_property [get_cells -of_objects $driver] ref_name] \
    far [lmap pin $far {get_full_name $pin}] length $length x $x y $y before $before]
}

# Slew step: every net over threshold_ps is split once, and only the split nets are routed again. Returns the
# changes, with the splits' records under splits.
# Output ports that a port buffer drives from a tie cell
# The placement hook of run bank-8 put a buffer behind the two constant outputs ia_way[2] and rr_way[2], and the
# netlist then joined the tie cell's net, which keeps the port's name, to the buffer's output (sign-off's
# structure and equiv checks failed). The tie cell drives its port again.
proc eco_buffered_constants {} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match port_buffer_* [$buffer getName]]} continue
    set input [[$buffer findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getITerms]] != 2} continue
    foreach iterm [$input getITerms] {
      if {[$iterm getInst] ne $buffer && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend found [list $term $buffer $input]
      }
    }
  }
  return $found
}

proc eco_restore_constants {constants} {
  foreach entry $constants {
    lassign $entry term buffer input
    set port_net [$term getNet]
    $term disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $port_net
    $term connect $input
    utl::info FLW 993 "[$term getName] driven by its tie cell again, port buffer removed"
  }
}

proc eco_slew_round {threshold_ps buffer_cell drc_report} {
  set nets [eco_slew_nets $threshold_ps]
  utl::info FLW 988 "[llength $nets] nets with a pin over $threshold_ps ps"
  set constants [eco_buffered_constants]
  if {![llength $nets] && ![llength $constants]} {
    return [dict create added 0 removed 0 resized 0 moved 0 nets {} splits {}]
  }

  log_cmd remove_fillers
  set snapshot [eco_snapshot]
  log_cmd global_route -start_incremental
  eco_restore_constants $constants
  set splits {}
  foreach net $nets {
    set split [eco_split_net $net $buffer_cell [expr {[llength $splits] + 1}]]
    if {[llength $split]} {
      lappend splits $split
    }
  }
  set changes [eco_route_changes $snapshot $drc_report]
  dict set changes splits $splits
  return $changes
}

# One line a split, with the worst slew of the driver's side and of the buffer's side as timed now
proc eco_split_summary {split} {
  set driver [get_pins [dict get $split driver]]
  set far [get_pins [dict get $split far]]
  set driver_side [get_pins -of_objects [get_nets -of_objects $driver]]
  set buffer_side [get_pins -of_objects [get_nets -of_objects [lindex $far 0]]]
  return [format "%s (%s, %d far loads, %.0f um routed): buffer at %.1f %.1f um, worst slew %.1f ps before, %.1f ps on the driver's side and %.1f ps on the buffer's after" \
    [dict get $split net] [dict get $split cell] [llength $far] [dict get $split length] [dict get $split x] \
    [dict get $split y] [dict get $split before] [eco_worst_slew $driver_side] \
    [eco_worst_slew $buffer_side]]
}

# Extraction of the routed result, read for every corner
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    eco_read_spef $corner $spef
  }
}

# Before and after, one line a figure, then the notes given; written to the file and the log
proc eco_report {file before after notes} {
  set lines [list [format "%-24s %12s %12s" figure before after]]
  foreach corner $::env(CORNERS) {
    foreach figure {setup_wns setup_tns hold_wns hold_tns} {
      lappend lines [format "%-24s %12.1f %12.1f" "${corner}_${figure}_ps" \
        [dict get $before $corner $figure] [dict get $after $corner $figure]]
    }
  }
  foreach figure {slew capacitance} {
    lappend lines [format "%-24s %12d %12d" "${figure}_violations" [dict get $before $figure] [dict get $after $figure]]
  }
  lappend lines {*}$notes
  set stream [open $file w]
  puts $stream [join $lines "\n"]
  close $stream
  puts [join $lines "\n"]
}
