// Overflow search for one load port, staged like a bank's Q3 to Q5.
// Q3 compares the load with every entry as the buffer stands in that cycle, Q4 picks the youngest candidate
// with the registered pairwise order and reads it, and Q5 checks parity and forms the status. The selected
// entry's order key leaves in Q5 for the merge's age compare, and the result register feeds the merge in Q6
// beside the bank's output register.

module sq_overflow_search
  import sq_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // load from the steer registers
  input  logic                                   load_issue,
  input  logic [ADDR_W-1:0]                      load_addr,
  input  logic [7:0]                             load_mask,
  input  logic [AGE_W-1:0]                       load_age,

  // entries
  input  logic [OVERFLOW_ENTRIES-1:0]            entry_valid,
  input  logic [OVERFLOW_ENTRIES-1:0]            entry_committed,
  input  logic [OVERFLOW_ENTRIES-1:0]            entry_data_valid,
  input  logic [OVERFLOW_ENTRIES-1:0]            entry_generation,
  input  logic [OVERFLOW_ENTRIES-1:0][SEQ_W-1:0] entry_sequence,
  input  logic [OVERFLOW_ENTRIES-1:0][AGE_W-1:0] entry_age,
  input  logic [OVERFLOW_ENTRIES-1:0][ADDR_W-1:0] entry_addr,
  input  logic [OVERFLOW_ENTRIES-1:0][7:0]       entry_mask,
  input  logic [OVERFLOW_ENTRIES-1:0][63:0]      entry_data,
  input  logic [OVERFLOW_ENTRIES-1:0][7:0]       entry_parity,
  input  logic [OVERFLOW_ENTRIES-1:0][OVERFLOW_ENTRIES-1:0] younger,

  // order key of the selected entry in Q5
  output logic                                   key_hit,
  output logic                                   key_committed,
  output logic [SEQ_W-1:0]                       key_sequence,
  output logic [AGE_W-1:0]                       key_age,

  // result for the merge
  output logic                                   result_hit,
  output logic [2:0]                             result_status,
  output logic [63:0]                            result_data,
  output logic [7:0]                             result_mask,
  output logic [2:0]                             result_index,
  output logic                                   result_generation
);

  // aligned load
  logic                                 query_valid;
  logic [ADDR_W-1:0]                    query_addr;
  logic [7:0]                           query_mask;
  logic [AGE_W-1:0]                     query_age;
  logic                                 query_clk;

  // compare stage
  logic [OVERFLOW_ENTRIES-1:0]          candidate;
  logic [OVERFLOW_ENTRIES-1:0]          candidate_q4;
  logic [OVERFLOW_ENTRIES-1:0]          data_valid_q4;
  logic [7:0]                           query_mask_q4;
  logic                                 valid_q4;

  // select stage
  logic [OVERFLOW_ENTRIES-1:0]          selected;
  logic                                 select_hit;
  logic                                 select_data_valid;
  logic [63:0]                          select_data;
  logic [7:0]                           select_parity;
  logic [7:0]                           select_mask;
  logic                                 select_committed;
  logic [SEQ_W-1:0]                     select_sequence;
  logic [AGE_W-1:0]                     select_age;
  logic [2:0]                           select_index;
  logic                                 select_generation;
  logic                                 valid_q5;
  logic                                 hit_q5;
  logic                                 data_valid_q5;
  logic [63:0]                          data_q5;
  logic [7:0]                           parity_q5;
  logic [7:0]                           mask_q5;
  logic [7:0]                           query_mask_q5;
  logic                                 committed_q5;
  logic [SEQ_W-1:0]                     sequence_q5;
  logic [AGE_W-1:0]                     age_q5;
  logic [2:0]                           index_q5;
  logic                                 generation_q5;
  logic                                 select_clk;

  // status stage
  logic [7:0]                           overlap;
  logic [7:0]                           byte_error;
  logic                                 parity_error;
  logic [2:0]                           status;
  logic                                 forwards;
  logic [63:0]                          overlap_bits;
  logic                                 result_clk;

  // aligned load register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_valid <= 1'b0;
    end else begin
      query_valid <= load_issue;
    end
  end

  sq_clock_gate u_query_gate (
    .clk(clk),
    .enable(load_issue || !rst_n),
    .test_enable(scan_en),
    .gated_clk(query_clk)
  );

  always_ff @(posedge query_clk) begin
    query_addr <= load_addr;
    query_mask <= load_mask;
    query_age <= load_age;
  end

  // Q3 compare
  always_comb begin
    for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++) begin
      candidate[entry] = entry_valid[entry] && (entry_addr[entry] == query_addr) && ((entry_mask[entry] & query_mask) != 8'd0) && (entry_committed[entry] || age_older(entry_age[entry], query_age));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q4 <= 1'b0;
      candidate_q4 <= '0;
    end else begin
      valid_q4 <= query_valid;
      candidate_q4 <= query_valid ? candidate : '0;
    end
  end

  always_ff @(posedge clk) begin
    data_valid_q4 <= entry_data_valid;
    query_mask_q4 <= query_mask;
  end

  // Q4 youngest candidate, beaten by any other candidate that is younger
  for (genvar entry = 0; entry < OVERFLOW_ENTRIES; entry++) begin : g_select
    logic [OVERFLOW_ENTRIES-1:0] beaten;

    for (genvar other = 0; other < OVERFLOW_ENTRIES; other++) begin : g_other
      if (other == entry) begin : g_self
        assign beaten[other] = 1'b0;
      end else begin : g_pair
        assign beaten[other] = candidate_q4[other] && !younger[entry][other];
      end
    end

    assign selected[entry] = candidate_q4[entry] && !(|beaten);
  end

  assign select_hit = (candidate_q4 != '0);

  always_comb begin
    select_data_valid = 1'b0;
    select_data = '0;
    select_parity = '0;
    select_mask = '0;
    select_committed = 1'b0;
    select_sequence = '0;
    select_age = '0;
    select_index = '0;
    select_generation = 1'b0;
    for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++) begin
      if (selected[entry]) begin
        select_data_valid = select_data_valid | data_valid_q4[entry];
        select_data = select_data | entry_data[entry];
        select_parity = select_parity | entry_parity[entry];
        select_mask = select_mask | entry_mask[entry];
        select_committed = select_committed | entry_committed[entry];
        select_sequence = select_sequence | entry_sequence[entry];
        select_age = select_age | entry_age[entry];
        select_index = select_index | 3'(entry);
        select_generation = select_generation | entry_generation[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q5 <= 1'b0;
      hit_q5 <= 1'b0;
    end else begin
      valid_q5 <= valid_q4;
      hit_q5 <= select_hit;
    end
  end

  sq_clock_gate u_select_gate (
    .clk(clk),
    .enable(valid_q4 || !rst_n),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    data_valid_q5 <= select_data_valid;
    data_q5 <= select_data;
    parity_q5 <= select_parity;
    mask_q5 <= select_mask;
    query_mask_q5 <= query_mask_q4;
    committed_q5 <= select_committed;
    sequence_q5 <= select_sequence;
    age_q5 <= select_age;
    index_q5 <= select_index;
    generation_q5 <= select_generation;
  end

  // Q5 parity and status
  assign overlap = mask_q5 & query_mask_q5;

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      byte_error[byte_index] = overlap[byte_index] && ((^data_q5[8*byte_index+:8]) != parity_q5[byte_index]);
      overlap_bits[8*byte_index+:8] = {8{overlap[byte_index]}};
    end
  end

  assign parity_error = (byte_error != 8'd0);

  always_comb begin
    if (!hit_q5) begin
      status = ST_NOMATCH;
    end else if (!data_valid_q5) begin
      status = ST_NODATA;
    end else if (parity_error) begin
      status = ST_ERROR;
    end else if (overlap == query_mask_q5) begin
      status = ST_FORWARD;
    end else begin
      status = ST_PARTIAL;
    end
  end

  assign forwards = hit_q5 && data_valid_q5;

  // order key for the merge
  assign key_hit = valid_q5 && hit_q5;

  assign key_committed = committed_q5;

  assign key_sequence = sequence_q5;

  assign key_age = age_q5;

  // result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_hit <= 1'b0;
      result_status <= ST_NOMATCH;
    end else begin
      result_hit <= valid_q5 && hit_q5;
      result_status <= valid_q5 ? status : ST_NOMATCH;
    end
  end

  sq_clock_gate u_result_gate (
    .clk(clk),
    .enable(valid_q5 || !rst_n),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= forwards ? (data_q5 & overlap_bits) : 64'd0;
    result_mask <= forwards ? overlap : 8'd0;
    result_index <= index_q5;
    result_generation <= generation_q5;
  end

endmodule
