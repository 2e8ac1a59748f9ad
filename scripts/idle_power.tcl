# Netlist of one level for the gate-level workload run, or its power in each time window from that run's activity
# Environment: POWER_DESIGN (.odb), and either POWER_NETLIST (the Verilog to write) or POWER_LIBERTY (files),
# POWER_SDC, POWER_SPEF (optional; without it the parasitics are estimated from the placement with POWER_LAYER_RC),
# POWER_RUNS (name, VCD file and scope in the VCD, for each run) and POWER_REPORTS (folder for NAME.json and
# NAME.annotation)

proc need {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "idle_power: $name is not set"
      exit 2
    }
  }
}

need {POWER_DESIGN}
set writing [expr {[info exists ::env(POWER_NETLIST)] && $::env(POWER_NETLIST) ne ""}]
if {!$writing} {
  need {POWER_LIBERTY POWER_SDC POWER_RUNS POWER_REPORTS}
  suppress_message STA 1212
  foreach file $::env(POWER_LIBERTY) {
    read_liberty $file
  }
}
read_db $::env(POWER_DESIGN)
set block [ord::get_db_block]

# Cells are renamed by their database id in both steps unless their names are plain identifiers. Verilator's
# trace leaves out the cells whose names begin with an underscore and splits escaped names at their dots, so such
# names could not be matched to the run's activity.
foreach inst [$block getInsts] {
  if {[regexp {^[A-Za-z][A-Za-z0-9_]*$} [$inst getName]]} continue
  set name "cell_[$inst getId]"
  set other [$block findInst $name]
  if {$other ne "NULL" && $other ne $inst} {
    puts "idle_power: the name $name is taken"
    exit 2
  }
  $inst rename $name
}

# Netlist without taps, fill and decaps, which have no model and carry no activity
if {$writing} {
  set removed 0
  foreach inst [$block getInsts] {
    set signals 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  write_verilog $::env(POWER_NETLIST)
  puts "idle_power: $::env(POWER_NETLIST) written, $removed cells without signal pins left out"
  exit 0
}

# Power in each window
read_sdc $::env(POWER_SDC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "idle_power: parasitics from $::env(POWER_SPEF)"
} else {
  need {POWER_LAYER_RC}
  source $::env(POWER_LAYER_RC)
  estimate_parasitics -placement
  puts "idle_power: parasitics estimated from the placement"
}
foreach {name vcd scope} $::env(POWER_RUNS) {
  read_vcd -scope $scope $vcd
  report_activity_annotation > $::env(POWER_REPORTS)/$name.annotation
  report_power -digits 6 -format json > $::env(POWER_REPORTS)/$name.json
  puts "idle_power: $name from $vcd at $scope"
}
