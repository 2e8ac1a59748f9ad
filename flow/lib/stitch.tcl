# Scan chains after global placement, then the constraint check of the placed netlist

source $::env(FLOW_LIB)/scan.tcl

# SCAN_CHAINS lists clock:index for every chain
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lappend chains [split $entry :]
}
stitch_scan_chains $chains scan_in scan_out $::env(SCAN_STRIP_WIDTH)

source $::env(PLACED_CHECK_TCL)
