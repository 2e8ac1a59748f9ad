// Flop cleared asynchronously by the bus reset pin alone

module sq_regs_held_flop (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  // The cell keeps the inverted input and its set pin pulls QN low, so clear_n clears q.
  DFFASRHQNx1_ASAP7_75t_L held_flop (
    .QN(q),
    .D(!d),
    .RESETN(1'b1),
    .SETN(clear_n),
    .CLK(clk)
  );

endmodule
