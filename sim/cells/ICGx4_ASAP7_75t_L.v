// Behavioural model of the kit's clock gate at drive 4, which the flow puts on the register files' clocks

module ICGx4_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  ICGx1_ASAP7_75t_L gate (
    .GCLK(GCLK),
    .ENA(ENA),
    .SE(SE),
    .CLK(CLK)
  );

endmodule
