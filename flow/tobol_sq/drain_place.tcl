# Drain ready logic beside the slot logic
# drain_ready selects last between the output register's contents with and without a transfer, so every cell from
# drain_ready up to the first flops (the output and skid registers and the select's buffers) should stand in one
# place. Left to the timing-driven placer, the output register went south under the ports while the select came from
# the slot logic in the north strip, 220 um away, and placement missed by 168.6 ps (run top-10). Moved into the
# south strip instead, the cone met setup but its 265 um2 in a strip 4.3 um tall left 8,692 global-route overflows
# there (top-10). The cone now goes to the foot of the north strip above the drain ports, next to the slot logic,
# so drain_ready crosses the bank rows once on its way in and the output nets once on their way out, both on M7
# over the banks, as in run top-8, which routed.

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

# A port's own net joins the port to its buffer or to a few cells. Until the tree and the repair, core_clk and
# scan_en reach every flop straight from their ports, and with them counted no register of the drain moved
# (run top-15's first placement: the output register stayed under the ports, -51.7 ps).
proc on_port_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![llength [$net getBTerms]]} continue
    if {[[lindex [$net getBTerms] 0] getName] in $::env(CLOCK_PORTS) || [llength [$net getITerms]] > 8} continue
    return 1
  }
  return 0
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

  # Foot of the north strip, clear of the banks' halo
  set bank_top 0
  set bank_bottom [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
      set bank_bottom [expr {min($bank_bottom, [[$inst getBBox] yMin])}]
    }
  }
  set y [expr {$bank_top + 3000}]

  set cone [drain_ready_cone]
  set band {}
  set moved 0
  foreach inst $cone {
    if {[$inst isFixed] || [string match u_drain.skid_valid* [$inst getName]] || [on_port_net $inst]} continue
    lassign [$inst getLocation] x current_y
    if {$current_y > $bank_top && $x >= $x0 && $x <= $x1} continue
    $inst setLocation [expr {min(max($x, $x0), $x1)}] $y
    lappend band $inst
    incr moved
  }
  utl::info FLW 977 "$moved of [llength $cone] cells from drain_ready up to the first flops moved to the north strip above the drain ports"

  # Rest of the drain in the south strip
  # Global placement puts the skid register and its input multiplexer under the drain ports, next to where the
  # output register then stood. Left there, they sat 200 um from both their source and their load, the skid
  # register's leaf buffers in the strip came 180 ps after the top's other registers (run top-11), and with the
  # register moved but its multiplexer left, 1,500 repeaters of those nets filled the channel between the rows
  # (run top-12). Global placement's buffers on those nets went with them. Only cells on a port's own net stay.
  set south 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [on_port_net $inst]} continue
    lassign [$inst getLocation] x current_y
    if {$current_y >= $bank_bottom} continue
    $inst setLocation [expr {min(max($x, $x0), $x1)}] $y
    lappend band $inst
    incr south
  }
  utl::info FLW 978 "$south more cells moved from the south strip to the north strip"

  # Rows for the moved cells
  # Set on one line, the moved cells were packed by legalization to 80 to 90% in 10 um bins above the drain ports,
  # and every one of the 1,161 markers of top-15's detailed route lay there. They now spread evenly over the
  # span, in order of x, and over rows of their own in turn, at 30% of the area, since the slot logic already
  # stands there at about 40%.
  set area 0
  foreach inst $band {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set row [[lindex [$block getRows] 0] getSite]
  set row_height [$row getHeight]
  set rows [expr {max(1, int(ceil($area / (0.3 * ($x1 - $x0)) / $row_height)))}]
  set index 0
  set count [llength $band]
  foreach entry [lsort -integer -index 1 [lmap inst $band {list $inst [lindex [$inst getLocation] 0]}]] {
    set inst [lindex $entry 0]
    $inst setLocation [expr {$x0 + ($x1 - $x0) * $index / $count}] [expr {$y + ($index % $rows) * $row_height}]
    incr index
  }
  utl::info FLW 976 [format "%d moved cells in %d rows above the drain ports" [llength $band] $rows]

  # Cells beside the bank rows that belong in the north strip
  # Global placement leaves some of its buffers over the banks, and legalization takes each to the nearest row. In
  # run top-14, 38 cells over the south row with their nets in the north strip went to the south strip, and one of
  # them put 400 um of wire into the skid register's select (-51.8 ps after placement). Such a buffer moves to the
  # middle of the other pins on its nets, no lower than the foot of the north strip. Logic has no business between
  # the rows or in the side strips beside them either: in run top-15 an AO32 of the drain's bank return select
  # stood in the east strip at y = 96 um, 230 um from its register, and the global route read -92 ps there. Every
  # such cell but a port's moves the same way, whatever its nets.
  set core [$block getCoreArea]
  set lifted 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [on_port_net $inst]} continue
    lassign [$inst getLocation] x current_y
    if {$current_y < $bank_bottom || $current_y >= $bank_top} continue
    set sum_x 0
    set sum_y 0
    set pins 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 32} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [$other getAvgXY] found other_x other_y
        if {!$found} {
          lassign [[$other getInst] getLocation] other_x other_y
        }
        incr sum_x $other_x
        incr sum_y $other_y
        incr pins
      }
    }
    set master [[$inst getMaster] getName]
    set buffer [expr {[string match BUF* $master] || [string match HB* $master]}]
    if {!$pins || ($buffer && $sum_y / $pins < $bank_top)} continue
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {min(max($sum_x / $pins, [$core xMin]), [$core xMax] - $width)}] \
      [expr {max($sum_y / $pins, $y)}]
    incr lifted
  }
  utl::info FLW 979 "$lifted cells beside the bank rows moved to their nets in the north strip"
}
