# Netlist setup and core size of sq_bank, ahead of the floorplan

source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/area.tcl

set block [ord::get_db_block]

# Clock gates and synchronizer flops that the wrappers instantiate
# Their masters are dont-use, so neither synthesis nor repair replaces them. They get no dont-touch, which would stop
# buffering of their nets (RSZ-3006) and their supply connections (ODB-0383).
set kept 0
foreach inst [$block getInsts] {
  if {[regexp $::env(KEPT_CELLS_PATTERN) [[$inst getMaster] getName]]} {
    incr kept
  }
}
utl::info FLW 910 "$kept clock gates and synchronizer flops from the wrappers"

# The floorplan step repairs timing without the dont-use list, so it is applied here. LVT scan flops may be sized.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*_ASAP7_75t_L]

# The swap comes before the floorplan step's timing repair, so that repair and the core size see the scan flops
swap_to_scan_flops $::env(BANK_SCAN_ENABLE)

# Core
# Square core at the target utilization of cells, macros and BANK_HOLD_BUFFERS_PER_INPUT hold buffers on every macro
# input, grown by BANK_AREA_GROWTH for the clock tree, the repair buffers and both ECO stages:
# side = sqrt((cells + macros + holds) * growth / utilization), rounded up to whole rows.
set macro_inputs [macro_input_count]
set hold_area [expr {$macro_inputs * $::env(BANK_HOLD_BUFFERS_PER_INPUT) * [master_area $::env(BANK_HOLD_BUFFER)]}]
set cell_area [standard_cell_area]
set macro_area [macro_area]
set row_height [master_height $::env(TAP_CELL_NAME)]
set side [expr {sqrt(($cell_area + $macro_area + $hold_area) * $::env(BANK_AREA_GROWTH) / ($::env(TARGET_UTILIZATION) / 100.0))}]
set side [expr {ceil($side / $row_height) * $row_height}]
set side [format %.3f $side]
utl::info FLW 911 "cells $cell_area um2, macros $macro_area um2, hold buffers $hold_area um2 for $macro_inputs inputs, growth $::env(BANK_AREA_GROWTH), core $side um square"

# The margin keeps the outer rails and their vias inside the die
set margin $::env(BANK_CORE_MARGIN)
set ::env(DIE_AREA) [list 0 0 [expr {$side + 2 * $margin}] [expr {$side + 2 * $margin}]]
set ::env(CORE_AREA) [list $margin $margin [expr {$side + $margin}] [expr {$side + $margin}]]
