module withdrawn_macro (clk, address, data);
  input clk;
  input [5:0] address;
  output [63:0] data;

  fakeregfile_64x64 \u_store.u_macro  (
    .rclk(clk),
    .raddr_in(address),
    .rdata_out(data)
  );
endmodule
