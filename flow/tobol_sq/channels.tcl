# Placement blockages over the channels between the banks' columns
# Every horizontal wire of a cell placed there must cross a bank, which the top cannot do below M7, so the cells
# that the placer put in these channels (5,693 in run top-4) overflowed the global route round them. The window
# about the middle of the middle channel stays open for the banks' clock trunk root (clock_trunk.tcl). The channel
# between the rows stays open: it holds the south row's pins and the trunk's lower branch.

proc channel_blockages {} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] == 0 && [$blockage getMaxDensity] == 0} {
      # placed by an earlier stage
      return
    }
  }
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
  set dbu [$block getDbUnitsPerMicron]
  # The trunk's root stands midway between the rows' clock pins on the banks' north edges
  set root_y [expr {([lindex $rows 0] + [lindex $rows 1]) / 2 + $bank_height}]
  set window [expr {20 * $dbu}]
  # The row ends in each channel keep their end caps (tapcell puts the tap cell there, inside the macros' row halo),
  # which the legalizer's row check would flag under a blockage
  set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
  if {$tap eq "NULL"} {
    utl::error FLW 952 "no master $::env(TAP_CELL_NAME)"
  }
  set inset [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu) + [$tap getWidth]}]
  set count 0
  foreach left [lrange $columns 0 2] right [lrange $columns 1 3] index {0 1 2} {
    set x0 [expr {$left + $bank_width + $inset}]
    set x1 [expr {$right - $inset}]
    foreach bottom $rows {
      set top [expr {$bottom + $bank_height}]
      set spans [list [list $bottom $top]]
      if {$index == 1 && $root_y > $bottom && $root_y < $top} {
        set spans [list [list $bottom [expr {$root_y - $window}]] [list [expr {$root_y + $window}] $top]]
      }
      foreach span $spans {
        odb::dbBlockage_create $block $x0 [lindex $span 0] $x1 [lindex $span 1]
        incr count
      }
    }
  }
  utl::info FLW 951 "$count placement blockages over the channels between the bank columns"
}
channel_blockages
