# sq_bank, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable is low in functional mode, so neither the SI pins nor the clock gates' test enables are timed here
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file has only a typical view, so its own delays get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

# Ports
# Every input is captured by a bank register at the end of Q2, and every output comes from a register
set bank_inputs [get_ports {rst_n rd_sel* ld0_* ld1_* dr_* ins_* dw_* cm_* fr_* fl_* scan_in*}]
set bank_outputs [get_ports {ia_* rk_* rr_* empty scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Top interface
# The top's steer registers drive the inputs over a full cycle of transport, and the top's merge logic takes the
# outputs. Budgets of 680 ps leave the bank 1111 - 680 - 33 = 398 ps on each side for buffering, setup and clock to Q.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 680 $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs

# Request valids and reset
# These also open the root clock gate, whose clock pin sits near the clock port, about 300 ps ahead of the mean
# register latency. They come straight from the top's steer and reset registers, so the top delivers them within
# 450 ps, which leaves the gate's enable about 150 ps after the tree's skew.
set wake_inputs [get_ports {rst_n rd_sel* ins_valid dw_valid cm_valid fr_valid fl_valid}]
set_input_delay {*}$outside -max 450 $wake_inputs
set_output_delay {*}$outside -max 680 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs
