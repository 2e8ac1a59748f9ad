// Behavioural model of the kit's clock gate

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latched;
  reg gated;

  // The latch and the gate are one process woken by its own inputs. As an always_latch with a continuous
  // assignment, Verilator evaluated them with the flops of the clock's other branches, so a gated clock could
  // miss its edge or rise after those flops had changed.
  initial begin
    enable_latched = 1'b0;
    gated = 1'b0;
    forever begin
      @(CLK or ENA or SE);
      if (!CLK)
        enable_latched = ENA | SE;
      gated = CLK & enable_latched;
    end
  end

  assign GCLK = gated;

endmodule
