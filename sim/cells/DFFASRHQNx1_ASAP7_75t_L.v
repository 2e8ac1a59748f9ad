// Behavioural model of the kit's flop with asynchronous clear and set

module DFFASRHQNx1_ASAP7_75t_L (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D;
  input RESETN;
  input SETN;
  input CLK;

  // Set wins over reset, as in the kit's table. Releasing SETN while RESETN is still low takes effect
  // only at the next clock edge here, which the project's netlists never do.
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;
  end

endmodule
