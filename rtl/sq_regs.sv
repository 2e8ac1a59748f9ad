// Register block of the store queue. The AHB-Lite slave and the control and status registers run on hclk, the
// counters and the error log on core_clk, and every signal between the two passes a synchronizer or is data
// qualified by one. Each side sees the other side's reset through a synchronizer of its own, so either reset
// clears both ends of the request and acknowledge pair and no access can hang.

module sq_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,
  input  logic        scan_en,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_sync_n,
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
  output logic        inject_parity
);

  logic        bus_rst_n;
  logic        core_rst_bus_n;
  logic        bus_rst_core_n;
  logic        bus_handshake_rst_n;
  logic        core_handshake_rst_n;
  logic        request;
  logic        request_seen;
  logic [3:0]  core_index;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic [31:0] core_read_data;
  logic        error_toggle;
  logic        error_toggle_seen;
  logic        error_toggle_last;
  logic        error_echo_seen;
  logic        inject_parity_bus;

  // resets
  sq_reset_sync u_bus_reset_sync (
    .clk(hclk),
    .rst_n_in(hresetn),
    .rst_n_out(bus_rst_n)
  );

  sq_reset_sync u_core_reset_bus_sync (
    .clk(hclk),
    .rst_n_in(core_rst_n),
    .rst_n_out(core_rst_bus_n)
  );

  sq_reset_sync u_bus_reset_core_sync (
    .clk(core_clk),
    .rst_n_in(hresetn),
    .rst_n_out(bus_rst_core_n)
  );

  // hclk side
  sq_regs_bus u_bus (
    .clk(hclk),
    .rst_n(bus_rst_n),
    .hresetn(hresetn),
    .core_rst_n(core_rst_bus_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .inject_parity(inject_parity_bus),
    .handshake_rst_n(bus_handshake_rst_n),
    .request(request),
    .core_index(core_index),
    .acknowledge_seen(acknowledge_seen),
    .core_read_data(core_read_data),
    .error_toggle_seen(error_toggle_seen),
    .error_toggle_last(error_toggle_last)
  );

  // core side
  sq_regs_core u_core (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .bus_rst_n(bus_rst_core_n),
    .scan_en(scan_en),
    .count_loads(count_loads),
    .count_forwards(count_forwards),
    .count_inserts(count_inserts),
    .count_fulls(count_fulls),
    .count_drains(count_drains),
    .count_flushes(count_flushes),
    .count_parity_errors(count_parity_errors),
    .count_protocol_errors(count_protocol_errors),
    .error_log_valid(error_log_valid),
    .error_log_handle(error_log_handle),
    .handshake_rst_n(core_handshake_rst_n),
    .request_seen(request_seen),
    .core_index(core_index),
    .acknowledge(acknowledge),
    .read_data(core_read_data),
    .error_echo_seen(error_echo_seen),
    .error_toggle(error_toggle)
  );

  // crossings
  sq_sync u_request_sync (
    .clk(core_clk),
    .rst_n(core_handshake_rst_n),
    .data_in(request),
    .data_out(request_seen)
  );

  sq_sync u_acknowledge_sync (
    .clk(hclk),
    .rst_n(bus_handshake_rst_n),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  sq_sync u_error_toggle_sync (
    .clk(hclk),
    .rst_n(bus_rst_n),
    .data_in(error_toggle),
    .data_out(error_toggle_seen)
  );

  sq_sync u_error_echo_sync (
    .clk(core_clk),
    .rst_n(bus_rst_core_n),
    .data_in(error_toggle_last),
    .data_out(error_echo_seen)
  );

  sq_sync u_inject_sync (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .data_in(inject_parity_bus),
    .data_out(inject_parity)
  );

endmodule
