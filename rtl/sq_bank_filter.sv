// Counting filter of a bank: 32 counters of the valid entries by filter
// index. An insert counts at the end of its Q3, so a later load never reads
// less than the truth. Removals (a free, the walk's killed ways and the ways
// that a flush frees at once) are registered at the end of Q3 and subtracted
// one cycle later, which only keeps a count high for a cycle and keeps the
// adders out of the Q3 path.

module sq_bank_filter
  import sq_pkg::*;
#(
  parameter int REMOVALS = 7,
  localparam int COUNTERS = 2 ** FIDX_W,
  localparam int COUNT_W = 7
) (
  input  logic                             clk,
  input  logic                             reset,

  input  logic                             insert_valid,
  input  logic [FIDX_W-1:0]                insert_index,

  input  logic [REMOVALS-1:0]              remove_valid,
  input  logic [REMOVALS-1:0][FIDX_W-1:0]  remove_index,

  input  logic [FIDX_W-1:0]                lookup_index,
  output logic                             lookup_nonzero,

  output logic                             pending
);

  localparam int REMOVE_W = $clog2(REMOVALS + 1);

  logic [COUNTERS-1:0][COUNT_W-1:0] counter;
  logic [COUNTERS-1:0]              nonzero;
  logic [REMOVALS-1:0]              pending_valid;
  logic [REMOVALS-1:0][FIDX_W-1:0]  pending_index;

  // removals one cycle late
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= remove_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_index <= remove_index;
  end

  assign pending = |pending_valid;

  // counters
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [REMOVE_W-1:0] removed;
    logic                inserted;

    always_comb begin
      removed = '0;
      for (int r = 0; r < REMOVALS; r++) begin
        removed = removed + REMOVE_W'(pending_valid[r] && (pending_index[r] == FIDX_W'(c)));
      end
    end

    assign inserted = insert_valid && (insert_index == FIDX_W'(c));

    always_ff @(posedge clk) begin
      if (reset) begin
        counter[c] <= '0;
      end else begin
        counter[c] <= counter[c] - COUNT_W'(removed) + COUNT_W'(inserted);
      end
    end

    assign nonzero[c] = |counter[c];
  end

  // lookup
  assign lookup_nonzero = nonzero[lookup_index];

endmodule
