# Timing repair after global placement, ahead of detailed placement

source $::env(FLOW_LIB)/reports.tcl

# LVT scan flops may be sized from here on; they are dont-use only so that synthesis maps to plain flops
unset_dont_use [get_lib_cells */SDFH*_ASAP7_75t_L]

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN_PS) -repair_tns 100 -verbose
report_vt_share
