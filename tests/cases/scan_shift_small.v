// Two short chains in the netlist style of the flow, one through a clock gate and a level of hierarchy

module scan_small_part (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;

 wire gated;
 wire part_first;
 wire part_second;

 ICGx1_ASAP7_75t_L u_gate (.CLK(clk),
    .ENA(1'b0),
    .GCLK(gated),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_L u_part_first (.CLK(gated),
    .D(1'b0),
    .QN(part_first),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx2_ASAP7_75t_SL u_part_second (.CLK(gated),
    .D(1'b1),
    .QN(part_second),
    .SE(scan_en),
    .SI(part_first));
 INVx1_ASAP7_75t_L u_part_inverter (.A(part_second),
    .Y(scan_out));
endmodule

module scan_small (clk,
    data,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input data;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire reset_held;
 wire enabled_data;
 wire link_first;
 wire link_second;
 wire link_third;

 DFFASRHQNx1_ASAP7_75t_L u_reset_sync (.CLK(clk),
    .D(1'b1),
    .QN(reset_held),
    .RESETN(rst_n),
    .SETN(1'b1));
 NOR2x1_ASAP7_75t_L u_enable (.A(reset_held),
    .B(data),
    .Y(enabled_data));
 SDFHx1_ASAP7_75t_L u_first (.CLK(clk),
    .D(enabled_data),
    .QN(link_first),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L u_second (.CLK(clk),
    .D(link_first),
    .QN(link_second),
    .SE(scan_en),
    .SI(link_first));
 SDFHx1_ASAP7_75t_L u_third (.CLK(clk),
    .D(link_second),
    .QN(link_third),
    .SE(scan_en),
    .SI(link_second));
 BUFx2_ASAP7_75t_L u_output (.A(link_third),
    .Y(scan_out[0]));
 scan_small_part u_part (.clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out(scan_out[1]));
endmodule
