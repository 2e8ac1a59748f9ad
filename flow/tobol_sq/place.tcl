# After global placement: channel rows freed, scan chains, port buffers on the chain outputs

set block [ord::get_db_block]

# Channel between the rows
# Global placement is over, so the channel's blockage goes and its rows are left to the repair buffers, the clock
# tree and the bank trunk
set removed 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 960 "$removed placement blockages removed from the channel between the rows"

source $::env(BLOCK_DIR)/drain_place.tcl
place_drain_ready_cone

source $::env(FLOW_LIB)/stitch.tcl

source $::env(FLOW_LIB)/port_buffers.tcl
