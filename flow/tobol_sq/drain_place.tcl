# Drain ready logic at the drain port
# The timing-driven placer put the gate that drain_ready selects (u_drain.head_load) and the drain's valid flops
# beside the slot logic in the north strip, about 220 um from the port, so the ready crossed the strip twice and
# missed setup by 168.6 ps after placement (run top-10). Every cell from drain_ready up to the first flops moves
# into the south strip under the drain ports, where the output register stands anyway. The skid register's valid
# stays with the slot logic, which reads it to decide whether a store may leave its slot: moved south with the rest,
# it crossed the strip twice on its way back to the output register's enable (-102.7 ps after slew repair).

proc drain_ready_cone {} {
  set block [ord::get_db_block]
  set cone {}
  set visited {}
  set nets [list [[$block findBTerm drain_ready] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $visited $name] || [[$inst getMaster] isBlock]} continue
      dict set visited $name 1
      lappend cone $inst
      if {[$inst findITerm CLK] ne "NULL"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cone
}

proc place_drain_ready_cone {} {
  set block [ord::get_db_block]
  set xs {}
  foreach bterm [$block getBTerms] {
    if {![string match drain_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      lappend xs [[$bpin getBBox] xMin]
    }
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set core [$block getCoreArea]
  set y [expr {[$core yMin] + 2000}]
  set reach [expr {[$core yMin] + 4320}]
  set cone [drain_ready_cone]
  set moved 0
  foreach inst $cone {
    if {[$inst isFixed] || [string match u_drain.skid_valid* [$inst getName]]} continue
    lassign [$inst getLocation] x current_y
    if {$current_y < $reach && $x >= $x0 && $x <= $x1} continue
    $inst setLocation [expr {min(max($x, $x0), $x1)}] $y
    incr moved
  }
  utl::info FLW 977 "$moved of [llength $cone] cells from drain_ready up to the first flops moved under the drain ports"
}
