// AHB-Lite slave of the register block in the hclk domain. It holds CTRL and ERROR_PENDING, answers the hclk
// registers with no wait state, and sends each core-domain access to the core side by a four-phase request and
// acknowledge, or answers it ERROR while the core is seen in reset. An address phase taken while the block is
// still held by its reset synchronizer is kept in a flop that only hresetn clears and is answered ERROR after release.

module sq_regs_bus (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        core_rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  output logic        inject_parity,
  output logic        handshake_rst_n,
  output logic        request,
  output logic [3:0]  core_index,
  input  logic        acknowledge_seen,
  input  logic [31:0] core_read_data,
  input  logic        error_toggle_seen,
  output logic        error_toggle_last
);

  logic        core_reset_seen;
  logic        held;
  logic        held_next;
  logic        accept;
  logic [9:0]  word;
  logic        select_ctrl;
  logic        select_status;
  logic        select_clear;
  logic        select_core;
  logic        core_wait;
  logic        core_write;
  logic        error_first;
  logic        write_pending;
  logic        write_ctrl;
  logic        write_clear;
  logic [1:0]  ctrl;
  logic [1:0]  ctrl_next;
  logic        error_pending;
  logic        error_pending_next;
  logic        error_set;
  logic        error_clear;
  logic [31:0] read_value;
  logic        ready_register;
  logic        irq_register;

  // core reset as seen from hclk
  // The synchronizer output falls asynchronously, so one more flop gives every decision below the same value.
  always_ff @(posedge clk) begin
    core_reset_seen <= !core_rst_n;
  end

  assign handshake_rst_n = rst_n && !core_reset_seen;

  // address phase and decode
  assign accept = hsel && htrans[1] && hready;
  assign word = haddr[11:2];
  assign select_ctrl = word == 10'd0;
  assign select_status = word == 10'd1;
  assign select_clear = word == 10'd2;
  assign select_core = (word >= 10'd4) && (word <= 10'd12);

  // transfer taken during the internal reset
  assign held_next = !rst_n && (held || accept);

  sq_regs_held_flop u_held (
    .clk(clk),
    .clear_n(hresetn),
    .d(held_next),
    .q(held)
  );

  // register writes at the end of their data phase
  assign error_clear = write_pending && write_clear && hwdata[0];
  assign error_set = error_toggle_seen != error_toggle_last;

  always_comb begin
    ctrl_next = ctrl;
    if (write_pending && write_ctrl) begin
      ctrl_next = hwdata[1:0];
    end
  end

  assign error_pending_next = error_set || (error_pending && !error_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= '0;
      error_pending <= 1'b0;
      error_toggle_last <= 1'b0;
      irq_register <= 1'b0;
    end else begin
      ctrl <= ctrl_next;
      error_pending <= error_pending_next;
      error_toggle_last <= error_toggle_seen;
      irq_register <= error_pending_next && ctrl_next[1];
    end
  end

  assign inject_parity = ctrl[0];

  // read data of the hclk registers
  always_comb begin
    read_value = '0;
    if (select_ctrl) begin
      read_value[1:0] = ctrl_next;
    end
    if (select_status) begin
      read_value[1:0] = {error_pending_next, core_reset_seen};
    end
  end

  // data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_register <= !held_next;
      hresp <= 1'b0;
      hrdata <= '0;
      core_wait <= 1'b0;
      core_write <= 1'b0;
      error_first <= 1'b0;
      write_pending <= 1'b0;
      write_ctrl <= 1'b0;
      write_clear <= 1'b0;
    end else begin
      write_pending <= 1'b0;

      if (held) begin
        error_first <= 1'b1;
        hresp <= 1'b1;
        ready_register <= 1'b0;
      end else if (error_first) begin
        error_first <= 1'b0;
        ready_register <= 1'b1;
      end else if (core_wait) begin
        if (core_reset_seen) begin
          core_wait <= 1'b0;
          error_first <= 1'b1;
          hresp <= 1'b1;
        end else if (request && acknowledge_seen) begin
          core_wait <= 1'b0;
          ready_register <= 1'b1;
          if (!core_write) begin
            hrdata <= core_read_data;
          end
        end
      end else begin
        // idle, single-cycle data phase or last error cycle
        hresp <= 1'b0;
        ready_register <= 1'b1;
        if (accept) begin
          if (select_core && core_reset_seen) begin
            error_first <= 1'b1;
            hresp <= 1'b1;
            ready_register <= 1'b0;
          end else if (select_core) begin
            core_wait <= 1'b1;
            core_write <= hwrite;
            ready_register <= 1'b0;
          end else begin
            write_pending <= hwrite;
            write_ctrl <= select_ctrl;
            write_clear <= select_clear;
            if (!hwrite) begin
              hrdata <= read_value;
            end
          end
        end
      end
    end
  end

  // AHB-Lite wants hreadyout high for as long as hresetn is low, so the synchronized reset forces it high from
  // the edge that the pin falls. An address phase taken while the synchronizer still holds the block sets held,
  // which pulls its data phase low until the ERROR response.
  assign hreadyout = (ready_register || !rst_n) && !held;

  assign irq = irq_register && rst_n;

  // register index held for the core side
  always_ff @(posedge clk) begin
    if (accept && select_core) begin
      core_index <= haddr[5:2];
    end
  end

  // four-phase request, raised a cycle after the index and once the last acknowledge has fallen
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request <= 1'b0;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end else if (core_wait && !acknowledge_seen) begin
      request <= 1'b1;
    end
  end

endmodule
