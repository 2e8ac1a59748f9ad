// Result merge, result queue and credits for one load port.
// A record follows each issued load from the steer registers to Q6. In Q5 the order key of the bank's selected
// entry is compared with the overflow search's key, and in Q6 the registered outcome picks between the bank's
// output register and the overflow result. The result enters an 8-entry queue whose head register drives the
// port. Credits count the places of this queue, so a query is taken only when its result has one.

module sq_merge
  import sq_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // load record from the steer registers
  input  logic                        ld_issue,
  input  logic [2:0]                  ld_bank,
  input  logic [3:0]                  ld_set,
  input  logic [6:0]                  ld_tag,

  // bank order keys in Q5
  input  logic [BANKS-1:0]            rk_valid,
  input  logic [BANKS-1:0]            rk_port,
  input  logic [BANKS-1:0]            rk_hit,
  input  logic [BANKS-1:0]            rk_committed,
  input  logic [BANKS-1:0][SEQ_W-1:0] rk_sequence,
  input  logic [BANKS-1:0][AGE_W-1:0] rk_age,

  // bank read results in Q6
  input  logic [BANKS-1:0][2:0]       rr_status,
  input  logic [BANKS-1:0][63:0]      rr_data,
  input  logic [BANKS-1:0][7:0]       rr_mask,
  input  logic [BANKS-1:0][2:0]       rr_way,
  input  logic [BANKS-1:0]            rr_generation,

  // overflow order key in Q5
  input  logic                        overflow_key_hit,
  input  logic                        overflow_key_committed,
  input  logic [SEQ_W-1:0]            overflow_key_sequence,
  input  logic [AGE_W-1:0]            overflow_key_age,

  // overflow search result in Q6
  input  logic                        overflow_hit,
  input  logic [2:0]                  overflow_status,
  input  logic [63:0]                 overflow_data,
  input  logic [7:0]                  overflow_mask,
  input  logic [2:0]                  overflow_index,
  input  logic                        overflow_generation,

  // credits
  input  logic                        query_take,
  output logic                        credit_ready_next,

  // result port
  output logic                        ldr_valid,
  input  logic                        ldr_ready,
  output logic [63:0]                 ldr_data,
  output logic [7:0]                  ldr_mask,
  output logic [2:0]                  ldr_status,
  output logic [6:0]                  ldr_tag,

  // events for the registers
  output logic                        sent,
  output logic                        sent_forward,
  output logic                        sent_error,
  output logic                        error_found,
  output logic [HANDLE_W-1:0]         error_handle
);

  localparam int TAIL_ENTRIES = RESULT_CREDITS - 1;
  localparam int ENTRY_W = 64 + 8 + 3 + 7;

  // load records Q3 to Q6
  logic [3:0]                         record_valid;
  logic [3:0][2:0]                    record_bank;
  logic [3:0][3:0]                    record_set;
  logic [3:0][6:0]                    record_tag;

  // Q5 order compare
  logic [BANKS-1:0]                   key_select;
  logic                               key_hit;
  logic                               key_committed;
  logic [SEQ_W-1:0]                   key_sequence;
  logic [AGE_W-1:0]                   key_age;
  logic [BANKS-1:0]                   bank_select;
  logic                               bank_hit;
  logic                               overflow_younger;

  // Q6 merge
  logic [2:0]                         bank_status;
  logic [63:0]                        bank_data;
  logic [7:0]                         bank_mask;
  logic [2:0]                         bank_way;
  logic                               bank_generation;
  logic                               overflow_wins;
  logic                               merged_valid;
  logic [ENTRY_W-1:0]                 merged_entry;
  logic [2:0]                         merged_status;

  // result queue
  logic                               head_valid;
  logic [ENTRY_W-1:0]                 head_entry;
  logic [TAIL_ENTRIES-1:0][ENTRY_W-1:0] tail_entry;
  logic [2:0]                         tail_count;
  logic [2:0]                         tail_read;
  logic [2:0]                         tail_write;
  logic                               head_pop;
  logic                               head_load_merged;
  logic                               head_load_tail;
  logic                               tail_push;
  logic [TAIL_ENTRIES-1:0]            tail_write_hit;
  logic [TAIL_ENTRIES-1:0]            tail_clk;
  logic                               head_clk;

  // credits
  logic [3:0]                         credits;

  // load records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      record_valid <= {record_valid[2:0], ld_issue};
    end
  end

  always_ff @(posedge clk) begin
    record_bank <= {record_bank[2:0], ld_bank};
    record_set <= {record_set[2:0], ld_set};
    record_tag <= {record_tag[2:0], ld_tag};
  end

  // bank key of this port's Q5 record
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      key_select[bank] = (record_bank[2] == 3'(bank)) && rk_valid[bank] && (rk_port[bank] == 1'(PORT));
    end
  end

  always_comb begin
    key_hit = 1'b0;
    key_committed = 1'b0;
    key_sequence = '0;
    key_age = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (key_select[bank]) begin
        key_hit = key_hit | rk_hit[bank];
        key_committed = key_committed | rk_committed[bank];
        key_sequence = key_sequence | rk_sequence[bank];
        key_age = key_age | rk_age[bank];
      end
    end
  end

  // Q5 order compare, registered for the Q6 select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_select <= '0;
      bank_hit <= 1'b0;
    end else begin
      bank_select <= key_select;
      bank_hit <= key_hit;
    end
  end

  always_ff @(posedge clk) begin
    overflow_younger <= overflow_key_hit && store_younger(overflow_key_committed, overflow_key_sequence, overflow_key_age, key_committed, key_sequence, key_age);
  end

  // bank result of this port
  always_comb begin
    bank_status = '0;
    bank_data = '0;
    bank_mask = '0;
    bank_way = '0;
    bank_generation = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_select[bank]) begin
        bank_status = bank_status | rr_status[bank];
        bank_data = bank_data | rr_data[bank];
        bank_mask = bank_mask | rr_mask[bank];
        bank_way = bank_way | rr_way[bank];
        bank_generation = bank_generation | rr_generation[bank];
      end
    end
  end

  // The younger hit wins, so a bank RETRY stands unless a younger overflow store hides its alias.
  assign overflow_wins = overflow_hit && (!bank_hit || overflow_younger);

  // Without a bank result the selected fields are zero, which reads as NOMATCH.
  always_comb begin
    if (overflow_wins) begin
      merged_status = overflow_status;
      merged_entry = {overflow_data, overflow_mask, overflow_status, record_tag[3]};
    end else begin
      merged_status = bank_status;
      merged_entry = {bank_data, bank_mask, bank_status, record_tag[3]};
    end
  end

  assign merged_valid = record_valid[3];

  // parity error log
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_found <= 1'b0;
    end else begin
      error_found <= merged_valid && (merged_status == ST_ERROR);
    end
  end

  always_ff @(posedge clk) begin
    if (overflow_wins) begin
      error_handle <= {1'b1, 7'd0, overflow_index, overflow_generation};
    end else begin
      error_handle <= {1'b0, record_bank[3], record_set[3], bank_way, bank_generation};
    end
  end

  // result queue, head register and tail ring
  assign head_pop = head_valid && ldr_ready;

  assign head_load_merged = merged_valid && (tail_count == 3'd0) && (!head_valid || head_pop);

  assign head_load_tail = head_pop && (tail_count != 3'd0);

  assign tail_push = merged_valid && !head_load_merged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_count <= '0;
      tail_read <= '0;
      tail_write <= '0;
    end else begin
      if (head_load_merged || head_load_tail) begin
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
      tail_count <= tail_count + {2'd0, tail_push} - {2'd0, head_load_tail};
      if (head_load_tail) begin
        tail_read <= (tail_read == 3'(TAIL_ENTRIES - 1)) ? 3'd0 : tail_read + 3'd1;
      end
      if (tail_push) begin
        tail_write <= (tail_write == 3'(TAIL_ENTRIES - 1)) ? 3'd0 : tail_write + 3'd1;
      end
    end
  end

  sq_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load_merged || head_load_tail || !rst_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load_tail) begin
      head_entry <= tail_entry[tail_read];
    end else begin
      head_entry <= merged_entry;
    end
  end

  for (genvar entry = 0; entry < TAIL_ENTRIES; entry++) begin : g_tail

    assign tail_write_hit[entry] = tail_push && (tail_write == 3'(entry));

    sq_clock_gate u_gate (
      .clk(clk),
      .enable(tail_write_hit[entry] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(tail_clk[entry])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge tail_clk[entry]) begin
      stored <= merged_entry;
    end

    assign tail_entry[entry] = stored;

  end

  assign ldr_valid = head_valid;

  assign {ldr_data, ldr_mask, ldr_status, ldr_tag} = head_entry;

  // credits, one per result place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(RESULT_CREDITS);
    end else begin
      credits <= credits - {3'd0, query_take} + {3'd0, head_pop};
    end
  end

  always_comb begin
    if (head_pop) begin
      credit_ready_next = 1'b1;
    end else if (query_take) begin
      credit_ready_next = (credits >= 4'd2);
    end else begin
      credit_ready_next = (credits != 4'd0);
    end
  end

  // sent results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
      sent_forward <= 1'b0;
      sent_error <= 1'b0;
    end else begin
      sent <= head_pop;
      sent_forward <= head_pop && (ldr_status == ST_FORWARD);
      sent_error <= head_pop && (ldr_status == ST_ERROR);
    end
  end

endmodule
