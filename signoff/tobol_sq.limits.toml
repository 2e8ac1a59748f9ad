# Tobol-SQ top level: targets of the specification

kind = "block"
kit = "asap7"
# Planned cells: twice the estimate of 14,000, so that synthesis settings stay inside the size check
cells = 28000

[limits]
# Static drop shared with the banks: 2.0% here and 1.0% in a bank, 3% per rail in all
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.111

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# ports, functional mode
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["commit_valid", "commit_handle*", "flush_valid", "flush_age*"]
modes = ["func"]
input_ns = [0.0, 0.61]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["drain_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ports, scan shift: half the shift period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# throughput and load latency of the sustained workload
[[goal]]
figure = "bench_sustained_ops_per_cycle"
min = 5.0

[[goal]]
figure = "bench_load_latency_cycles"
max = 8

# Die outline at RTL freeze: banks at 54% utilization (90.72 um square), channels of at most 12 um and the
# strips of the floorplan derivation, in a 2:1 rectangle of 549.18 x 274.59 um
[[goal]]
figure = "die_area_um2"
max = 150800
