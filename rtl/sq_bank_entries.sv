// Entry state of a bank in flops, and every change to it at the end of Q3:
// the insert's way pick, the data write, the commit, the free and the flush
// kill. Killed ways stay valid until the walk, which visits one set a cycle
// from set 0 after each flush, frees them and hands their filter counts over
// for removal. A way taken in one of the two cycles before the flush's Q3 is
// freed by the kill itself, because the top answers that insert FLUSHED.

module sq_bank_entries
  import sq_pkg::*;
#(
  parameter int WAYS = 4,
  localparam int ENTRIES = SETS * WAYS,
  localparam int ENTRY_W = $clog2(ENTRIES)
) (
  input  logic                                        clk,
  input  logic                                        reset,

  input  logic                                        ins_valid,
  input  logic [7:0]                                  ins_mask,
  input  logic [AGE_W-1:0]                            ins_age,
  input  logic [3:0]                                  ins_set,
  input  logic [PTAG_W-1:0]                           ins_ptag,
  input  logic [FIDX_W-1:0]                           ins_fidx,

  input  logic                                        dw_valid,
  input  logic [3:0]                                  dw_set,
  input  logic [2:0]                                  dw_way,
  input  logic                                        dw_generation,

  input  logic                                        cm_valid,
  input  logic [3:0]                                  cm_set,
  input  logic [2:0]                                  cm_way,
  input  logic                                        cm_generation,
  input  logic [SEQ_W-1:0]                            cm_sequence,

  input  logic                                        fr_valid,
  input  logic [3:0]                                  fr_set,
  input  logic [2:0]                                  fr_way,

  input  logic                                        fl_valid,
  input  logic [AGE_W-1:0]                            fl_age,

  output logic [SETS-1:0][WAYS-1:0]                   entry_valid,
  output logic [SETS-1:0][WAYS-1:0]                   entry_killed,
  output logic [SETS-1:0][WAYS-1:0]                   entry_committed,
  output logic [SETS-1:0][WAYS-1:0]                   entry_data_valid,
  output logic [SETS-1:0][WAYS-1:0]                   entry_generation,
  output logic [SETS-1:0][WAYS-1:0][PTAG_W-1:0]       entry_ptag,
  output logic [SETS-1:0][WAYS-1:0][7:0]              entry_mask,
  output logic [SETS-1:0][WAYS-1:0][AGE_W-1:0]        entry_age,
  output logic [SETS-1:0][WAYS-1:0][SEQ_W-1:0]        entry_sequence,

  output logic                                        write_valid,
  output logic                                        write_insert,
  output logic [ENTRY_W-1:0]                          write_entry,

  output logic                                        count_insert,
  output logic [WAYS+2:0]                             count_remove,
  output logic [WAYS+2:0][FIDX_W-1:0]                 count_index,

  output logic                                        ia_valid,
  output logic                                        ia_full,
  output logic                                        ia_flushed,
  output logic [2:0]                                  ia_way,
  output logic                                        ia_generation,

  output logic                                        empty,
  output logic                                        busy
);

  logic [SETS-1:0][WAYS-1:0][FIDX_W-1:0] entry_fidx;

  logic [WAYS-1:0]            free_ways;
  logic [WAYS-1:0]            pick;
  logic [2:0]                 pick_way;
  logic                       set_full;
  logic                       insert_flushed;
  logic                       insert_accept;

  logic [SETS-1:0][WAYS-1:0]  insert_load;
  logic [SETS-1:0][WAYS-1:0]  insert_take;
  logic [SETS-1:0][WAYS-1:0]  data_take;
  logic [SETS-1:0][WAYS-1:0]  commit_take;
  logic [SETS-1:0][WAYS-1:0]  free_take;
  logic [SETS-1:0][WAYS-1:0]  kill_age;
  logic [SETS-1:0][WAYS-1:0]  kill_state;
  logic [SETS-1:0][WAYS-1:0]  keep;
  logic [SETS-1:0][WAYS-1:0]  walk_take;
  logic [1:0][SETS-1:0][WAYS-1:0] recent_select;
  logic [1:0]                 recent_live;
  logic [1:0]                 recent_commit;
  logic [1:0]                 fresh_kill;
  logic [SETS-1:0][WAYS-1:0]  fresh;
  logic [SETS-1:0][WAYS-1:0]  drop;
  logic [SETS-1:0][WAYS-1:0]  valid_next;
  logic [SETS-1:0][WAYS-1:0]  remaining;
  logic [ENTRIES-1:0][FIDX_W-1:0] freed_fidx;
  logic [SETS-1:0]            walk_select;

  logic                       walk_active;
  logic [3:0]                 walk_set;

  // ways taken in the last two Q3 cycles, newest first
  logic [1:0]                 recent_valid;
  logic [1:0][3:0]            recent_set;
  logic [1:0][2:0]            recent_way;
  logic [1:0][FIDX_W-1:0]     recent_fidx;
  logic [1:0][AGE_W-1:0]      recent_age;
  logic [1:0]                 recent_generation;

  // insert way pick, lowest free way first
  assign free_ways = ~entry_valid[ins_set];

  always_comb begin
    pick = '0;
    pick_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (free_ways[w]) begin
        pick = '0;
        pick[w] = 1'b1;
        pick_way = 3'(w);
      end
    end
  end

  assign set_full = !(|free_ways);
  assign insert_flushed = fl_valid && flush_kills(ins_age, fl_age);
  assign insert_accept = ins_valid && !set_full && !insert_flushed;

  // per entry requests
  for (genvar s = 0; s < SETS; s++) begin : g_take_set
    for (genvar w = 0; w < WAYS; w++) begin : g_take_way
      logic live;

      assign live = entry_valid[s][w] && !entry_killed[s][w];

      // the fields of a free way may be loaded before the flush check, which
      // only has to stop the valid bit
      assign insert_load[s][w] = ins_valid && (ins_set == 4'(s)) && pick[w];

      assign insert_take[s][w] = insert_load[s][w] && !insert_flushed;

      assign data_take[s][w] = dw_valid && (dw_set == 4'(s)) && (dw_way == 3'(w)) && live &&
                               (entry_generation[s][w] == dw_generation) && !entry_data_valid[s][w];

      // a second commit of a committed store must not overwrite its sequence
      assign commit_take[s][w] = cm_valid && (cm_set == 4'(s)) && (cm_way == 3'(w)) && live &&
                                 (entry_generation[s][w] == cm_generation) && !entry_committed[s][w];

      assign free_take[s][w] = fr_valid && (fr_set == 4'(s)) && (fr_way == 3'(w)) && entry_valid[s][w];

      // a commit in the same cycle wins over the flush
      assign kill_state[s][w] = fl_valid && live && !entry_committed[s][w] && !commit_take[s][w];

      assign kill_age[s][w] = flush_kills(entry_age[s][w], fl_age);

      assign walk_take[s][w] = walk_active && (walk_set == 4'(s)) && entry_killed[s][w];

      for (genvar r = 0; r < 2; r++) begin : g_recent
        assign recent_select[r][s][w] = (recent_set[r] == 4'(s)) && (recent_way[r] == 3'(w));
      end

      // a way taken in the last two cycles is freed by its kill
      assign fresh[s][w] = (recent_valid[0] && recent_select[0][s][w] && !recent_commit[0]) ||
                           (recent_valid[1] && recent_select[1][s][w] && !recent_commit[1]);

      assign drop[s][w] = kill_state[s][w] && fresh[s][w];

      assign keep[s][w] = entry_valid[s][w] && !free_take[s][w] && !walk_take[s][w];

      // the late age compare enters at the last gate
      assign valid_next[s][w] = insert_take[s][w] || (keep[s][w] && !drop[s][w]) ||
                                (keep[s][w] && !kill_age[s][w]);

      assign freed_fidx[s*WAYS+w] = entry_fidx[s][w] & {FIDX_W{free_take[s][w]}};
    end
  end

  // entry flops
  for (genvar s = 0; s < SETS; s++) begin : g_entry_set
    for (genvar w = 0; w < WAYS; w++) begin : g_entry_way
      always_ff @(posedge clk) begin
        if (reset) begin
          entry_valid[s][w] <= 1'b0;
          entry_killed[s][w] <= 1'b0;
          entry_generation[s][w] <= 1'b0;
        end else begin
          entry_valid[s][w] <= valid_next[s][w];
          entry_killed[s][w] <= (kill_state[s][w] && !fresh[s][w] && kill_age[s][w]) ||
                                (entry_killed[s][w] && !walk_take[s][w]);
          entry_generation[s][w] <= entry_generation[s][w] ^ (free_take[s][w] || walk_take[s][w]);
        end
      end

      always_ff @(posedge clk) begin
        if (insert_load[s][w]) begin
          entry_committed[s][w] <= 1'b0;
        end else if (commit_take[s][w]) begin
          entry_committed[s][w] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (insert_load[s][w]) begin
          entry_data_valid[s][w] <= 1'b0;
        end else if (data_take[s][w]) begin
          entry_data_valid[s][w] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (insert_load[s][w]) begin
          entry_ptag[s][w] <= ins_ptag;
          entry_mask[s][w] <= ins_mask;
          entry_age[s][w] <= ins_age;
          entry_fidx[s][w] <= ins_fidx;
        end
      end

      always_ff @(posedge clk) begin
        if (commit_take[s][w]) begin
          entry_sequence[s][w] <= cm_sequence;
        end
      end
    end
  end

  // walk
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b0;
      walk_set <= '0;
    end else if (fl_valid) begin
      walk_active <= 1'b1;
      walk_set <= '0;
    end else if (walk_active) begin
      walk_active <= walk_set != 4'd15;
      walk_set <= walk_set + 4'd1;
    end
  end

  // recent way picks
  always_ff @(posedge clk) begin
    if (reset) begin
      recent_valid <= '0;
    end else begin
      recent_valid <= {recent_valid[0], insert_accept};
    end
  end

  always_ff @(posedge clk) begin
    recent_set <= {recent_set[0], ins_set};
    recent_way <= {recent_way[0], pick_way};
    recent_fidx <= {recent_fidx[0], ins_fidx};
    recent_age <= {recent_age[0], ins_age};
    recent_generation <= {recent_generation[0], |(entry_generation[ins_set] & pick)};
  end

  // The top answers an insert FLUSHED when the flush follows it by up to two cycles, so that store never
  // held the way. The kill frees the way at once and keeps its generation, and removes its count. A commit
  // that takes the way blocks it, and the count removal repeats the kill from the recent registers, off the
  // entry path. A stale commit to the way must not block it, so the commit's generation is compared too.
  for (genvar r = 0; r < 2; r++) begin : g_fresh
    assign recent_live[r] = |(entry_valid & ~entry_killed & ~entry_committed & recent_select[r]);

    assign recent_commit[r] = cm_valid && (cm_set == recent_set[r]) && (cm_way == recent_way[r]) &&
                              (cm_generation == recent_generation[r]);

    assign fresh_kill[r] = fl_valid && recent_valid[r] && recent_live[r] && !recent_commit[r] &&
                           flush_kills(recent_age[r], fl_age);
  end

  // filter counts
  assign count_insert = insert_accept;

  always_comb begin
    count_remove[0] = |free_take;
    count_index[0] = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      count_index[0] = count_index[0] | freed_fidx[e];
    end
  end

  for (genvar s = 0; s < SETS; s++) begin : g_walk_select
    assign walk_select[s] = walk_active && (walk_set == 4'(s));
  end

  // one-hot set select of the walk, per way
  for (genvar w = 0; w < WAYS; w++) begin : g_walk_count
    logic [SETS-1:0]             walked;
    logic [SETS-1:0][FIDX_W-1:0] walked_fidx;
    logic [FIDX_W-1:0]           way_fidx;

    for (genvar s = 0; s < SETS; s++) begin : g_set
      assign walked[s] = walk_select[s] && entry_killed[s][w];
      assign walked_fidx[s] = entry_fidx[s][w] & {FIDX_W{walk_select[s]}};
    end

    always_comb begin
      way_fidx = '0;
      for (int s = 0; s < SETS; s++) begin
        way_fidx = way_fidx | walked_fidx[s];
      end
    end

    assign count_remove[w+1] = |walked;
    assign count_index[w+1] = way_fidx;
  end

  for (genvar r = 0; r < 2; r++) begin : g_fresh_count
    assign count_remove[WAYS+1+r] = fresh_kill[r];
    assign count_index[WAYS+1+r] = recent_fidx[r];
  end

  // macro write of the insert or the data write, which never meet in a bank
  always_comb begin
    write_valid = insert_accept || (|data_take);
    write_insert = ins_valid;
    if (ins_valid) begin
      write_entry = ENTRY_W'(ins_set * WAYS) + ENTRY_W'(pick_way);
    end else begin
      write_entry = ENTRY_W'(dw_set * WAYS) + ENTRY_W'(dw_way);
    end
  end

  // insert answer
  always_ff @(posedge clk) begin
    if (reset) begin
      ia_valid <= 1'b0;
    end else begin
      ia_valid <= ins_valid;
    end
  end

  always_ff @(posedge clk) begin
    ia_full <= set_full && !insert_flushed;
    ia_flushed <= insert_flushed;
    ia_way <= pick_way;
    ia_generation <= |(entry_generation[ins_set] & pick);
  end

  // empty without the late inputs, the insert's way pick and a flush's drop
  assign remaining = entry_valid & ~free_take & ~walk_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      empty <= 1'b1;
    end else begin
      empty <= !insert_accept && !(|remaining);
    end
  end

  assign busy = ia_valid || walk_active || !empty || (|recent_valid);

endmodule
