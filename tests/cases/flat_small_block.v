// Block of the flat timing cases: one register-to-register path behind a clock buffer

module flat_small_block (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire clock_local;
 wire captured;
 wire inverted;

 BUFx4_ASAP7_75t_L u_clock_buffer (.A(clk),
    .Y(clock_local));
 SDFHx1_ASAP7_75t_L u_capture (.CLK(clock_local),
    .D(data_in),
    .QN(captured),
    .SE(1'b0),
    .SI(1'b0));
 INVx1_ASAP7_75t_L u_inverter (.A(captured),
    .Y(inverted));
 SDFHx1_ASAP7_75t_L u_launch (.CLK(clock_local),
    .D(inverted),
    .QN(data_out),
    .SE(1'b0),
    .SI(1'b0));
endmodule
