// Port registers, hash and per-bank port arbitration.
// Loads and store data wait in two-entry input queues and inserts, commits and flushes in port registers.
// In Q1 the heads are hashed and each bank's read port (two loads, the drain) and write port (insert, data
// write) is arbitrated. The winners are registered in the steer registers that drive the bank buses.

module sq_steer
  import sq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      inject_parity,

  // load query ports
  input  logic [1:0]                query_valid,
  output logic [1:0]                query_ready,
  input  logic [1:0][ADDR_W-1:0]    query_addr,
  input  logic [1:0][7:0]           query_mask,
  input  logic [1:0][AGE_W-1:0]     query_age,
  input  logic [1:0][6:0]           query_tag,
  input  logic [1:0]                credit_ready_next,

  // store insert port
  input  logic                      sti_valid,
  output logic                      sti_ready,
  input  logic [ADDR_W-1:0]         sti_addr,
  input  logic [7:0]                sti_mask,
  input  logic [AGE_W-1:0]          sti_age,

  // store data port
  input  logic                      std_valid,
  output logic                      std_ready,
  input  logic [HANDLE_W-1:0]       std_handle,
  input  logic [63:0]               std_data,

  // commit and flush ports
  input  logic                      commit_valid,
  output logic                      commit_ready,
  input  logic [HANDLE_W-1:0]       commit_handle,
  input  logic                      flush_valid,
  input  logic [AGE_W-1:0]          flush_age,

  // drain unit
  input  logic                      drain_request_valid,
  input  logic [HANDLE_W-1:0]       drain_request_handle,
  input  logic [2:0]                drain_request_slot,
  input  logic                      drain_request_force,
  output logic                      drain_grant,
  input  logic                      free_request_valid,
  input  logic [HANDLE_W-1:0]       free_request_handle,
  input  logic [5:0]                drain_queue_count,
  input  logic                      drain_queue_pop,
  output logic                      commit_push_valid,
  output logic [HANDLE_W-1:0]       commit_push_handle,

  // flush port register, for inserts in flight
  output logic                      flush_port_valid,
  output logic [AGE_W-1:0]          flush_port_age,

  // read port selects and load buses
  output logic [BANKS-1:0][1:0]     rd_sel,
  output logic [1:0]                ld_issue,
  output logic [1:0][2:0]           ld_bank,
  output logic [1:0][6:0]           ld_tag,
  output logic [1:0][ADDR_W-1:0]    ld_addr,
  output logic [1:0][7:0]           ld_mask,
  output logic [1:0][AGE_W-1:0]     ld_age,
  output logic [1:0][3:0]           ld_set,
  output logic [1:0][PTAG_W-1:0]    ld_ptag,
  output logic [1:0][FIDX_W-1:0]    ld_fidx,

  // drain read bus
  output logic                      dr_overflow_valid,
  output logic [3:0]                dr_set,
  output logic [2:0]                dr_way,
  output logic                      dr_generation,
  output logic [2:0]                dr_slot,

  // insert bus
  output logic [BANKS-1:0]          ins_valid,
  output logic                      ins_record_valid,
  output logic                      ins_flushed,
  output logic [2:0]                ins_bank,
  output logic [ADDR_W-1:0]         ins_addr,
  output logic [7:0]                ins_mask,
  output logic [AGE_W-1:0]          ins_age,
  output logic [3:0]                ins_set,
  output logic [PTAG_W-1:0]         ins_ptag,
  output logic [FIDX_W-1:0]         ins_fidx,

  // data write bus
  output logic [BANKS-1:0]          dw_valid,
  output logic                      dw_overflow_valid,
  output logic [3:0]                dw_set,
  output logic [2:0]                dw_way,
  output logic                      dw_generation,
  output logic [63:0]               dw_data,
  output logic                      dw_poison,

  // commit bus
  output logic [BANKS-1:0]          cm_valid,
  output logic                      cm_overflow_valid,
  output logic [3:0]                cm_set,
  output logic [2:0]                cm_way,
  output logic                      cm_generation,
  output logic [SEQ_W-1:0]          cm_sequence,

  // free bus
  output logic [BANKS-1:0]          fr_valid,
  output logic                      fr_overflow_valid,
  output logic [3:0]                fr_set,
  output logic [2:0]                fr_way,

  // flush bus
  output logic                      fl_valid,
  output logic [AGE_W-1:0]          fl_age
);

  localparam int LOAD_W = ADDR_W + 8 + AGE_W + 7;
  localparam int DATA_W = HANDLE_W + 64;

  // load queue heads
  logic [1:0]               query_push;
  logic [1:0]               load_valid;
  logic [1:0][ADDR_W-1:0]   load_addr;
  logic [1:0][7:0]          load_mask;
  logic [1:0][AGE_W-1:0]    load_age;
  logic [1:0][6:0]          load_tag;
  logic [1:0][2:0]          load_bank;
  logic [1:0][1:0]          load_count;
  logic [1:0]               load_room_next;
  logic [1:0]               load_grant;
  logic [1:0]               load_lost;
  logic [1:0]               load_meets_drain;
  logic [1:0]               load_bus_clk;
  logic                     loads_meet;
  logic                     first_load_wins;

  // drain request
  logic                     drain_to_bank;
  logic [2:0]               drain_bank;

  // insert port register
  logic                     insert_valid;
  logic [ADDR_W-1:0]        insert_addr;
  logic [7:0]               insert_mask;
  logic [AGE_W-1:0]         insert_age;
  logic [2:0]               insert_bank;
  logic                     insert_killed;
  logic                     insert_bus_clk;

  // data queue head
  logic                     data_push;
  logic                     data_valid;
  logic [HANDLE_W-1:0]      data_handle;
  logic [63:0]              data_value;
  logic [1:0]               data_count;
  logic                     data_grant;
  logic                     data_lost;
  logic                     data_bus_clk;

  // commit port register
  logic                     commit_port_valid;
  logic [HANDLE_W-1:0]      commit_port_handle;
  logic [SEQ_W-1:0]         commit_sequence;
  logic [6:0]               commit_backlog;
  logic                     commit_transfer;
  logic                     commit_room_if_grow;
  logic                     commit_room_if_same;
  logic                     commit_room_if_shrink;
  logic                     commit_room;

  // load queues
  for (genvar port = 0; port < 2; port++) begin : g_load

    assign query_push[port] = query_valid[port] && query_ready[port];

    sq_input_fifo #(
      .WIDTH(LOAD_W)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .push(query_push[port]),
      .push_data({query_addr[port], query_mask[port], query_age[port], query_tag[port]}),
      .pop(load_grant[port]),
      .head_valid(load_valid[port]),
      .head_data({load_addr[port], load_mask[port], load_age[port], load_tag[port]}),
      .count(load_count[port])
    );

    assign load_bank[port] = hash_bank(load_addr[port]);

    // room after this cycle, ready registered
    always_comb begin
      if (query_push[port]) begin
        load_room_next[port] = (load_count[port] == 2'd0) || ((load_count[port] == 2'd1) && load_grant[port]);
      end else begin
        load_room_next[port] = (load_count[port] != 2'd2) || load_grant[port];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        query_ready[port] <= 1'b1;
      end else begin
        query_ready[port] <= load_room_next[port] && credit_ready_next[port];
      end
    end

    assign load_meets_drain[port] = load_valid[port] && drain_to_bank && (load_bank[port] == drain_bank);

  end

  // read port arbitration
  assign drain_to_bank = drain_request_valid && !drain_request_handle[HANDLE_W-1];

  assign drain_bank = drain_request_handle[10:8];

  assign loads_meet = load_valid[0] && load_valid[1] && (load_bank[0] == load_bank[1]);

  assign first_load_wins = (load_lost[0] && !load_lost[1]) || ((load_lost[0] == load_lost[1]) && age_older(load_age[0], load_age[1]));

  assign load_grant[0] = load_valid[0] && !(loads_meet && !first_load_wins) && !(load_meets_drain[0] && drain_request_force);

  assign load_grant[1] = load_valid[1] && !(loads_meet && first_load_wins) && !(load_meets_drain[1] && drain_request_force);

  assign drain_grant = drain_request_valid && (!drain_to_bank || drain_request_force || !(load_meets_drain[0] || load_meets_drain[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_lost <= 2'b00;
    end else begin
      load_lost <= load_valid & ~load_grant;
    end
  end

  // read selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_sel <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (load_grant[0] && (load_bank[0] == 3'(bank))) begin
          rd_sel[bank] <= 2'd1;
        end else if (load_grant[1] && (load_bank[1] == 3'(bank))) begin
          rd_sel[bank] <= 2'd2;
        end else if (drain_grant && drain_to_bank && (drain_bank == 3'(bank))) begin
          rd_sel[bank] <= 2'd3;
        end else begin
          rd_sel[bank] <= 2'd0;
        end
      end
    end
  end

  // load buses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_issue <= 2'b00;
    end else begin
      ld_issue <= load_grant;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_load_bus

    sq_clock_gate u_gate (
      .clk(clk),
      .enable(load_valid[port] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(load_bus_clk[port])
    );

    logic [2:0]        bus_bank;
    logic [6:0]        bus_tag;
    logic [ADDR_W-1:0] bus_addr;
    logic [7:0]        bus_mask;
    logic [AGE_W-1:0]  bus_age;
    logic [3:0]        bus_set;
    logic [PTAG_W-1:0] bus_ptag;
    logic [FIDX_W-1:0] bus_fidx;

    always_ff @(posedge load_bus_clk[port]) begin
      bus_bank <= load_bank[port];
      bus_tag <= load_tag[port];
      bus_addr <= load_addr[port];
      bus_mask <= load_mask[port];
      bus_age <= load_age[port];
      bus_set <= hash_set(load_addr[port]);
      bus_ptag <= hash_ptag(load_addr[port]);
      bus_fidx <= hash_fidx(load_addr[port]);
    end

    assign ld_bank[port] = bus_bank;

    assign ld_tag[port] = bus_tag;

    assign ld_addr[port] = bus_addr;

    assign ld_mask[port] = bus_mask;

    assign ld_age[port] = bus_age;

    assign ld_set[port] = bus_set;

    assign ld_ptag[port] = bus_ptag;

    assign ld_fidx[port] = bus_fidx;

  end

  // drain read bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_overflow_valid <= 1'b0;
    end else begin
      dr_overflow_valid <= drain_grant && drain_request_handle[HANDLE_W-1];
    end
  end

  always_ff @(posedge clk) begin
    if (drain_request_valid) begin
      dr_set <= drain_request_handle[7:4];
      dr_way <= drain_request_handle[3:1];
      dr_generation <= drain_request_handle[0];
      dr_slot <= drain_request_slot;
    end
  end

  // flush port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_port_valid <= 1'b0;
    end else begin
      flush_port_valid <= flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_valid) begin
      flush_port_age <= flush_age;
    end
  end

  // insert port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= sti_valid && sti_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (sti_valid && sti_ready) begin
      insert_addr <= sti_addr;
      insert_mask <= sti_mask;
      insert_age <= sti_age;
    end
  end

  assign insert_bank = hash_bank(insert_addr);

  // A flush in the cycle of the insert transfer drops the insert here, before it reaches a bank.
  assign insert_killed = flush_port_valid && flush_kills(insert_age, flush_port_age);

  // insert bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ins_valid <= '0;
      ins_record_valid <= 1'b0;
      ins_flushed <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        ins_valid[bank] <= insert_valid && !insert_killed && (insert_bank == 3'(bank));
      end
      ins_record_valid <= insert_valid;
      ins_flushed <= insert_killed;
    end
  end

  sq_clock_gate u_insert_gate (
    .clk(clk),
    .enable(insert_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(insert_bus_clk)
  );

  always_ff @(posedge insert_bus_clk) begin
    ins_bank <= insert_bank;
    ins_addr <= insert_addr;
    ins_mask <= insert_mask;
    ins_age <= insert_age;
    ins_set <= hash_set(insert_addr);
    ins_ptag <= hash_ptag(insert_addr);
    ins_fidx <= hash_fidx(insert_addr);
  end

  // store data queue
  assign data_push = std_valid && std_ready;

  sq_input_fifo #(
    .WIDTH(DATA_W)
  ) u_data_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(data_push),
    .push_data({std_handle, std_data}),
    .pop(data_grant),
    .head_valid(data_valid),
    .head_data({data_handle, data_value}),
    .count(data_count)
  );

  // write port arbitration, insert first
  assign data_grant = data_valid && (data_handle[HANDLE_W-1] || !(insert_valid && (insert_bank == data_handle[10:8])));

  assign data_lost = data_valid && !data_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sti_ready <= 1'b1;
      std_ready <= 1'b1;
    end else begin
      sti_ready <= !data_lost;
      if (data_push) begin
        std_ready <= (data_count == 2'd0) || ((data_count == 2'd1) && data_grant);
      end else begin
        std_ready <= (data_count != 2'd2) || data_grant;
      end
    end
  end

  // data write bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dw_valid <= '0;
      dw_overflow_valid <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        dw_valid[bank] <= data_grant && !data_handle[HANDLE_W-1] && (data_handle[10:8] == 3'(bank));
      end
      dw_overflow_valid <= data_grant && data_handle[HANDLE_W-1];
    end
  end

  sq_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(data_bus_clk)
  );

  always_ff @(posedge data_bus_clk) begin
    dw_set <= data_handle[7:4];
    dw_way <= data_handle[3:1];
    dw_generation <= data_handle[0];
    dw_data <= data_value;
    dw_poison <= inject_parity;
  end

  // commit port register
  assign commit_transfer = commit_valid && commit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_port_valid <= 1'b0;
    end else begin
      commit_port_valid <= commit_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_transfer) begin
      commit_port_handle <= commit_handle;
    end
  end

  assign commit_push_valid = commit_port_valid;

  assign commit_push_handle = commit_port_handle;

  // The drain queue takes the port register's commit next cycle, so the ready counts it.
  assign commit_backlog = {1'b0, drain_queue_count} + {6'd0, commit_port_valid};

  assign commit_room_if_grow = (commit_backlog <= 7'(DRAIN_QUEUE_DEPTH - 2));

  assign commit_room_if_same = (commit_backlog <= 7'(DRAIN_QUEUE_DEPTH - 1));

  assign commit_room_if_shrink = (commit_backlog <= 7'(DRAIN_QUEUE_DEPTH));

  always_comb begin
    if (commit_transfer == drain_queue_pop) begin
      commit_room = commit_room_if_same;
    end else if (commit_transfer) begin
      commit_room = commit_room_if_grow;
    end else begin
      commit_room = commit_room_if_shrink;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ready <= 1'b1;
    end else begin
      commit_ready <= commit_room;
    end
  end

  // commit bus and sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_valid <= '0;
      cm_overflow_valid <= 1'b0;
      commit_sequence <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        cm_valid[bank] <= commit_port_valid && !commit_port_handle[HANDLE_W-1] && (commit_port_handle[10:8] == 3'(bank));
      end
      cm_overflow_valid <= commit_port_valid && commit_port_handle[HANDLE_W-1];
      if (commit_port_valid) begin
        commit_sequence <= commit_sequence + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_port_valid) begin
      cm_set <= commit_port_handle[7:4];
      cm_way <= commit_port_handle[3:1];
      cm_generation <= commit_port_handle[0];
      cm_sequence <= commit_sequence;
    end
  end

  // free bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fr_valid <= '0;
      fr_overflow_valid <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        fr_valid[bank] <= free_request_valid && !free_request_handle[HANDLE_W-1] && (free_request_handle[10:8] == 3'(bank));
      end
      fr_overflow_valid <= free_request_valid && free_request_handle[HANDLE_W-1];
    end
  end

  always_ff @(posedge clk) begin
    if (free_request_valid) begin
      fr_set <= free_request_handle[7:4];
      fr_way <= free_request_handle[3:1];
    end
  end

  // flush bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_valid <= 1'b0;
    end else begin
      fl_valid <= flush_port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_port_valid) begin
      fl_age <= flush_port_age;
    end
  end

endmodule
