# No rows inside the banks' array, except a few at the crossings of the channels
# A cell in a channel can reach anything only along the channel, across a bank, which the top cannot do below M7.
# With placement blockages over the channels between the columns (run top-5), the placer still filled the channel
# between the rows (4,833 cells) and the window left there for the bank trunk's root, and the global route
# overflowed round them. The rows there are now cut away, so the tap cells follow the cut and nothing can be
# legalized into a channel. The crossings keep CROSSING_ROWS_UM of rows about the channel's middle for the bank
# trunk's root, row and side buffers (clock_trunk.tcl).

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
  set keep [expr {round($::env(CROSSING_ROWS_UM) * $dbu / 2)}]
  set crossing_y0 [expr {($channel_y0 + $channel_y1) / 2 - $keep}]
  set crossing_y1 [expr {($channel_y0 + $channel_y1) / 2 + $keep}]
  set crossings {}
  foreach left [lrange $columns 0 2] right [lrange $columns 1 3] {
    lappend crossings [list [expr {$left + $bank_width}] $right]
  }

  set cut 0
  set kept 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$y1 <= $array_y0 || $y0 >= $array_y1} continue
    set x0 [$box xMin]
    set x1 [$box xMax]
    set spans {}
    if {$x0 < $array_x0} {
      lappend spans [list $x0 [expr {min($x1, $array_x0)}]]
    }
    if {$y0 >= $crossing_y0 && $y1 <= $crossing_y1} {
      foreach crossing $crossings {
        lassign $crossing cx0 cx1
        if {$cx1 > $x0 && $cx0 < $x1} {
          lappend spans [list [expr {max($x0, $cx0)}] [expr {min($x1, $cx1)}]]
        }
      }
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
  utl::info FLW 951 "$cut rows cut over the bank array, $kept pieces kept beside it and at the crossings"
}
channel_rows
