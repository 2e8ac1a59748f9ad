# sq_bank, scan shift (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk at 100 MHz
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable is high while shifting, so every scan flop takes SI and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file has only a typical view, so its own delays get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

# Ports
set bank_inputs [get_ports {rst_n rd_sel* ld0_* ld1_* dr_* ins_* dw_* cm_* fr_* fl_* scan_in*}]
set bank_outputs [get_ports {ia_* rk_* rr_* empty scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Top interface
# Half the shift period each way, as the top's scan ports have
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 5000 $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs
set_output_delay {*}$outside -max 5000 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs
