# Tobol-SQ bank partition: targets of the specification

kind = "block"
kit = "asap7"
# Planned cells: twice the estimate of 24,000, so that synthesis settings stay inside the size check
cells = 48000

[limits]
# Static drop shared with the top: 1.0% here and 2.0% at the top, 3% per rail in all
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_32x46 = 0.8 }

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Die outline at RTL freeze: 4,314 um2 of cells, taps and macros at 54% utilization need a core of 7,989 um2,
# 332 rows (89.64 um) square, and the die adds 0.54 um on each side
[[goal]]
figure = "die_area_um2"
max = 8231
