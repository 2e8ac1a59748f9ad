# Share of SLVT cells in one level against the specification's limit
# Environment: CHECK_DESIGN (.odb, or .def read with the LEFs of CHECK_PLATFORM), CHECK_LIMIT_PCT

foreach name {CHECK_DESIGN CHECK_LIMIT_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_slvt: $name is not set"
    exit 2
  }
}
if {![file exists $::env(CHECK_DESIGN)]} {
  puts "check_slvt: $::env(CHECK_DESIGN) does not exist"
  exit 2
}
if {[file extension $::env(CHECK_DESIGN)] eq ".def"} {
  set platform $::env(CHECK_PLATFORM)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
  }
  read_def $::env(CHECK_DESIGN)
} else {
  read_db $::env(CHECK_DESIGN)
}

# Cells are counted as signoff counts placed cells: row cells with a signal pin, so taps, fill and decaps are left
# out, as are macros and partitions
set cells 0
set slvt 0
set flavors [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} continue
  incr cells
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
    set flavor other
  }
  dict incr flavors $flavor
  if {$flavor eq "SL"} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "check_slvt: no standard cell in $::env(CHECK_DESIGN)"
  exit 2
}

set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $::env(CHECK_LIMIT_PCT) ? "PASS" : "FAIL"}]
set counts {}
foreach flavor [lsort [dict keys $flavors]] {
  lappend counts "$flavor [dict get $flavors $flavor]"
}
puts [format "check_slvt: %s, [[ord::get_db_block] getName] has %d SLVT of %d cells = %.2f%%, limit %s%% (%s)" \
  $verdict $slvt $cells $share $::env(CHECK_LIMIT_PCT) [join $counts ", "]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
