# tobol_sq, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Scan enable is low in functional mode, so the shift paths and the clock gates' test enables are not timed here
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file inside the banks has only a typical view, so its own delays get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port groups
set resets [get_ports {core_rst_n hresetn}]
# The last scan chain runs on hclk, so its ports go with the bus
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[19]}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq scan_out[19]}]
set commit_inputs [get_ports {commit_valid commit_handle[*] flush_valid flush_age[*]}]
set drain_outputs [get_ports {drain_valid drain_addr[*] drain_mask[*] drain_data[*] drain_error}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {[string match h* $name] || $name in {core_rst_n scan_en scan_in\[19\]} || [string match commit_* $name] || [string match flush_* $name]} {
    continue
  }
  lappend core_inputs $port
}
set core_outputs {}
foreach port [all_outputs] {
  set name [get_name $port]
  if {[string match h* $name] || $name in {irq scan_out\[19\]} || [string match drain_* $name]} {
    continue
  }
  lappend core_outputs $port
}

# core_clk interfaces
# Load, store, result and ready ports take 500 ps in and 555 ps out, commit and flush 610 ps in, drain 445 ps out
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max 610 $commit_inputs
set_input_delay {*}$core_outside -min 0 $commit_inputs
set_output_delay {*}$core_outside -max 555 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max 445 $drain_outputs
set_output_delay {*}$core_outside -min 0 $drain_outputs

# Scan outputs
# With scan_en low, the chains' last flops hold functional state and no tester samples scan_out, so the ports
# keep only their hold check here. Their setup budget applies in the shift mode, where the chains move.
set_false_path -setup -to [get_ports scan_out*]

# Scan inputs
# With scan_en low every scan flop takes D, and scan_in reaches only scan inputs and scan_out (make
# check-scan-isolation proves both on the final netlists), so no tester value is sampled here. In flat timing of
# run top-8, scan_in[10] into u_bank5's scan flop took 272 ps more than the cycle through the top's wire and the
# bank's hold buffer. The shift mode keeps the input budget.
set_false_path -setup -from [get_ports scan_in*]

# AHB-Lite on hclk
set bus_outside [at_mean_arrival hclk]
set_input_delay {*}$bus_outside -max 2000 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 2000 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# Crossings between hclk and core_clk
# The clocks are asynchronous. Every signal from hclk to core_clk passes a two-stage synchronizer or is data held
# stable by a synchronized request, so it is bounded to one core cycle without the tree's latency.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# The same bound back, for the acknowledge, the read data it qualifies and the error toggle
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The clocks are asynchronous, so a hold check from hclk to core_clk has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check from core_clk to hclk has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Resets
# core_rst_n and hresetn are asserted asynchronously and reach only the asynchronous pins of the reset
# synchronizers and of the bus error flop, so each is bounded to one core cycle without the tree's latency
set_max_delay 1111 -ignore_clock_latency -from $resets
# The reset pins have no clock and their release is synchronized inside, so no hold check applies
set_false_path -hold -from $resets
