# Partition utilization against the specification's limit
# Environment: CHECK_DESIGN (.odb, or .def read with the LEFs of CHECK_PLATFORM), CHECK_LIMIT_PCT

foreach name {CHECK_DESIGN CHECK_LIMIT_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_utilization: $name is not set"
    exit 2
  }
}
if {![file exists $::env(CHECK_DESIGN)]} {
  puts "check_utilization: $::env(CHECK_DESIGN) does not exist"
  exit 2
}
if {[file extension $::env(CHECK_DESIGN)] eq ".def"} {
  set platform $::env(CHECK_PLATFORM)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fakeregfile_32x46.lef] {
    read_lef $lef
  }
  read_def $::env(CHECK_DESIGN)
} else {
  read_db $::env(CHECK_DESIGN)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}]
}

# Cells with signal pins and taps count, as do the macros; fill and decaps are free space
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
    incr macros
    continue
  }
  if {![$master isCore]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals || [$master getType] eq "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
    incr cells
  }
}
set core_area [area [$block getCoreArea]]
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [area [$row getBBox]]}]
}
if {$cells == 0 || $core_area <= 0.0 || $row_area <= 0.0} {
  puts "check_utilization: no placed cells or no rows in $::env(CHECK_DESIGN)"
  exit 2
}

# The plan sizes the core by cells and macros together over the whole core, so that is the figure held to the
# limit. The rows exclude the macros and their halos, and their share is printed for comparison only.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set limit $::env(CHECK_LIMIT_PCT)
set verdict [expr {$utilization <= $limit ? "PASS" : "FAIL"}]
set reading "(cells %.1f um2 + %d macros %.1f um2) / core %.1f um2 = %.2f%%, limit %s%% with no tolerance"
puts [format "check_utilization: %s, $reading; cells alone over the rows, free of macros and halos, %.2f%%" \
  $verdict $cell_area $macros $macro_area $core_area $utilization $limit [expr {100.0 * $cell_area / $row_area}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
