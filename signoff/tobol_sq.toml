include = ["signoff/tobol_sq.limits.toml", "signoff/tobol_sq_bumps.toml"]
design = "designs/tobol_sq.json"
# The top holds eight banks flat in its layout and netlist, so each tool gets three times its time-out
patience = 3

# The third ECO round on the route repair's database (make tobol_sq-eco3); -D variant=base judges the routed base,
# -D variant=repair the route repair (make tobol_sq-route-repair), and -D variant=eco or eco2 the rounds before
[vars]
bank_views = "build/tobol_sq/abstract"
bank_variant = "eco2"
variant = "eco3"

[files]
synth = "build/tobol_sq/results/asap7/tobol_sq/base/1_2_yosys.v"
odb = "build/tobol_sq/results/asap7/tobol_sq/$variant/6_final.odb"
gds = "build/tobol_sq/results/asap7/tobol_sq/$variant/6_final.gds"

[[macro]]
name = "sq_bank"
lef = "$bank_views/sq_bank.lef"
gds = "build/sq_bank/results/asap7/sq_bank/$bank_variant/6_final.gds"
lib = { slow = "$bank_views/sq_bank_slow.lib", typical = "$bank_views/sq_bank_typical.lib", fast = "$bank_views/sq_bank_fast.lib" }

[[macro]]
name = "fakeregfile_32x46"
lef = "build/release/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "build/release/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["sim/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/tobol_sq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tobol_sq_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after placement, and the RTL ties their scan outputs low"

# AHB-Lite inputs that sq_regs does not need (the interface specification, section Registers)
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]",
         "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]",
         "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]",
         "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]",
         "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the registers are 32 bits wide at word addresses and byte and halfword accesses are treated as word accesses, so the low address bits and hsize are not read; only CTRL bits 1:0 and ERROR_CLEAR bit 0 are writable, so hwdata[31:2] are not read; NONSEQ and SEQ are handled alike, so htrans[1] alone marks a transfer"

# Crossings between hclk and core_clk (the plan, section Clocks, resets and scan; sq_regs)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bus.ctrl[0]", "u_regs.u_bus.error_toggle_last", "u_regs.u_bus.request", "u_regs.u_core.acknowledge", "u_regs.u_core.error_toggle"]
reason = "the four-phase request and acknowledge, the error toggle and its echo, and the bus-side enable bit each pass a two-stage synchronizer (sq_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bus.core_index"]
to = ["u_regs.u_core.read_data"]
reason = "the register index is written a cycle before the request rises and held until the acknowledge falls, and the core side reads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.read_data"]
to = ["u_regs.u_bus.hrdata"]
reason = "the read data is written before the acknowledge rises and held until the next request, and the bus side takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.sync_stage1", "u_core_reset_sync.sync_stage2", "u_regs.u_core_reset_bus_sync.sync_stage1", "u_regs.u_core_reset_bus_sync.sync_stage2"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
reason = "the functional mode holds scan_en low, so the banks' scan flops take D and nothing samples scan_in (make check-scan-isolation proves it on the final netlists), and its setup is false there; in the shift mode scan_in is timed against core_clk with its input budget"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.u_bus.u_held.held_flop"]
reason = "the held flop is cleared only by the raw bus reset, so that an address phase taken while the bus reset synchronizer still holds sq_regs is answered ERROR after release (the interface specification, section Reset); its data input is in hclk and it is read only after the synchronized release"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
reason = "the bus reset is asserted asynchronously and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "static"
from = ["u_bank*.ia_way", "u_bank*.rr_way"]
reason = "bit 2 of a bank's way number is tied low inside the bank at four ways (the bank's constant_output allowance), so the top sees a constant with no clock"

# Power on the workload's sustained traffic, not its idle tail
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[coverage.exclude]]
module = "sq_drain"
text = ["request_waited != 3'd4"]
reason = "a drain request that has waited 4 cycles is forced and always granted, so its wait count never holds at 4"
