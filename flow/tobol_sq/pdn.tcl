# Power grid: M1 rails in the strips and channels, M7 straps down onto the banks' M6 supply pins, and an M8 and M9
# mesh fed from bumps on M9

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# M8 and M9 carry no signals, so each rail has a strap every 12.5 um on both, 1.8 um wide (the layers allow 2 um,
# and two cuts from 1.805 um). With 1.6 um every 25 um, all eight banks' current reached the channel rows over the
# M7 straps and the drop on VSS was 2.75% in run top-17. A rail's bump sites, 37.5 um apart, lie on every third M9
# strap.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M7 straps of each rail 5.4 um apart, and so a via stack on every rail each 5.4 um. With 10.8 um in run top-7, the
# rails' own resistance between two stacks made the worst drops (2.42% on VDD at 230.9, 200.61 um, 2.57% on VSS at
# 246.0, 96.66 um), each halfway between two stacks under a cluster of repair buffers, while the mean drop was
# 0.13%; a rail's drop grows with the square of the stacks' distance.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 4.45 -pitch 12.5 -offset 6.25
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 4.45 -pitch 12.5 -offset 6.25
add_pdn_connect -grid top -layers {M1 M2}
# pdngen's V6 cuts in the stacks down to the rails stand 34 nm apart where the deck wants 45 (51,759 markers in
# run top-6), so they are spread as in the bank grid. Each stack has at most two cuts across: with the M7 strap's
# full width, its M3 and M5 pads were 0.5 um wide and closed 14 vertical tracks at every rail under a strap, and
# the router left 80 M3 shorts and spacings against them in run top-8. Two cuts give 0.1 um pads (3 tracks); the
# stack's single V5 cut limits its resistance either way.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08} -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
# pdngen's V8 arrays break the deck's cut spacing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Banks
# The top's M7 straps cross each bank's M6 supply pins. pdngen's V6 arrays stand 34 nm apart where the deck wants
# 45, so the cuts are spread. The halo, inside which the top grid drops its rails' via stacks, stays under the rows'
# own distance from a bank (MACRO_ROWS_HALO_X and _Y): with 1 um, the first row above the north banks and the
# rows between the bank rows got no stack to the M7 straps (18.1% of drop in run top-6).
define_pdn_grid -name bank -macro -cells $::env(BANK_NAME) -halo $::env(BANK_GRID_HALO) -voltage_domains CORE
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.08 0.08}

