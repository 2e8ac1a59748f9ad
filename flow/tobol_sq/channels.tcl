# No rows inside the banks' array, except along the channel between the rows
# A cell in a channel can reach anything only along the channel, across a bank, which the top cannot do below M7.
# With placement blockages over the channels between the columns (run top-5), the placer still filled the channel
# between the rows (4,833 cells) and the global route overflowed round them, so the rows between the columns are
# cut away and the taps follow the cut. The channel between the rows keeps its rows from the array's west edge to
# its east edge, because the south row's pins face it: repeaters of the wires that come down over the north row on
# M7 stand there, beside the pins they drive, instead of 200 um away in the north strip (run top-6). A hard
# blockage keeps global placement out of it, and the hook after global placement (place.tcl) removes it, so that
# only repair buffers, the clock tree and the bank trunk are placed there.

proc channel_rows {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BANK_NAME)} {
      lappend boxes [$inst getBBox]
    }
  }
  set columns [lsort -integer -unique [lmap box $boxes {$box xMin}]]
  set rows [lsort -integer -unique [lmap box $boxes {$box yMin}]]
  if {[llength $columns] != 4 || [llength $rows] != 2} {
    utl::error FLW 950 "expected the banks in 4 columns and 2 rows, found [llength $columns] and [llength $rows]"
  }
  set bank_width [[lindex $boxes 0] getDX]
  set bank_height [[lindex $boxes 0] getDY]
  set array_x0 [lindex $columns 0]
  set array_x1 [expr {[lindex $columns 3] + $bank_width}]
  set array_y0 [lindex $rows 0]
  set array_y1 [expr {[lindex $rows 1] + $bank_height}]
  set channel_y0 [expr {[lindex $rows 0] + $bank_height}]
  set channel_y1 [lindex $rows 1]
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == $array_x0 && [$box yMin] == $channel_y0 && [$box xMax] == $array_x1 && [$box yMax] == $channel_y1} {
      set blocked 1
    }
  }
  if {!$blocked} {
    odb::dbBlockage_create $block $array_x0 $channel_y0 $array_x1 $channel_y1
  }

  set cut 0
  set kept 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$y1 <= $array_y0 || $y0 >= $array_y1} continue
    if {$y0 >= $channel_y0 && $y1 <= $channel_y1} continue
    set x0 [$box xMin]
    set x1 [$box xMax]
    set spans {}
    if {$x0 < $array_x0} {
      lappend spans [list $x0 [expr {min($x1, $array_x0)}]]
    }
    if {$x1 > $array_x1} {
      lappend spans [list [expr {max($x0, $array_x1)}] $x1]
    }
    if {[llength $spans] == 1 && [lindex $spans 0] eq [list $x0 $x1]} continue

    # Whole sites from the row's origin
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    odb::dbRow_destroy $row
    incr cut
    set index 0
    foreach span $spans {
      lassign $span sx0 sx1
      set first [expr {int(ceil(($sx0 - $origin_x) / double($spacing)))}]
      set last [expr {int(floor(($sx1 - $origin_x) / double($spacing)))}]
      set count [expr {$last - $first}]
      if {$count < 1} continue
      odb::dbRow_create $block ${name}_$index $site [expr {$origin_x + $first * $spacing}] $origin_y $orient \
        $direction $count $spacing
      incr index
      incr kept
    }
  }
  utl::info FLW 951 "$cut rows cut over the bank array, $kept pieces kept beside it and in the channel between the rows"
}
channel_rows
