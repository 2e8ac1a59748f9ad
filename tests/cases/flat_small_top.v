// Top of the flat timing cases: the second block's clock arrives late through a chain of delay cells

module flat_small (core_clk,
    data_in,
    data_out);
 input core_clk;
 input data_in;
 output data_out;

 wire delayed_0;
 wire delayed_1;
 wire delayed_2;
 wire delayed_3;
 wire link;

 HB4xp67_ASAP7_75t_L u_delay_0 (.A(core_clk),
    .Y(delayed_0));
 HB4xp67_ASAP7_75t_L u_delay_1 (.A(delayed_0),
    .Y(delayed_1));
 HB4xp67_ASAP7_75t_L u_delay_2 (.A(delayed_1),
    .Y(delayed_2));
 HB4xp67_ASAP7_75t_L u_delay_3 (.A(delayed_2),
    .Y(delayed_3));
 flat_small_block u_block0 (.clk(core_clk),
    .data_in(data_in),
    .data_out(link));
 flat_small_block u_block1 (.clk(delayed_3),
    .data_in(link),
    .data_out(data_out));
endmodule
