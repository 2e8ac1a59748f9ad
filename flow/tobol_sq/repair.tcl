# Placement repair ahead of detailed placement

# LVT scan flops may be sized from here on; they are dont-use only so that synthesis maps to plain flops
unset_dont_use [get_lib_cells */SDFH*_ASAP7_75t_L]

estimate_parasitics -placement
repair_design_helper

# Setup
estimate_parasitics -placement
repair_timing_helper -setup
