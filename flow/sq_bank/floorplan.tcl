# Macros, keep-outs and pins of sq_bank

source $::env(FLOW_LIB)/area.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Register files by depth
# The wrapper's instance path carries the depth (0 or 1) and the column of each register file
set depth_pattern $::env(BANK_MACRO_DEPTH_PATTERN)
set columns [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_NAME)} continue
  if {![regexp $depth_pattern [$inst getName] -> depth]} {
    utl::error FLW 930 "no depth in the name of [$inst getName]"
  }
  dict lappend columns $depth $inst
}
foreach depth {0 1} {
  if {[llength [dict get $columns $depth]] != 3} {
    utl::error FLW 931 "depth $depth has [llength [dict get $columns $depth]] register files, not 3"
  }
}

# Macro columns
# Depth 0 stands on the west edge, mirrored so that its pins face east; depth 1 on the east edge keeps its pins on
# its west side. Both stacks start at the south edge and sit flush with the core edge, which leaves no short rows.
# Each macro is raised by less than a track so that its pins lie on the tracks of their layer.
proc on_track {inst y} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} break
  }
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set grid [[ord::get_db_block] findTrackGrid [$shape getTechLayer]]
  lassign [$grid getGridPatternY 0] origin count step
  set offset [expr {($y + $center - $origin) % $step}]
  return [expr {$offset ? $y + $step - $offset : $y}]
}

proc place_stack {insts x orient} {
  set y [[[ord::get_db_block] getCoreArea] yMin]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    $inst setOrient $orient
    $inst setLocation $x [on_track $inst $y]
    $inst setPlacementStatus FIRM
    set y [[$inst getBBox] yMax]
  }
}
set macro_width [[[lindex [dict get $columns 0] 0] getMaster] getWidth]
set macro_height [[[lindex [dict get $columns 0] 0] getMaster] getHeight]
place_stack [dict get $columns 0] [$core xMin] MY
place_stack [dict get $columns 1] [expr {[$core xMax] - $macro_width}] R0

# Hold buffer room
# Soft blockages beside each stack's pins keep logic out during global placement, and legalization may still put
# the hold buffers of the macro inputs there. Each strip holds BANK_HOLD_BUFFERS_PER_INPUT buffers per input.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set stack_height [expr {3 * $macro_height}]
set hold_area [expr {[macro_input_count] / 2 * $::env(BANK_HOLD_BUFFERS_PER_INPUT) * [master_area $::env(BANK_HOLD_BUFFER)]}]
set strip [expr {round($hold_area / [dbu_to_um $stack_height] * $dbu)}]
set west_face [expr {[$core xMin] + $macro_width + $halo_x}]
set east_face [expr {[$core xMax] - $macro_width - $halo_x}]
foreach {x0 x1} [list $west_face [expr {$west_face + $strip}] [expr {$east_face - $strip}] $east_face] {
  set blockage [odb::dbBlockage_create $block $x0 [$core yMin] $x1 [expr {[$core yMin] + $stack_height}]]
  $blockage setSoft
}
utl::info FLW 932 "hold buffer strips [format %.2f [dbu_to_um $strip]] um wide beside each stack"

# Pins
# Every signal pin is on the north edge, the clock in its middle
set middle [dbu_to_um [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]]
set signals {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getName] eq $::env(BANK_CLOCK_PORT)} continue
  lappend signals [$term getName]
}
set_io_pin_constraint -pin_names $::env(BANK_CLOCK_PORT) -region "top:[expr {$middle - 1}]-[expr {$middle + 1}]"
set_io_pin_constraint -pin_names $signals -region top:*
utl::info FLW 933 "[llength $signals] signal pins on the north edge"
