# After the clock tree of sq_bank: port budgets against the built tree, then setup and hold repair

# The SDC's at_mean_arrival gives each port delay a reference pin once the tree exists
set ::clock_tree_built 1
source $::env(FLOW_LIB)/clock_wires.tcl
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Port nets fixed
# Hold repair put its delay cells between an input pin and the pin's port buffer (281 of 379 inputs after the
# tree in run bank-9), so the top's wire into the bank ended on an HB4xp67 placed up to 10 um inside. With the net
# from each input pin to its buffer fixed, repair works behind the buffer, and the flag stays in the database for
# the global route's repair.
set fixed 0
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$term getSigType] in {POWER GROUND CLOCK}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    incr fixed
  }
}
utl::info FLW 965 "$fixed input pin nets fixed ahead of repair"

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
