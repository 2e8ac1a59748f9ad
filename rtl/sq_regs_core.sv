// Core-domain side of the register block. It counts the events of each cycle into 32-bit counters behind a
// clock gate, keeps the first parity error's handle, and answers each request from the hclk side with the
// selected register held in a flop until the request falls. Errors cross to hclk as a toggle that flips again
// only after hclk has echoed the previous value, so back-to-back errors are never lost.

module sq_regs_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_rst_n,
  input  logic        scan_en,

  input  logic [1:0]  count_loads,
  input  logic [1:0]  count_forwards,
  input  logic        count_inserts,
  input  logic        count_fulls,
  input  logic        count_drains,
  input  logic        count_flushes,
  input  logic [1:0]  count_parity_errors,
  input  logic        count_protocol_errors,
  input  logic        error_log_valid,
  input  logic [11:0] error_log_handle,

  output logic        handshake_rst_n,
  input  logic        request_seen,
  input  logic [3:0]  core_index,
  output logic        acknowledge,
  output logic [31:0] read_data,
  input  logic        error_echo_seen,
  output logic        error_toggle
);

  logic [1:0]  loads_in;
  logic [1:0]  forwards_in;
  logic        inserts_in;
  logic        fulls_in;
  logic        drains_in;
  logic        flushes_in;
  logic [1:0]  parity_errors_in;
  logic        protocol_errors_in;
  logic        log_valid_in;
  logic [11:0] log_handle_in;

  logic        counter_enable;
  logic        counter_clk;
  logic [31:0] loads;
  logic [31:0] forwards;
  logic [31:0] inserts;
  logic [31:0] fulls;
  logic [31:0] drains;
  logic [31:0] flushes;
  logic [31:0] parity_errors;
  logic [31:0] protocol_errors;
  logic        log_valid;
  logic [11:0] log_handle;
  logic [31:0] selected;

  logic        error_event;
  logic        error_waiting;
  logic        error_flip;

  // event inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loads_in <= '0;
      forwards_in <= '0;
      inserts_in <= 1'b0;
      fulls_in <= 1'b0;
      drains_in <= 1'b0;
      flushes_in <= 1'b0;
      parity_errors_in <= '0;
      protocol_errors_in <= 1'b0;
      log_valid_in <= 1'b0;
      log_handle_in <= '0;
    end else begin
      loads_in <= count_loads;
      forwards_in <= count_forwards;
      inserts_in <= count_inserts;
      fulls_in <= count_fulls;
      drains_in <= count_drains;
      flushes_in <= count_flushes;
      parity_errors_in <= count_parity_errors;
      protocol_errors_in <= count_protocol_errors;
      log_valid_in <= error_log_valid;
      log_handle_in <= error_log_handle;
    end
  end

  // counter clock, open for any event and in reset
  assign counter_enable = (|loads_in) || (|forwards_in) || inserts_in || fulls_in || drains_in || flushes_in
                          || (|parity_errors_in) || protocol_errors_in || log_valid_in || !rst_n;

  sq_clock_gate u_counter_gate (
    .clk(clk),
    .enable(counter_enable),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  // counters and error log
  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      loads <= '0;
      forwards <= '0;
      inserts <= '0;
      fulls <= '0;
      drains <= '0;
      flushes <= '0;
      parity_errors <= '0;
      protocol_errors <= '0;
      log_valid <= 1'b0;
      log_handle <= '0;
    end else begin
      loads <= loads + 32'(loads_in);
      forwards <= forwards + 32'(forwards_in);
      inserts <= inserts + 32'(inserts_in);
      fulls <= fulls + 32'(fulls_in);
      drains <= drains + 32'(drains_in);
      flushes <= flushes + 32'(flushes_in);
      parity_errors <= parity_errors + 32'(parity_errors_in);
      protocol_errors <= protocol_errors + 32'(protocol_errors_in);
      if (log_valid_in && !log_valid) begin
        log_valid <= 1'b1;
        log_handle <= log_handle_in;
      end
    end
  end

  // register select
  always_comb begin
    case (core_index)
      4'd4: selected = loads;
      4'd5: selected = forwards;
      4'd6: selected = inserts;
      4'd7: selected = fulls;
      4'd8: selected = drains;
      4'd9: selected = flushes;
      4'd10: selected = parity_errors;
      4'd11: selected = protocol_errors;
      4'd12: selected = {log_valid, 19'd0, log_handle};
      default: selected = '0;
    endcase
  end

  // acknowledge, cleared by either reset
  assign handshake_rst_n = rst_n && bus_rst_n;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // The read data has no reset, so that a core reset can never change it while hclk samples it.
  always_ff @(posedge clk) begin
    if (request_seen && !acknowledge) begin
      read_data <= selected;
    end
  end

  // error toggle towards hclk
  assign error_event = (|parity_errors_in) || protocol_errors_in;
  assign error_flip = (error_waiting || error_event) && (error_toggle == error_echo_seen);

  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      error_waiting <= 1'b0;
      error_toggle <= 1'b0;
    end else begin
      error_waiting <= (error_waiting || error_event) && !error_flip;
      if (error_flip) begin
        error_toggle <= !error_toggle;
      end
    end
  end

endmodule
