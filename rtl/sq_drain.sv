// Drain queue, return slots and drain output.
// Committed handles wait in a 32-entry queue. The head takes the next of eight return slots in commit order
// and is read through its bank (or the overflow buffer); a slot answered with replay is read again ahead of
// new ones, and a stale slot, or one whose entry holds another commit, is dropped. A bank's result is registered before it updates or bypasses its slot.
// Slots leave strictly in order through the drain output register, and each drain transfer sends the free
// request for its entry. A skid register behind the output register takes the next store while the output
// waits, so the slot decision depends on the skid register's state and not on drain_ready: the ready input
// arrives late from the block's edge and would otherwise reach the slots' clock gate enables in its own cycle.

module sq_drain
  import sq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // commits in Q1
  input  logic                         commit_push_valid,
  input  logic [HANDLE_W-1:0]          commit_push_handle,
  output logic [5:0]                   queue_count,
  output logic                         queue_pop,

  // read request to the steer
  output logic                         request_valid,
  output logic [HANDLE_W-1:0]          request_handle,
  output logic [2:0]                   request_slot,
  output logic                         request_force,
  input  logic                         request_grant,

  // bank read results
  input  logic [BANKS-1:0]             rr_valid,
  input  logic [BANKS-1:0]             rr_drain,
  input  logic [BANKS-1:0][2:0]        rr_slot,
  input  logic [BANKS-1:0][2:0]        rr_status,
  input  logic [BANKS-1:0][ADDR_W-1:0] rr_addr,
  input  logic [BANKS-1:0][7:0]        rr_mask,
  input  logic [BANKS-1:0][63:0]       rr_data,
  input  logic [BANKS-1:0][SEQ_W-1:0]  rr_sequence,

  // overflow read result
  input  logic                         overflow_return_valid,
  input  logic [2:0]                   overflow_return_slot,
  input  logic [2:0]                   overflow_return_status,
  input  logic [ADDR_W-1:0]            overflow_return_addr,
  input  logic [7:0]                   overflow_return_mask,
  input  logic [63:0]                  overflow_return_data,
  input  logic [SEQ_W-1:0]             overflow_return_sequence,

  // drain port
  output logic                         drain_valid,
  input  logic                         drain_ready,
  output logic [ADDR_W-1:0]            drain_addr,
  output logic [7:0]                   drain_mask,
  output logic [63:0]                  drain_data,
  output logic                         drain_error,

  // free request after the transfer
  output logic                         free_request_valid,
  output logic [HANDLE_W-1:0]          free_request_handle,

  // events for the registers
  output logic                         sent_error,
  output logic                         protocol_error,
  output logic [HANDLE_W-1:0]          error_handle
);

  localparam int QUEUE_DEPTH = DRAIN_QUEUE_DEPTH;
  localparam int SLOTS = DRAIN_SLOTS;
  localparam int STORE_W = ADDR_W + 8 + 64 + 1;

  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_PENDING = 3'd1;
  localparam logic [2:0] SLOT_REPLAY = 3'd2;
  localparam logic [2:0] SLOT_READY = 3'd3;
  localparam logic [2:0] SLOT_SKIP = 3'd4;

  // queue
  logic [QUEUE_DEPTH-1:0][HANDLE_W-1:0] queue_handle;
  logic [4:0]                           queue_head;
  logic [4:0]                           queue_tail;
  logic [HANDLE_W-1:0]                  queue_head_handle;
  logic [SEQ_W-1:0]                     queue_head_sequence;

  // slots
  logic [SLOTS-1:0][2:0]                slot_state;
  logic [SLOTS-1:0][2:0]                slot_state_next;
  logic [SLOTS-1:0][HANDLE_W-1:0]       slot_handle;
  logic [SLOTS-1:0][SEQ_W-1:0]          slot_sequence;
  logic [SLOTS-1:0][STORE_W-1:0]        slot_store;
  logic [SLOTS-1:0]                     slot_store_bank;
  logic [SLOTS-1:0]                     slot_store_overflow;
  logic [SLOTS-1:0]                     slot_clk;
  logic [2:0]                           alloc_slot;
  logic [2:0]                           present_slot;
  logic [2:0]                           present_state;

  // request choice
  logic [SLOTS-1:0]                     replay_wait;
  logic                                 replay_found;
  logic [2:0]                           replay_slot;
  logic                                 new_possible;
  logic                                 request_load;
  logic                                 take_replay;
  logic                                 take_new;
  logic [2:0]                           request_waited;

  // returns
  logic                                 bank_read_valid;
  logic [2:0]                           bank_read_slot;
  logic [2:0]                           bank_read_status;
  logic [ADDR_W-1:0]                    bank_read_addr;
  logic [7:0]                           bank_read_mask;
  logic [63:0]                          bank_read_data;
  logic [SEQ_W-1:0]                     bank_read_sequence;
  logic [63:0]                          bank_mask_bits;
  logic                                 bank_return_valid;
  logic [2:0]                           bank_return_slot;
  logic [2:0]                           bank_return_status;
  logic [ADDR_W-1:0]                    bank_return_addr;
  logic [7:0]                           bank_return_mask;
  logic [63:0]                          bank_return_data;
  logic [SEQ_W-1:0]                     bank_return_sequence;
  logic                                 bank_return_stale;
  logic                                 overflow_return_stale;
  logic                                 bank_return_good;
  logic                                 overflow_return_good;
  logic [STORE_W-1:0]                   bank_return_store;
  logic [STORE_W-1:0]                   overflow_return_store;

  // presentation
  logic                                 output_free;
  logic                                 drain_transfer;
  logic                                 present_from_slot;
  logic                                 bypass_bank;
  logic                                 bypass_overflow;
  logic                                 present_skip;
  logic                                 output_load;
  logic                                 present_advance;
  logic [STORE_W-1:0]                   output_source;
  logic [HANDLE_W-1:0]                  drain_handle;
  (* keep *) logic                      next_valid;
  logic [STORE_W-1:0]                   next_store;
  logic [HANDLE_W-1:0]                  next_handle;
  (* keep *) logic                      head_load;
  logic                                 skid_valid;
  logic [STORE_W-1:0]                   skid_store;
  logic [HANDLE_W-1:0]                  skid_handle;

  // drain queue
  assign queue_head_handle = queue_handle[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (commit_push_valid) begin
        queue_tail <= queue_tail + 5'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 5'd1;
      end
      queue_count <= queue_count + {5'd0, commit_push_valid} - {5'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (commit_push_valid && (queue_tail == 5'(entry))) begin
        queue_handle[entry] <= commit_push_handle;
      end
    end
  end

  // The steer numbers every commit from the core reset on, in the order of the pushes, so the head's commit
  // sequence is the count of pops. An entry keeps the sequence of the commit that took it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_sequence <= '0;
    end else if (queue_pop) begin
      queue_head_sequence <= queue_head_sequence + 1'b1;
    end
  end

  // oldest replay slot first
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      replay_wait[slot] = (slot_state[slot] == SLOT_REPLAY);
    end
  end

  always_comb begin
    replay_found = 1'b0;
    replay_slot = '0;
    for (int distance = SLOTS - 1; distance >= 0; distance--) begin
      if (replay_wait[present_slot + 3'(distance)]) begin
        replay_found = 1'b1;
        replay_slot = present_slot + 3'(distance);
      end
    end
  end

  // request register
  assign new_possible = (queue_count != 6'd0) && (slot_state[alloc_slot] == SLOT_FREE);

  assign request_load = !request_valid || request_grant;

  assign take_replay = request_load && replay_found;

  assign take_new = request_load && !replay_found && new_possible;

  assign queue_pop = take_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_waited <= '0;
      alloc_slot <= '0;
    end else begin
      if (request_load) begin
        request_valid <= take_replay || take_new;
        request_waited <= '0;
      end else if (request_waited != 3'd4) begin
        request_waited <= request_waited + 3'd1;
      end
      if (take_new) begin
        alloc_slot <= alloc_slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_replay) begin
      request_handle <= slot_handle[replay_slot];
      request_slot <= replay_slot;
    end else if (take_new) begin
      request_handle <= queue_head_handle;
      request_slot <= alloc_slot;
    end
  end

  assign request_force = (request_waited == 3'd4);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (take_new && (alloc_slot == 3'(slot))) begin
        slot_handle[slot] <= queue_head_handle;
        slot_sequence[slot] <= queue_head_sequence;
      end
    end
  end

  // bank read result
  always_comb begin
    bank_read_valid = 1'b0;
    bank_read_slot = '0;
    bank_read_status = '0;
    bank_read_addr = '0;
    bank_read_mask = '0;
    bank_read_data = '0;
    bank_read_sequence = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rr_valid[bank] && rr_drain[bank]) begin
        bank_read_valid = 1'b1;
        bank_read_slot = bank_read_slot | rr_slot[bank];
        bank_read_status = bank_read_status | rr_status[bank];
        bank_read_addr = bank_read_addr | rr_addr[bank];
        bank_read_mask = bank_read_mask | rr_mask[bank];
        bank_read_data = bank_read_data | rr_data[bank];
        bank_read_sequence = bank_read_sequence | rr_sequence[bank];
      end
    end
  end

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      bank_mask_bits[8*byte_index+:8] = {8{bank_read_mask[byte_index]}};
    end
  end

  // bank return register
  // The result is registered before the slot decision, at the cost of one cycle for a bank store, because it
  // arrives from the banks too late in the cycle for the slot clock gates high in the tree. The fields load
  // every cycle and stay zero without a drain result, so they need no gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_return_valid <= 1'b0;
    end else begin
      bank_return_valid <= bank_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_return_slot <= bank_read_slot;
    bank_return_status <= bank_read_status;
    bank_return_addr <= bank_read_addr;
    bank_return_mask <= bank_read_mask;
    bank_return_data <= bank_read_data & bank_mask_bits;
    bank_return_sequence <= bank_read_sequence;
  end

  // A live committed entry of the right generation may have been taken by a later store after a bad commit
  // named it, so a read counts only when the entry holds the slot's own commit.
  assign bank_return_stale = (bank_return_status == DR_STALE) ||
                             (bank_return_sequence != slot_sequence[bank_return_slot]);

  assign overflow_return_stale = (overflow_return_status == DR_STALE) ||
                                 (overflow_return_sequence != slot_sequence[overflow_return_slot]);

  assign bank_return_good = !bank_return_stale && ((bank_return_status == DR_OK) || (bank_return_status == DR_PARITY));

  assign overflow_return_good = !overflow_return_stale &&
                                ((overflow_return_status == DR_OK) || (overflow_return_status == DR_PARITY));

  assign bank_return_store = {bank_return_addr, bank_return_mask, bank_return_data, (bank_return_status == DR_PARITY)};

  assign overflow_return_store = {overflow_return_addr, overflow_return_mask, overflow_return_data, (overflow_return_status == DR_PARITY)};

  // oldest slot to the output register
  assign present_state = slot_state[present_slot];

  assign drain_transfer = drain_valid && drain_ready;

  // A store may leave its slot whenever the skid register is empty. It goes to the output register if that is
  // empty or transfers in this cycle, else it stays valid in the skid register.
  assign output_free = !skid_valid;

  assign present_from_slot = output_free && (present_state == SLOT_READY);

  assign bypass_bank = output_free && bank_return_valid && bank_return_good && (bank_return_slot == present_slot);

  assign bypass_overflow = output_free && overflow_return_valid && overflow_return_good && (overflow_return_slot == present_slot);

  assign present_skip = (present_state == SLOT_SKIP);

  assign output_load = present_from_slot || bypass_bank || bypass_overflow;

  assign present_advance = output_load || present_skip;

  always_comb begin
    if (present_from_slot) begin
      output_source = slot_store[present_slot];
    end else if (bypass_bank) begin
      output_source = bank_return_store;
    end else begin
      output_source = overflow_return_store;
    end
  end

  // slot states
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_state_next[slot] = slot_state[slot];
      slot_store_bank[slot] = 1'b0;
      slot_store_overflow[slot] = 1'b0;
      if (take_new && (alloc_slot == 3'(slot))) begin
        slot_state_next[slot] = SLOT_PENDING;
      end
      if (take_replay && (replay_slot == 3'(slot))) begin
        slot_state_next[slot] = SLOT_PENDING;
      end
      if (bank_return_valid && (bank_return_slot == 3'(slot))) begin
        if (bank_return_stale) begin
          slot_state_next[slot] = SLOT_SKIP;
        end else if (bank_return_status == DR_REPLAY) begin
          slot_state_next[slot] = SLOT_REPLAY;
        end else if (!bypass_bank) begin
          slot_state_next[slot] = SLOT_READY;
          slot_store_bank[slot] = 1'b1;
        end
      end
      if (overflow_return_valid && (overflow_return_slot == 3'(slot))) begin
        if (overflow_return_stale) begin
          slot_state_next[slot] = SLOT_SKIP;
        end else if (overflow_return_status == DR_REPLAY) begin
          slot_state_next[slot] = SLOT_REPLAY;
        end else if (!bypass_overflow) begin
          slot_state_next[slot] = SLOT_READY;
          slot_store_overflow[slot] = 1'b1;
        end
      end
      if (present_advance && (present_slot == 3'(slot))) begin
        slot_state_next[slot] = SLOT_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state <= '0;
      present_slot <= '0;
    end else begin
      slot_state <= slot_state_next;
      if (present_advance) begin
        present_slot <= present_slot + 3'd1;
      end
    end
  end

  // slot storage
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot

    sq_clock_gate u_gate (
      .clk(clk),
      .enable(slot_store_bank[slot] || slot_store_overflow[slot] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk[slot])
    );

    logic [STORE_W-1:0] stored;

    always_ff @(posedge slot_clk[slot]) begin
      if (slot_store_bank[slot]) begin
        stored <= bank_return_store;
      end else begin
        stored <= overflow_return_store;
      end
    end

    assign slot_store[slot] = stored;

  end

  // drain output register and its skid register
  // The next contents are formed without drain_ready, which selects last, so that the ready input meets only the
  // output register's enable and the two valids next to the drain port. The kept nets stop synthesis from moving
  // the ready deeper into the slot logic.
  assign next_valid = skid_valid || output_load;

  assign next_store = skid_valid ? skid_store : output_source;

  assign next_handle = skid_valid ? skid_handle : slot_handle[present_slot];

  assign head_load = drain_ready ? next_valid : (next_valid && !drain_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      drain_valid <= drain_ready ? next_valid : (drain_valid || next_valid);
      skid_valid <= drain_ready ? 1'b0 : (drain_valid && next_valid);
    end
  end

  // The skid register takes every store that leaves its slot, and holds it as valid only when the output register
  // is busy, so its enable does not wait for drain_ready.
  always_ff @(posedge clk) begin
    if (output_load) begin
      skid_store <= output_source;
      skid_handle <= slot_handle[present_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      {drain_addr, drain_mask, drain_data} <= next_store[STORE_W-1:1];
      drain_handle <= next_handle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_error <= 1'b0;
    end else if (head_load) begin
      drain_error <= next_store[0];
    end
  end

  // free request and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_request_valid <= 1'b0;
      sent_error <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      free_request_valid <= drain_transfer;
      sent_error <= drain_transfer && drain_error;
      protocol_error <= present_skip;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_transfer) begin
      free_request_handle <= drain_handle;
    end
  end

  assign error_handle = free_request_handle;

endmodule
