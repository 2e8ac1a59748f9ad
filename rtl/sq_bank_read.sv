// Q5 of a bank: the macro word of the selected entry is checked against the
// request and turned into a result. A load with data compares the full
// address, checks the parity of the bytes that it forwards and takes its
// status in the specified order, and a drain read returns the store with ok,
// replay, stale or parity. Everything enters from the end of Q4 and leaves from the rr_*
// registers at the end of Q5.

module sq_bank_read
  import sq_pkg::*;
#(
  parameter int WAYS = 4,
  localparam int ENTRIES = SETS * WAYS,
  localparam int DEPTH = (ENTRIES + 31) / 32,
  localparam int DEPTH_W = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic                         clk,
  input  logic                         reset,

  input  logic                         select_valid,
  input  logic                         select_drain,
  input  logic                         select_port,
  input  logic [2:0]                   select_slot,
  input  logic [ADDR_W-1:0]            select_address,
  input  logic                         select_hit,
  input  logic                         select_data_valid,
  input  logic [7:0]                   select_mask,
  input  logic                         select_cover,
  input  logic                         select_committed,
  input  logic [SEQ_W-1:0]             select_sequence,
  input  logic [AGE_W-1:0]             select_age,
  input  logic [2:0]                   select_way,
  input  logic                         select_generation,
  input  logic [DEPTH_W-1:0]           select_depth,

  input  logic [DEPTH-1:0][ADDR_W-1:0] read_address,
  input  logic [DEPTH-1:0][63:0]       read_data,
  input  logic [DEPTH-1:0][7:0]        read_parity,

  output logic                         rr_valid,
  output logic                         rr_drain,
  output logic                         rr_port,
  output logic [2:0]                   rr_slot,
  output logic [2:0]                   rr_status,
  output logic [63:0]                  rr_data,
  output logic [7:0]                   rr_mask,
  output logic [ADDR_W-1:0]            rr_addr,
  output logic                         rr_hit,
  output logic                         rr_committed,
  output logic [SEQ_W-1:0]             rr_sequence,
  output logic [AGE_W-1:0]             rr_age,
  output logic [2:0]                   rr_way,
  output logic                         rr_generation,

  output logic                         busy
);

  logic               q5_valid;
  logic               q5_drain;
  logic               q5_port;
  logic [2:0]         q5_slot;
  logic [ADDR_W-1:0]  q5_address;
  logic               q5_hit;
  logic               q5_data_valid;
  logic [7:0]         q5_mask;
  logic               q5_cover;
  logic               q5_committed;
  logic [SEQ_W-1:0]   q5_sequence;
  logic [AGE_W-1:0]   q5_age;
  logic [2:0]         q5_way;
  logic               q5_generation;
  logic [DEPTH_W-1:0] q5_depth;

  logic [ADDR_W-1:0]  word_address;
  logic [63:0]        word_data;
  logic [7:0]         word_parity;
  logic               address_match;
  logic [7:0]         byte_error;
  logic               parity_error;
  logic               show;
  logic [7:0]         result_mask;
  logic [63:0]        result_data;
  logic [2:0]         result_status;

  // Q4 to Q5
  always_ff @(posedge clk) begin
    if (reset) begin
      q5_valid <= 1'b0;
    end else begin
      q5_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    q5_drain <= select_drain;
    q5_port <= select_port;
    q5_slot <= select_slot;
    q5_address <= select_address;
    q5_hit <= select_hit;
    q5_data_valid <= select_data_valid;
    q5_mask <= select_mask;
    q5_cover <= select_cover;
    q5_committed <= select_committed;
    q5_sequence <= select_sequence;
    q5_age <= select_age;
    q5_way <= select_way;
    q5_generation <= select_generation;
    q5_depth <= select_depth;
  end

  assign busy = q5_valid || rr_valid;

  // depth mux
  always_comb begin
    word_address = read_address[0];
    word_data = read_data[0];
    word_parity = read_parity[0];
    for (int d = 1; d < DEPTH; d++) begin
      if (32'(q5_depth) == d) begin
        word_address = read_address[d];
        word_data = read_data[d];
        word_parity = read_parity[d];
      end
    end
  end

  // full address and parity checks
  assign address_match = word_address == q5_address;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_error[b] = ^{word_data[8*b +: 8], word_parity[b]};
    end
  end

  assign parity_error = |(byte_error & q5_mask);

  // byte merge
  assign show = q5_hit && q5_data_valid && (q5_drain || address_match);
  assign result_mask = show ? q5_mask : 8'b0;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      result_data[8*b +: 8] = word_data[8*b +: 8] & {8{result_mask[b]}};
    end
  end

  // status in the specified order
  always_comb begin
    if (q5_drain) begin
      if (!q5_hit) begin
        result_status = DR_STALE;
      end else if (!q5_data_valid) begin
        result_status = DR_REPLAY;
      end else if (parity_error) begin
        result_status = DR_PARITY;
      end else begin
        result_status = DR_OK;
      end
    end else begin
      if (!q5_hit) begin
        result_status = ST_NOMATCH;
      end else if (!q5_data_valid) begin
        result_status = ST_NODATA;
      end else if (!address_match) begin
        result_status = ST_RETRY;
      end else if (parity_error) begin
        result_status = ST_ERROR;
      end else if (q5_cover) begin
        result_status = ST_FORWARD;
      end else begin
        result_status = ST_PARTIAL;
      end
    end
  end

  // result registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rr_valid <= 1'b0;
    end else begin
      rr_valid <= q5_valid;
    end
  end

  always_ff @(posedge clk) begin
    rr_drain <= q5_drain;
    rr_port <= q5_port;
    rr_slot <= q5_slot;
    rr_status <= result_status;
    rr_data <= result_data;
    rr_mask <= result_mask;
    rr_addr <= word_address;
    rr_hit <= q5_hit;
    rr_committed <= q5_committed;
    rr_sequence <= q5_sequence;
    rr_age <= q5_age;
    rr_way <= q5_way;
    rr_generation <= q5_generation;
  end

endmodule
