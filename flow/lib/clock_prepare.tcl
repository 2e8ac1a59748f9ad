# Ahead of the clock tree

source $::env(FLOW_LIB)/clock_wires.tcl

# Clock gates that drive a macro's clock pin
# An ICGx1 took 153 ps to drive a register file's clock pin (25 fF), and the tree builder then delayed every
# register by as much to balance them. ICGx4 drives it in about a third of that.
set upsized 0
set strong [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
if {$strong eq "NULL"} {
  utl::error FLW 950 "no master $::env(MACRO_CLOCK_GATE)"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} continue
  set drives_macro 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {$drives_macro} {
    $inst swapMaster $strong
    incr upsized
  }
}
utl::info FLW 951 "$upsized clock gates of macros upsized to $::env(MACRO_CLOCK_GATE)"
