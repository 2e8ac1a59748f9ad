source $::env(FLOW_LIB)/reports.tcl
report_placed_timing 3_place_timing
report_vt_share
