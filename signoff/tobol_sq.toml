include = ["signoff/tobol_sq.limits.toml", "signoff/tobol_sq_bumps.toml"]
design = "designs/tobol_sq.json"

[vars]
bank_views = "build/tobol_sq/abstract"

[files]
synth = "build/tobol_sq/results/asap7/tobol_sq/base/1_2_yosys.v"
odb = "build/tobol_sq/results/asap7/tobol_sq/base/6_final.odb"
gds = "build/tobol_sq/results/asap7/tobol_sq/base/6_final.gds"

[[macro]]
name = "sq_bank"
lef = "$bank_views/sq_bank.lef"
gds = "build/sq_bank/results/asap7/sq_bank/eco/6_final.gds"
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

# Power on the workload's sustained traffic, not its idle tail
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[coverage.exclude]]
module = "sq_drain"
text = ["request_waited != 3'd4"]
reason = "a drain request that has waited 4 cycles is forced and always granted, so its wait count never holds at 4"
