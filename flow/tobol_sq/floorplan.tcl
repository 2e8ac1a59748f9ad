# Banks and pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Banks
# Two rows of four, u_bank0 to u_bank3 in the north row and u_bank4 to u_bank7 in the south row, west to east,
# all R0 so that every bank's pins face north: the north row's towards the north strip, the south row's into the
# channel between the rows, which the top reaches on M7 over the north row. Their x steps are whole multiples of
# the site and the M5 pitch, so the banks' pins stay on the top's tracks, and no channel exceeds BANK_CHANNEL.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_NAME)} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
if {[llength $banks] != 8} {
  utl::error FLW 910 "expected 8 instances of $::env(BANK_NAME), found [llength $banks]"
}
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set channel [expr {round($::env(BANK_CHANNEL) * $dbu)}]
set x_grid [expr {round(0.432 * $dbu)}]
set step_x [expr {(($bank_width + $channel) / $x_grid) * $x_grid}]
set step_y [expr {(($bank_height + $channel) / $row_height) * $row_height}]
set row_span [expr {3 * $step_x + $bank_width}]
set west [expr {(([$die xMax] - $row_span) / 2 / $x_grid) * $x_grid}]
set south [expr {[$core yMin] + ((round($::env(SOUTH_STRIP) * $dbu) - [$core yMin]) / $row_height) * $row_height}]
foreach entry $banks column {0 1 2 3 0 1 2 3} row {1 1 1 1 0 0 0 0} {
  set inst [lindex $entry 1]
  $inst setOrient R0
  $inst setLocation [expr {$west + $column * $step_x}] [expr {$south + $row * $step_y}]
  $inst setPlacementStatus FIRM
}
utl::info FLW 911 [format "banks from x %.3f, y %.3f; channels %.3f um across, %.3f um between the rows; north strip %.3f um" \
  [expr {$west / double($dbu)}] [expr {$south / double($dbu)}] [expr {($step_x - $bank_width) / double($dbu)}] \
  [expr {($step_y - $bank_height) / double($dbu)}] [expr {([$die yMax] - $south - $step_y - $bank_height) / double($dbu)}]]

# Pin sides
# North faces the execution cluster, west the reorder buffer, south the L1 data cache, and east the AHB-Lite
# fabric and the scan tester
set sides {
  top    {ldq* ldr* sti_* sth_* std_*}
  left   {core_rst_n commit_* flush_*}
  bottom {drain_*}
  right  {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* irq scan_*}
}
# The clock enters at the middle of the north edge, over the channel between the middle columns, where the
# banks' trunk runs down to the rows
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set_io_pin_constraint -pin_names core_clk -region "top:[expr {$middle - 1}]-[expr {$middle + 1}]"
set placed {core_clk}
dict for {side patterns} $sides {
  set names {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  set_io_pin_constraint -region $side:* -pin_names $names
  lappend placed {*}$names
}
set missing {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$term getName] ni $placed} {
    lappend missing [$term getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 912 "ports without a side: $missing"
}

# No rows in the channels between the banks when CHANNEL_KEEPOUT is 1
if {[env_var_equals CHANNEL_KEEPOUT 1]} {
  source $::env(BLOCK_DIR)/channels.tcl
}
