// Four-state check that no control output is unknown once both resets have acted
`timescale 1ns / 1ps
module xprop_tb;
  reg         core_clk;
  reg         core_rst_n;
  reg         ldq0_valid;
  wire        ldq0_ready;
  reg  [48:0] ldq0_addr;
  reg  [7:0]  ldq0_mask;
  reg  [9:0]  ldq0_age;
  reg  [6:0]  ldq0_tag;
  wire        ldr0_valid;
  reg         ldr0_ready;
  wire [63:0] ldr0_data;
  wire [7:0]  ldr0_mask;
  wire [2:0]  ldr0_status;
  wire [6:0]  ldr0_tag;
  reg         ldq1_valid;
  wire        ldq1_ready;
  reg  [48:0] ldq1_addr;
  reg  [7:0]  ldq1_mask;
  reg  [9:0]  ldq1_age;
  reg  [6:0]  ldq1_tag;
  wire        ldr1_valid;
  reg         ldr1_ready;
  wire [63:0] ldr1_data;
  wire [7:0]  ldr1_mask;
  wire [2:0]  ldr1_status;
  wire [6:0]  ldr1_tag;
  reg         sti_valid;
  wire        sti_ready;
  reg  [48:0] sti_addr;
  reg  [7:0]  sti_mask;
  reg  [9:0]  sti_age;
  wire        sth_valid;
  wire [11:0] sth_handle;
  wire [1:0]  sth_status;
  reg         std_valid;
  wire        std_ready;
  reg  [11:0] std_handle;
  reg  [63:0] std_data;
  reg         commit_valid;
  wire        commit_ready;
  reg  [11:0] commit_handle;
  reg         flush_valid;
  wire        flush_ready;
  reg  [9:0]  flush_age;
  wire        drain_valid;
  reg         drain_ready;
  wire [48:0] drain_addr;
  wire [7:0]  drain_mask;
  wire [63:0] drain_data;
  wire        drain_error;
  reg         hclk;
  reg         hresetn;
  reg         hsel;
  reg  [11:0] haddr;
  reg  [1:0]  htrans;
  reg         hwrite;
  reg  [2:0]  hsize;
  reg  [31:0] hwdata;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;
  wire        irq;
  reg         scan_en;
  reg  [19:0] scan_in;
  wire [19:0] scan_out;

  tobol_sq dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ldq0_valid    (ldq0_valid),
    .ldq0_ready    (ldq0_ready),
    .ldq0_addr     (ldq0_addr),
    .ldq0_mask     (ldq0_mask),
    .ldq0_age      (ldq0_age),
    .ldq0_tag      (ldq0_tag),
    .ldr0_valid    (ldr0_valid),
    .ldr0_ready    (ldr0_ready),
    .ldr0_data     (ldr0_data),
    .ldr0_mask     (ldr0_mask),
    .ldr0_status   (ldr0_status),
    .ldr0_tag      (ldr0_tag),
    .ldq1_valid    (ldq1_valid),
    .ldq1_ready    (ldq1_ready),
    .ldq1_addr     (ldq1_addr),
    .ldq1_mask     (ldq1_mask),
    .ldq1_age      (ldq1_age),
    .ldq1_tag      (ldq1_tag),
    .ldr1_valid    (ldr1_valid),
    .ldr1_ready    (ldr1_ready),
    .ldr1_data     (ldr1_data),
    .ldr1_mask     (ldr1_mask),
    .ldr1_status   (ldr1_status),
    .ldr1_tag      (ldr1_tag),
    .sti_valid     (sti_valid),
    .sti_ready     (sti_ready),
    .sti_addr      (sti_addr),
    .sti_mask      (sti_mask),
    .sti_age       (sti_age),
    .sth_valid     (sth_valid),
    .sth_handle    (sth_handle),
    .sth_status    (sth_status),
    .std_valid     (std_valid),
    .std_ready     (std_ready),
    .std_handle    (std_handle),
    .std_data      (std_data),
    .commit_valid  (commit_valid),
    .commit_ready  (commit_ready),
    .commit_handle (commit_handle),
    .flush_valid   (flush_valid),
    .flush_ready   (flush_ready),
    .flush_age     (flush_age),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_addr    (drain_addr),
    .drain_mask    (drain_mask),
    .drain_data    (drain_data),
    .drain_error   (drain_error),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  integer checks;
  integer unknown;
  reg     judging;

  initial core_clk = 1'b0;
  always #0.5555 core_clk = ~core_clk;
  initial hclk = 1'b0;
  always #2.0 hclk = ~hclk;

  // Every valid, ready, response and interrupt output
  wire [15:0] control = {ldq0_ready, ldq1_ready, ldr0_valid, ldr1_valid, sti_ready, sth_valid, std_ready,
                         commit_ready, flush_ready, drain_valid, drain_error, hreadyout, hresp, irq,
                         sth_status};

  always @(posedge core_clk or posedge hclk) begin
    if (judging) begin
      checks = checks + 1;
      if (^control === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("XPROP unknown at %0t ns: ldq %b%b ldr %b%b sti %b sth %b std %b commit %b flush %b drain %b/%b ahb %b/%b irq %b status %b",
                   $time, ldq0_ready, ldq1_ready, ldr0_valid, ldr1_valid, sti_ready, sth_valid, std_ready,
                   commit_ready, flush_ready, drain_valid, drain_error, hreadyout, hresp, irq, sth_status);
      end
    end
  end

  task core_cycles(input integer n);
    repeat (n) @(posedge core_clk);
  endtask

  initial begin
    checks = 0;
    unknown = 0;
    judging = 1'b0;
    {ldq0_valid, ldq1_valid, sti_valid, std_valid, commit_valid, flush_valid} = 6'b0;
    {ldr0_ready, ldr1_ready, drain_ready} = 3'b111;
    {ldq0_addr, ldq0_mask, ldq0_age, ldq0_tag} = {49'h0, 8'hFF, 10'd0, 7'd0};
    {ldq1_addr, ldq1_mask, ldq1_age, ldq1_tag} = {49'h0, 8'hFF, 10'd0, 7'd0};
    {sti_addr, sti_mask, sti_age} = {49'h0, 8'hFF, 10'd0};
    {std_handle, std_data} = {12'h0, 64'h0};
    commit_handle = 12'h0;
    flush_age = 10'd0;
    {hsel, haddr, htrans, hwrite, hsize, hwdata} = {1'b0, 12'h0, 2'b00, 1'b0, 3'd2, 32'h0};
    scan_en = 1'b0;
    scan_in = 20'h0;
    core_rst_n = 1'b1;
    hresetn = 1'b1;

    // Both resets, unless the check is shown failing on purpose
    #0.2;
    if (!$test$plusargs("skip_reset")) begin
      core_rst_n = 1'b0;
      hresetn = 1'b0;
    end
    #20.3;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    judging = 1'b1;
    core_cycles(20);

    // A little traffic: insert, data, query, commit, drain
    @(negedge core_clk);
    sti_valid = 1'b1;
    sti_addr = 49'h1234_5678;
    sti_age = 10'd5;
    @(negedge core_clk);
    sti_valid = 1'b0;
    wait (sth_valid === 1'b1);
    @(negedge core_clk);
    std_valid = 1'b1;
    std_handle = sth_handle;
    std_data = 64'h0123_4567_89AB_CDEF;
    commit_handle = sth_handle;
    @(negedge core_clk);
    std_valid = 1'b0;
    core_cycles(4);
    @(negedge core_clk);
    ldq0_valid = 1'b1;
    ldq0_addr = 49'h1234_5678;
    ldq0_age = 10'd6;
    ldq1_valid = 1'b1;
    ldq1_addr = 49'h8765_4321;
    ldq1_age = 10'd7;
    @(negedge core_clk);
    ldq0_valid = 1'b0;
    ldq1_valid = 1'b0;
    commit_valid = 1'b1;
    @(negedge core_clk);
    commit_valid = 1'b0;
    flush_valid = 1'b1;
    flush_age = 10'd8;
    @(negedge core_clk);
    flush_valid = 1'b0;
    core_cycles(30);

    // Register read across the clocks
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 12'h010;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (20) @(posedge hclk);
    core_cycles(10);

    if (checks == 0) $display("XPROP no sample was judged");
    $display("XPROP %0d samples, %0d with an unknown control output", checks, unknown);
    if (unknown == 0 && checks != 0) $display("XPROP PASS");
    else $display("XPROP FAIL");
    $finish;
  end

  initial begin
    #20000;
    $display("XPROP time-out");
    $display("XPROP FAIL");
    $finish;
  end
endmodule
