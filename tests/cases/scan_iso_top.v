// Top of the scan isolation cases: chains through two blocks, one through a top flop and one straight to its output

module scan_iso_top (clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [3:0] data_in;
 output [3:0] data_out;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire se_top;
 wire chain_a_in;
 wire chain_c_in;
 wire block0_out0;
 wire block0_out1;
 wire block1_out0;
 wire top_qn;
 wire \u_regs.capture_n ;

 BUFx4_ASAP7_75t_L u_se_root (.A(scan_en),
    .Y(se_top));
 BUFx2_ASAP7_75t_L u_chain_a (.A(scan_in[0]),
    .Y(chain_a_in));
 BUFx2_ASAP7_75t_L u_chain_c (.A(scan_in[2]),
    .Y(chain_c_in));
 scan_iso_block u_block0 (.clk(clk),
    .scan_en(se_top),
    .data_in(data_in[1:0]),
    .data_out({data_out[1],
    data_out[0]}),
    .scan_in({scan_in[1],
    chain_a_in}),
    .scan_out({block0_out1,
    block0_out0}));
 scan_iso_block u_block1 (.clk(clk),
    .scan_en(se_top),
    .data_in({data_in[3],
    data_in[2]}),
    .data_out(),
    .scan_in({chain_c_in,
    block0_out1}),
    .scan_out({scan_out[2],
    block1_out0}));
 SDFHx1_ASAP7_75t_L \u_regs.capture$_DFF_P_  (.CLK(clk),
    .D(data_in[3]),
    .QN(\u_regs.capture_n ),
    .SE(se_top),
    .SI(block0_out0));
 BUFx2_ASAP7_75t_L u_scan_out0 (.A(\u_regs.capture_n ),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L u_bypass (.A(scan_in[3]),
    .Y(scan_out[3]));
 assign scan_out[1] = block1_out0;
 assign data_out[3] = 1'b0;
 assign data_out[2] = top_qn;
 INVx1_ASAP7_75t_L u_data_invert (.A(\u_regs.capture_n ),
    .Y(top_qn));
endmodule
