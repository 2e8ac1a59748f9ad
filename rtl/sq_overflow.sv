// Overflow buffer of eight stores in flops, and the insert response.
// Data writes, commits, frees and flushes pass one aligned register after the steer registers and change the
// entries at the end of Q3, as in a bank, so a load sees both at the same instant. Inserts are followed by a
// record that collects flushes in flight and the bank's answer, writes the buffer in t+5 when the set was
// full, and registers the response for t+6. Drain reads are answered from the flops.

module sq_overflow
  import sq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // loads from the steer registers
  input  logic [1:0]                ld_issue,
  input  logic [1:0][ADDR_W-1:0]    ld_addr,
  input  logic [1:0][7:0]           ld_mask,
  input  logic [1:0][AGE_W-1:0]     ld_age,

  // order keys in Q5 and results in Q6 for the merge
  output logic [1:0]                search_key_hit,
  output logic [1:0]                search_key_committed,
  output logic [1:0][SEQ_W-1:0]     search_key_sequence,
  output logic [1:0][AGE_W-1:0]     search_key_age,
  output logic [1:0]                search_hit,
  output logic [1:0][2:0]           search_status,
  output logic [1:0][63:0]          search_data,
  output logic [1:0][7:0]           search_mask,
  output logic [1:0][2:0]           search_index,
  output logic [1:0]                search_generation,

  // updates from the steer registers
  input  logic                      dw_overflow_valid,
  input  logic [2:0]                dw_way,
  input  logic                      dw_generation,
  input  logic [63:0]               dw_data,
  input  logic                      dw_poison,
  input  logic                      cm_overflow_valid,
  input  logic [2:0]                cm_way,
  input  logic                      cm_generation,
  input  logic [SEQ_W-1:0]          cm_sequence,
  input  logic                      fr_overflow_valid,
  input  logic [2:0]                fr_way,
  input  logic                      fl_valid,
  input  logic [AGE_W-1:0]          fl_age,

  // drain read
  input  logic                      dr_overflow_valid,
  input  logic [2:0]                dr_way,
  input  logic                      dr_generation,
  input  logic [2:0]                dr_slot,
  output logic                      drain_return_valid,
  output logic [2:0]                drain_return_slot,
  output logic [2:0]                drain_return_status,
  output logic [ADDR_W-1:0]         drain_return_addr,
  output logic [7:0]                drain_return_mask,
  output logic [63:0]               drain_return_data,
  output logic [SEQ_W-1:0]          drain_return_sequence,

  // insert from the steer registers
  input  logic                      ins_record_valid,
  input  logic                      ins_flushed,
  input  logic [2:0]                ins_bank,
  input  logic [3:0]                ins_set,
  input  logic [ADDR_W-1:0]         ins_addr,
  input  logic [7:0]                ins_mask,
  input  logic [AGE_W-1:0]          ins_age,
  input  logic                      flush_port_valid,
  input  logic [AGE_W-1:0]          flush_port_age,

  // insert answers of the banks
  input  logic [BANKS-1:0]          ia_valid,
  input  logic [BANKS-1:0]          ia_full,
  input  logic [BANKS-1:0]          ia_flushed,
  input  logic [BANKS-1:0][2:0]     ia_way,
  input  logic [BANKS-1:0]          ia_generation,

  // insert response
  output logic                      sth_valid,
  output logic [HANDLE_W-1:0]       sth_handle,
  output logic [1:0]                sth_status
);

  localparam int ENTRIES = OVERFLOW_ENTRIES;

  // entries
  logic [ENTRIES-1:0]               entry_valid;
  logic [ENTRIES-1:0]               entry_committed;
  logic [ENTRIES-1:0]               entry_data_valid;
  logic [ENTRIES-1:0]               entry_generation;
  logic [ENTRIES-1:0][SEQ_W-1:0]    entry_sequence;
  logic [ENTRIES-1:0][AGE_W-1:0]    entry_age;
  logic [ENTRIES-1:0][ADDR_W-1:0]   entry_addr;
  logic [ENTRIES-1:0][7:0]          entry_mask;
  logic [ENTRIES-1:0][63:0]         entry_data;
  logic [ENTRIES-1:0][7:0]          entry_parity;
  logic [ENTRIES-1:0][ENTRIES-1:0]  younger;
  logic [ENTRIES-1:0][ENTRIES-1:0]  younger_q4;
  logic [ENTRIES-1:0]               entry_data_clk;
  logic [ENTRIES-1:0]               entry_store_clk;

  // aligned updates
  logic                             write_valid;
  logic [2:0]                       write_index;
  logic                             write_generation;
  logic [63:0]                      write_data;
  logic [7:0]                       write_parity;
  logic                             commit_valid;
  logic [2:0]                       commit_index;
  logic                             commit_generation;
  logic [SEQ_W-1:0]                 commit_sequence;
  logic                             free_valid;
  logic [2:0]                       free_index;
  logic                             flush_valid;
  logic [AGE_W-1:0]                 flush_age;
  logic [ENTRIES-1:0]               write_hit;
  logic [ENTRIES-1:0]               commit_hit;
  logic [ENTRIES-1:0]               free_hit;
  logic [ENTRIES-1:0]               kill_hit;
  logic [7:0]                       dw_parity;
  logic                             write_clk;

  // drain read
  logic                             read_valid;
  logic [2:0]                       read_slot;
  logic                             read_live;
  logic                             read_data_valid;
  logic [ADDR_W-1:0]                read_addr;
  logic [7:0]                       read_mask;
  logic [63:0]                      read_data;
  logic [7:0]                       read_parity;
  logic [SEQ_W-1:0]                 read_sequence;
  logic [7:0]                       read_byte_error;
  logic [63:0]                      read_mask_bits;
  logic [2:0]                       read_status;
  logic                             read_clk;

  // insert records
  logic                             ins_killed;
  logic                             record3_valid;
  logic                             record3_flushed;
  logic [2:0]                       record3_bank;
  logic [3:0]                       record3_set;
  logic [ADDR_W-1:0]                record3_addr;
  logic [7:0]                       record3_mask;
  logic [AGE_W-1:0]                 record3_age;
  logic                             record3_killed;
  logic                             record4_valid;
  logic                             record4_flushed;
  logic [2:0]                       record4_bank;
  logic [3:0]                       record4_set;
  logic [ADDR_W-1:0]                record4_addr;
  logic [7:0]                       record4_mask;
  logic [AGE_W-1:0]                 record4_age;
  logic                             answer_valid;
  logic                             answer_full;
  logic                             answer_flushed;
  logic [2:0]                       answer_way;
  logic                             answer_generation;
  logic                             record5_valid;
  logic                             record5_flushed;
  logic                             record5_full;
  logic [2:0]                       record5_bank;
  logic [3:0]                       record5_set;
  logic [2:0]                       record5_way;
  logic                             record5_generation;
  logic [ADDR_W-1:0]                record5_addr;
  logic [7:0]                       record5_mask;
  logic [AGE_W-1:0]                 record5_age;
  logic                             free_found;
  logic [2:0]                       free_entry;
  logic                             insert_write;
  logic [ENTRIES-1:0]               insert_hit;

  // aligned update registers
  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_parity
    if (byte_index == 0) begin : g_poison
      assign dw_parity[byte_index] = (^dw_data[7:0]) ^ dw_poison;
    end else begin : g_plain
      assign dw_parity[byte_index] = ^dw_data[8*byte_index+:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      commit_valid <= 1'b0;
      free_valid <= 1'b0;
      flush_valid <= 1'b0;
    end else begin
      write_valid <= dw_overflow_valid;
      commit_valid <= cm_overflow_valid;
      free_valid <= fr_overflow_valid;
      flush_valid <= fl_valid;
    end
  end

  sq_clock_gate u_write_gate (
    .clk(clk),
    .enable(dw_overflow_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index <= dw_way;
    write_generation <= dw_generation;
    write_data <= dw_data;
    write_parity <= dw_parity;
  end

  always_ff @(posedge clk) begin
    commit_index <= cm_way;
    commit_generation <= cm_generation;
    commit_sequence <= cm_sequence;
    free_index <= fr_way;
    flush_age <= fl_age;
  end

  // Q3 updates
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      write_hit[entry] = write_valid && (write_index == 3'(entry)) && entry_valid[entry] && (entry_generation[entry] == write_generation) && !entry_data_valid[entry];
      commit_hit[entry] = commit_valid && (commit_index == 3'(entry)) && entry_valid[entry] && (entry_generation[entry] == commit_generation) && !entry_committed[entry];
      free_hit[entry] = free_valid && (free_index == 3'(entry)) && entry_valid[entry];
      kill_hit[entry] = flush_valid && entry_valid[entry] && !entry_committed[entry] && !commit_hit[entry] && flush_kills(entry_age[entry], flush_age);
    end
  end

  // A killed entry needs no filter walk here, so it is freed at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_committed <= '0;
      entry_data_valid <= '0;
      entry_generation <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (insert_hit[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_committed[entry] <= 1'b0;
          entry_data_valid[entry] <= 1'b0;
        end else begin
          if (free_hit[entry] || kill_hit[entry]) begin
            entry_valid[entry] <= 1'b0;
            entry_generation[entry] <= !entry_generation[entry];
          end
          if (commit_hit[entry]) begin
            entry_committed[entry] <= 1'b1;
          end
          if (write_hit[entry]) begin
            entry_data_valid[entry] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (commit_hit[entry]) begin
        entry_sequence[entry] <= commit_sequence;
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry

    sq_clock_gate u_data_gate (
      .clk(clk),
      .enable(write_hit[entry] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_data_clk[entry])
    );

    logic [63:0]       stored_data;
    logic [7:0]        stored_parity;
    logic [ADDR_W-1:0] stored_addr;
    logic [7:0]        stored_mask;
    logic [AGE_W-1:0]  stored_age;

    always_ff @(posedge entry_data_clk[entry]) begin
      stored_data <= write_data;
      stored_parity <= write_parity;
    end

    assign entry_data[entry] = stored_data;

    assign entry_parity[entry] = stored_parity;

    sq_clock_gate u_store_gate (
      .clk(clk),
      .enable(insert_hit[entry] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_store_clk[entry])
    );

    always_ff @(posedge entry_store_clk[entry]) begin
      stored_addr <= record5_addr;
      stored_mask <= record5_mask;
      stored_age <= record5_age;
    end

    assign entry_addr[entry] = stored_addr;

    assign entry_mask[entry] = stored_mask;

    assign entry_age[entry] = stored_age;

  end

  // pairwise order for the Q4 select
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_order
    for (genvar other = 0; other < ENTRIES; other++) begin : g_other
      if (other == entry) begin : g_self
        assign younger[entry][other] = 1'b0;
      end else begin : g_pair
        assign younger[entry][other] = store_younger(entry_committed[entry], entry_sequence[entry], entry_age[entry], entry_committed[other], entry_sequence[other], entry_age[other]);
      end
    end
  end

  always_ff @(posedge clk) begin
    younger_q4 <= younger;
  end

  // load searches
  for (genvar port = 0; port < 2; port++) begin : g_search

    sq_overflow_search u_search (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load_issue(ld_issue[port]),
      .load_addr(ld_addr[port]),
      .load_mask(ld_mask[port]),
      .load_age(ld_age[port]),
      .entry_valid(entry_valid),
      .entry_committed(entry_committed),
      .entry_data_valid(entry_data_valid),
      .entry_generation(entry_generation),
      .entry_sequence(entry_sequence),
      .entry_age(entry_age),
      .entry_addr(entry_addr),
      .entry_mask(entry_mask),
      .entry_data(entry_data),
      .entry_parity(entry_parity),
      .younger(younger_q4),
      .key_hit(search_key_hit[port]),
      .key_committed(search_key_committed[port]),
      .key_sequence(search_key_sequence[port]),
      .key_age(search_key_age[port]),
      .result_hit(search_hit[port]),
      .result_status(search_status[port]),
      .result_data(search_data[port]),
      .result_mask(search_mask[port]),
      .result_index(search_index[port]),
      .result_generation(search_generation[port])
    );

  end

  // drain read in Q2, status in Q3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= dr_overflow_valid;
    end
  end

  sq_clock_gate u_read_gate (
    .clk(clk),
    .enable(dr_overflow_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_slot <= dr_slot;
    read_live <= entry_valid[dr_way] && entry_committed[dr_way] && (entry_generation[dr_way] == dr_generation);
    read_data_valid <= entry_data_valid[dr_way];
    read_addr <= entry_addr[dr_way];
    read_mask <= entry_mask[dr_way];
    read_data <= entry_data[dr_way];
    read_parity <= entry_parity[dr_way];
    read_sequence <= entry_sequence[dr_way];
  end

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      read_byte_error[byte_index] = read_mask[byte_index] && ((^read_data[8*byte_index+:8]) != read_parity[byte_index]);
      read_mask_bits[8*byte_index+:8] = {8{read_mask[byte_index]}};
    end
  end

  always_comb begin
    if (!read_live) begin
      read_status = DR_STALE;
    end else if (!read_data_valid) begin
      read_status = DR_REPLAY;
    end else if (read_byte_error != 8'd0) begin
      read_status = DR_PARITY;
    end else begin
      read_status = DR_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_return_valid <= 1'b0;
    end else begin
      drain_return_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      drain_return_slot <= read_slot;
      drain_return_status <= read_status;
      drain_return_addr <= read_addr;
      drain_return_mask <= read_mask;
      drain_return_data <= read_data & read_mask_bits;
      drain_return_sequence <= read_sequence;
    end
  end

  // Insert records. A flush port register meets an insert of the same cycle in the steer, of one cycle
  // before here in the steer registers, and of two cycles before in record 3.
  assign ins_killed = flush_port_valid && flush_kills(ins_age, flush_port_age);

  assign record3_killed = flush_port_valid && flush_kills(record3_age, flush_port_age);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record3_valid <= 1'b0;
      record4_valid <= 1'b0;
      record5_valid <= 1'b0;
    end else begin
      record3_valid <= ins_record_valid;
      record4_valid <= record3_valid;
      record5_valid <= record4_valid;
    end
  end

  always_ff @(posedge clk) begin
    record3_flushed <= ins_flushed || ins_killed;
    record3_bank <= ins_bank;
    record3_set <= ins_set;
    record3_addr <= ins_addr;
    record3_mask <= ins_mask;
    record3_age <= ins_age;
    record4_flushed <= record3_flushed || record3_killed;
    record4_bank <= record3_bank;
    record4_set <= record3_set;
    record4_addr <= record3_addr;
    record4_mask <= record3_mask;
    record4_age <= record3_age;
  end

  // bank answer, end of t+4
  always_comb begin
    answer_valid = 1'b0;
    answer_full = 1'b0;
    answer_flushed = 1'b0;
    answer_way = '0;
    answer_generation = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if ((record4_bank == 3'(bank)) && ia_valid[bank]) begin
        answer_valid = 1'b1;
        answer_full = ia_full[bank];
        answer_flushed = ia_flushed[bank];
        answer_way = ia_way[bank];
        answer_generation = ia_generation[bank];
      end
    end
  end

  // A missing answer means the bank did not take the store, so it is reported as not held.
  always_ff @(posedge clk) begin
    record5_flushed <= record4_flushed || answer_flushed || !answer_valid;
    record5_full <= answer_full;
    record5_bank <= record4_bank;
    record5_set <= record4_set;
    record5_way <= answer_way;
    record5_generation <= answer_generation;
    record5_addr <= record4_addr;
    record5_mask <= record4_mask;
    record5_age <= record4_age;
  end

  // overflow write in t+5
  always_comb begin
    free_found = 1'b0;
    free_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_found = 1'b1;
        free_entry = 3'(entry);
      end
    end
  end

  assign insert_write = record5_valid && !record5_flushed && record5_full && free_found;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      insert_hit[entry] = insert_write && (free_entry == 3'(entry));
    end
  end

  // response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sth_valid <= 1'b0;
    end else begin
      sth_valid <= record5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sth_status <= INS_ACCEPTED;
      sth_handle <= '0;
    end else if (record5_flushed) begin
      sth_status <= INS_FLUSHED;
      sth_handle <= '0;
    end else if (!record5_full) begin
      sth_status <= INS_ACCEPTED;
      sth_handle <= {1'b0, record5_bank, record5_set, record5_way, record5_generation};
    end else if (free_found) begin
      sth_status <= INS_ACCEPTED;
      sth_handle <= {1'b1, 7'd0, free_entry, entry_generation[free_entry]};
    end else begin
      sth_status <= INS_FULL;
      sth_handle <= '0;
    end
  end

endmodule
