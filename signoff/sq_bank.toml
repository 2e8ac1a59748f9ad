include = "signoff/sq_bank.limits.toml"
design = "designs/sq_bank.json"

# The final database is the slew step's on the routed base; -D variant=base judges the base (mk/eco.mk)
[vars]
variant = "eco2"

[files]
synth = "build/sq_bank/results/asap7/sq_bank/base/1_2_yosys.v"
odb = "build/sq_bank/results/asap7/sq_bank/$variant/6_final.odb"
gds = "build/sq_bank/results/asap7/sq_bank/$variant/6_final.gds"

[[macro]]
name = "fakeregfile_32x46"
lef = "build/release/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "build/release/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["sim/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/sq_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sq_bank_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties the scan outputs low"

# Bank port budgets: the top's steer registers and merge logic take 680 ps of each cycle across the boundary,
# leaving the bank 398 ps on each side (constraints/sq_bank_func.sdc derives them). The request valids and the
# reset also open the root clock gate, so the top delivers them within 450 ps.
[[timing.port]]
name = ["scan_in*", "ld0_*", "ld1_*", "dr_*", "ins_addr*", "ins_mask*", "ins_age*", "ins_set*", "ins_ptag*",
        "ins_fidx*", "dw_set*", "dw_way*", "dw_generation*", "dw_data*", "dw_poison*", "cm_set*", "cm_way*",
        "cm_generation*", "cm_sequence*", "fr_set*", "fr_way*", "fl_age*", "ia_*", "rk_*", "rr_*", "empty",
        "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["rst_n", "rd_sel*", "ins_valid", "dw_valid", "cm_valid", "fr_valid", "fl_valid"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["clk", "scan_en"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Power on the workload's sustained traffic, not its idle tail
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Way numbers
[[allow]]
what = "constant_output"
names = ["ia_way[2]", "rr_way[2]"]
reason = "a way number is three bits wide for up to six ways, and with the planned four ways its top bit is always 0"
