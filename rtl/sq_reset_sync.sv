// Reset synchronizer, asserted asynchronously and released after two edges

module sq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // QN of the first stage is high in reset and low after the first edge
  logic sync_stage1_n;

  DFFASRHQNx1_ASAP7_75t_L sync_stage1 (
    .QN(sync_stage1_n),
    .D(1'b1),
    .RESETN(rst_n_in),
    .SETN(1'b1),
    .CLK(clk)
  );

  // second stage set in reset, so its QN is the active-low output
  DFFASRHQNx1_ASAP7_75t_L sync_stage2 (
    .QN(rst_n_out),
    .D(sync_stage1_n),
    .RESETN(1'b1),
    .SETN(rst_n_in),
    .CLK(clk)
  );

endmodule
