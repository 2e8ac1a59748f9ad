# Checks that stop a stage of the flow

proc flow_fail {message} {
  utl::error FLW 900 $message
}

# Read an SDC and stop on every name that matches nothing
proc read_sdc_strict {file} {
  set ::flow_unmatched {}
  rename ::sta::sta_warn ::flow_sta_warn
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::flow_unmatched $message
    }
    ::flow_sta_warn $id $message
  }
  set failed [catch {read_sdc $file} result]
  rename ::sta::sta_warn {}
  rename ::flow_sta_warn ::sta::sta_warn
  if {$failed} {
    flow_fail "reading $file: $result"
  }
  if {[llength $::flow_unmatched]} {
    flow_fail "[llength $::flow_unmatched] names in $file match nothing: [join $::flow_unmatched {; }]"
  }
  puts "read_sdc_strict: every name in $file matches"
}

# Every endpoint has a clock and every port a delay
proc check_constrained {} {
  set report [file join $::env(REPORTS_DIR) check_setup.rpt]
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -generated_clocks -loops > $report
  set stream [open $report]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  if {[llength $lines] && [lindex $lines 0] ne ""} {
    puts [join [lrange $lines 0 40] "\n"]
    flow_fail "check_setup reports [llength $lines] lines, see $report"
  }
  puts "check_constrained: check_setup is clean"
}

# Macros placed and fixed, inside the core, on the manufacturing grid, apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    flow_fail "no macro in the design"
  }
  if {[llength $faults]} {
    flow_fail "illegal macro placement: [join $faults {; }]"
  }
  puts "check_macros: [llength $boxes] macros legal"
}

# Every supply pin on a supply net, and the grid joined to every macro and tap
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    flow_fail "[llength $faults] supply pins unconnected: [join [lrange $faults 0 20] { }]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      if {[catch {check_power_grid -net [$net getName] -floorplanning} result]} {
        flow_fail "grid of [$net getName]: $result"
      }
    }
  }
  puts "check_supplies: every supply pin connected"
}
