// Macro array of a bank and its write stage. An entry lies at word
// entry mod 32 of depth entry / 32, and the three macros of a depth hold the
// address, data and byte parity columns. A write arrives at the end of Q3,
// waits in registers through Q4 and is taken by the macros at the end of Q4,
// while the read address and enable come straight from the Q4 select.

module sq_bank_array
  import sq_pkg::*;
#(
  parameter int WAYS = 4,
  localparam int ENTRIES = SETS * WAYS,
  localparam int ENTRY_W = $clog2(ENTRIES),
  localparam int DEPTH = (ENTRIES + 31) / 32
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic                           write_valid,
  input  logic                           write_insert,
  input  logic [ENTRY_W-1:0]             write_entry,
  input  logic [63:0]                    write_payload,
  input  logic                           write_poison,

  input  logic                           read_valid,
  input  logic [ENTRY_W-1:0]             read_entry,
  output logic [DEPTH-1:0][ADDR_W-1:0]   read_address,
  output logic [DEPTH-1:0][63:0]         read_data,
  output logic [DEPTH-1:0][7:0]          read_parity,

  output logic                           busy
);

  logic [DEPTH-1:0] write_depth;
  logic [7:0]       write_parity_next;
  logic [DEPTH-1:0] stage_depth;
  logic             stage_insert;
  logic [4:0]       stage_word;
  logic [63:0]      stage_payload;
  logic [7:0]       stage_parity;
  logic [45:0]      column0_data;
  logic [45:0]      column1_data;
  logic [45:0]      column2_data;
  logic [45:0]      column1_mask;
  logic [DEPTH-1:0] read_depth;

  // even byte parity, byte 0 inverted when poisoned
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_parity_next[b] = ^write_payload[8*b +: 8];
    end
    write_parity_next[0] = write_parity_next[0] ^ write_poison;
  end

  always_comb begin
    for (int d = 0; d < DEPTH; d++) begin
      write_depth[d] = write_valid && (32'(write_entry) / 32 == d);
    end
  end

  // write stage
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_depth <= '0;
    end else begin
      stage_depth <= write_depth;
    end
  end

  always_ff @(posedge clk) begin
    stage_insert <= write_insert;
    stage_word <= write_entry[4:0];
    stage_payload <= write_payload;
    stage_parity <= write_parity_next;
  end

  // column map: an insert carries the address in payload 48:0 and a data
  // write the data in payload 63:0, so the columns are plain wiring and the
  // masks keep the two kinds of write apart in column 1
  assign column0_data = stage_payload[45:0];
  assign column1_data = {stage_payload[42:0], stage_payload[48:46]};
  assign column2_data = {17'b0, stage_parity, stage_payload[63:43]};
  assign column1_mask = {{43{!stage_insert}}, {3{stage_insert}}};

  assign busy = |stage_depth;

  always_comb begin
    for (int d = 0; d < DEPTH; d++) begin
      read_depth[d] = read_valid && (32'(read_entry) / 32 == d);
    end
  end

  for (genvar d = 0; d < DEPTH; d++) begin : g_depth
    logic [45:0] column0_read;
    logic [45:0] column1_read;
    logic [45:0] column2_read;

    sq_regfile u_column0 (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (read_depth[d]),
      .read_address (read_entry[4:0]),
      .read_data    (column0_read),
      .write_enable (stage_depth[d] && stage_insert),
      .write_address(stage_word),
      .write_data   (column0_data),
      .write_mask   ({46{1'b1}})
    );

    sq_regfile u_column1 (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (read_depth[d]),
      .read_address (read_entry[4:0]),
      .read_data    (column1_read),
      .write_enable (stage_depth[d]),
      .write_address(stage_word),
      .write_data   (column1_data),
      .write_mask   (column1_mask)
    );

    // bits 45:29 of column 2 are never written
    sq_regfile u_column2 (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (read_depth[d]),
      .read_address (read_entry[4:0]),
      .read_data    (column2_read),
      .write_enable (stage_depth[d] && !stage_insert),
      .write_address(stage_word),
      .write_data   (column2_data),
      .write_mask   ({17'b0, {29{1'b1}}})
    );

    assign read_address[d] = {column1_read[2:0], column0_read};
    assign read_data[d] = {column2_read[20:0], column1_read[45:3]};
    assign read_parity[d] = column2_read[28:21];
  end

endmodule
