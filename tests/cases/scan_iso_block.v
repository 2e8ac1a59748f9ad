// Block of the scan isolation cases: two chains, scan_en through a buffer and a pair of inverters

module scan_iso_block (clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] data_in;
 output [1:0] data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire se_buffered;
 wire se_n;
 wire se_local;
 wire gated_clk;
 wire si_held;
 wire q0_n;
 wire q1_n;
 wire q2_n;
 wire q2;
 wire \u_core.state_n[3] ;
 wire [1:0] next;
 wire port_net_scan_out_1_;

 BUFx2_ASAP7_75t_L u_se_buffer (.A(scan_en),
    .Y(se_buffered));
 INVx1_ASAP7_75t_L u_se_invert (.A(se_buffered),
    .Y(se_n));
 INVx2_ASAP7_75t_L u_se_local (.A(se_n),
    .Y(se_local));
 ICGx1_ASAP7_75t_L \u_core.u_gate  (.CLK(clk),
    .ENA(data_in[0]),
    .SE(se_local),
    .GCLK(gated_clk));
 HB1xp67_ASAP7_75t_L u_hold (.A(scan_in[0]),
    .Y(si_held));
 SDFHx1_ASAP7_75t_L \u_core.state[0]$_DFF_P_  (.CLK(gated_clk),
    .D(data_in[0]),
    .QN(q0_n),
    .SE(se_buffered),
    .SI(si_held));
 SDFHx1_ASAP7_75t_L \u_core.state[1]$_DFF_P_  (.CLK(gated_clk),
    .D(next[1]),
    .QN(q1_n),
    .SE(se_local),
    .SI(q0_n));
 NAND2x1_ASAP7_75t_L u_next (.A(data_in[1]),
    .B(q0_n),
    .Y(next[1]));
 SDFHx1_ASAP7_75t_L \u_core.state[2]$_DFF_P_  (.CLK(clk),
    .D(next[1]),
    .QN(q2_n),
    .SE(se_local),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_L u_chain_invert (.A(q2_n),
    .Y(q2));
 SDFHx1_ASAP7_75t_L \u_core.state[3]$_DFF_P_  (.CLK(clk),
    .D(1'b0),
    .QN(\u_core.state_n[3] ),
    .SE(se_local),
    .SI(q2));
 BUFx2_ASAP7_75t_L port_buffer_scan_out_1_ (.A(\u_core.state_n[3] ),
    .Y(port_net_scan_out_1_));
 BUFx2_ASAP7_75t_L u_data_out (.A(q1_n),
    .Y(data_out[0]));
 assign data_out[1] = q2_n;
 assign scan_out[0] = q1_n;
 assign scan_out[1] = port_net_scan_out_1_;
endmodule
