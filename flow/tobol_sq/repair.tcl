# Placement repair ahead of detailed placement

# scan_en is constant in both modes, so repair_design leaves its net alone. It is repaired free, with every
# scan flop's SE and SI on it until the chains are stitched, and then held again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# Setup
estimate_parasitics -placement
repair_timing_helper -setup
