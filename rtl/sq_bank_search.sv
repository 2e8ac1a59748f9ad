// Set search of a bank. In Q3 a load reads its set from the entry flops and
// marks the candidate ways (live, partial tag equal, mask overlapping, older
// than the load, filter count not zero), and every pair of ways is ordered by
// age or commit sequence. In Q4 the candidate younger than all others is
// selected, its macro word is read when its data was there in Q3, and its
// order key is registered for the merge at the top. A drain read names its way directly
// and is checked for a live committed entry of the right generation.

module sq_bank_search
  import sq_pkg::*;
#(
  parameter int WAYS = 4,
  localparam int ENTRIES = SETS * WAYS,
  localparam int ENTRY_W = $clog2(ENTRIES),
  localparam int DEPTH = (ENTRIES + 31) / 32,
  localparam int DEPTH_W = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic                                   clk,
  input  logic                                   reset,

  input  logic                                   query_valid,
  input  logic                                   query_drain,
  input  logic                                   query_port,
  input  logic [2:0]                             query_slot,
  input  logic [ADDR_W-1:0]                      query_addr,
  input  logic [7:0]                             query_mask,
  input  logic [AGE_W-1:0]                       query_age,
  input  logic [3:0]                             query_set,
  input  logic [SETS-1:0]                        query_set_select,
  input  logic [PTAG_W-1:0]                      query_ptag,
  input  logic [2:0]                             query_way,
  input  logic                                   query_generation,
  input  logic                                   filter_nonzero,

  input  logic [SETS-1:0][WAYS-1:0]              entry_valid,
  input  logic [SETS-1:0][WAYS-1:0]              entry_killed,
  input  logic [SETS-1:0][WAYS-1:0]              entry_committed,
  input  logic [SETS-1:0][WAYS-1:0]              entry_data_valid,
  input  logic [SETS-1:0][WAYS-1:0]              entry_generation,
  input  logic [SETS-1:0][WAYS-1:0][PTAG_W-1:0]  entry_ptag,
  input  logic [SETS-1:0][WAYS-1:0][7:0]         entry_mask,
  input  logic [SETS-1:0][WAYS-1:0][AGE_W-1:0]   entry_age,
  input  logic [SETS-1:0][WAYS-1:0][SEQ_W-1:0]   entry_sequence,

  output logic                                   read_valid,
  output logic [ENTRY_W-1:0]                     read_entry,

  output logic                                   select_valid,
  output logic                                   select_drain,
  output logic                                   select_port,
  output logic [2:0]                             select_slot,
  output logic [ADDR_W-1:0]                      select_address,
  output logic                                   select_hit,
  output logic                                   select_data_valid,
  output logic [7:0]                             select_mask,
  output logic                                   select_cover,
  output logic                                   select_committed,
  output logic [SEQ_W-1:0]                       select_sequence,
  output logic [AGE_W-1:0]                       select_age,
  output logic [2:0]                             select_way,
  output logic                                   select_generation,
  output logic [DEPTH_W-1:0]                     select_depth,

  output logic                                   rk_valid,
  output logic                                   rk_port,
  output logic                                   rk_hit,
  output logic                                   rk_committed,
  output logic [SEQ_W-1:0]                       rk_sequence,
  output logic [AGE_W-1:0]                       rk_age,

  output logic                                   busy
);

  localparam int PAIRS = WAYS * WAYS;

  // Q3 set read
  logic [WAYS-1:0]              set_valid;
  logic [WAYS-1:0]              set_killed;
  logic [WAYS-1:0]              set_committed;
  logic [WAYS-1:0]              set_data_valid;
  logic [WAYS-1:0]              set_generation;
  logic [WAYS-1:0][PTAG_W-1:0]  set_ptag;
  logic [WAYS-1:0][7:0]         set_mask;
  logic [WAYS-1:0][AGE_W-1:0]   set_age;
  logic [WAYS-1:0][SEQ_W-1:0]   set_sequence;

  logic [WAYS-1:0]              candidate;
  logic [WAYS-1:0][7:0]         overlap;
  logic [PAIRS-1:0]             younger;
  logic                         drain_live;

  // Q3 to Q4
  logic                         q4_valid;
  logic                         q4_drain;
  logic                         q4_port;
  logic [2:0]                   q4_slot;
  logic [ADDR_W-1:0]            q4_address;
  logic [7:0]                   q4_mask;
  logic [3:0]                   q4_set;
  logic                         q4_drain_live;
  logic [WAYS-1:0]              q4_candidate;
  logic [PAIRS-1:0]             q4_younger;
  logic [WAYS-1:0]              q4_committed;
  logic [WAYS-1:0]              q4_data_valid;
  logic [WAYS-1:0]              q4_generation;
  logic [WAYS-1:0][7:0]         q4_overlap;
  logic [WAYS-1:0][AGE_W-1:0]   q4_age;
  logic [WAYS-1:0][SEQ_W-1:0]   q4_sequence;

  // Q4 select
  logic [WAYS-1:0]              selected;
  logic [WAYS-1:0][ENTRY_W-1:0] way_entry;

  // set read by the decoded set
  always_comb begin
    set_valid = '0;
    set_killed = '0;
    set_committed = '0;
    set_data_valid = '0;
    set_generation = '0;
    set_ptag = '0;
    set_mask = '0;
    set_age = '0;
    set_sequence = '0;
    for (int s = 0; s < SETS; s++) begin
      set_valid = set_valid | (entry_valid[s] & {WAYS{query_set_select[s]}});
      set_killed = set_killed | (entry_killed[s] & {WAYS{query_set_select[s]}});
      set_committed = set_committed | (entry_committed[s] & {WAYS{query_set_select[s]}});
      set_data_valid = set_data_valid | (entry_data_valid[s] & {WAYS{query_set_select[s]}});
      set_generation = set_generation | (entry_generation[s] & {WAYS{query_set_select[s]}});
      set_ptag = set_ptag | (entry_ptag[s] & {WAYS*PTAG_W{query_set_select[s]}});
      set_mask = set_mask | (entry_mask[s] & {WAYS*8{query_set_select[s]}});
      set_age = set_age | (entry_age[s] & {WAYS*AGE_W{query_set_select[s]}});
      set_sequence = set_sequence | (entry_sequence[s] & {WAYS*SEQ_W{query_set_select[s]}});
    end
  end

  // candidates; a drain read takes its own way
  always_comb begin
    drain_live = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      overlap[w] = set_mask[w] & query_mask;
      if (query_drain) begin
        candidate[w] = query_way == 3'(w);
      end else begin
        candidate[w] = set_valid[w] && !set_killed[w] && (set_ptag[w] == query_ptag) && (|overlap[w]) &&
                       (set_committed[w] || age_older(set_age[w], query_age)) && filter_nonzero;
      end
      if (query_way == 3'(w)) begin
        drain_live = set_valid[w] && !set_killed[w] && set_committed[w] && (set_generation[w] == query_generation);
      end
    end
  end

  // pairwise order: younger[w * WAYS + v] when way w is younger than way v
  always_comb begin
    younger = '0;
    for (int w = 0; w < WAYS; w++) begin
      for (int v = w + 1; v < WAYS; v++) begin
        younger[w*WAYS+v] = store_younger(set_committed[w], set_sequence[w], set_age[w],
                                          set_committed[v], set_sequence[v], set_age[v]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      q4_valid <= 1'b0;
    end else begin
      q4_valid <= query_valid;
    end
  end

  always_ff @(posedge clk) begin
    q4_drain <= query_drain;
    q4_port <= query_port;
    q4_slot <= query_slot;
    q4_address <= query_addr;
    q4_mask <= query_mask;
    q4_set <= query_set;
    q4_drain_live <= drain_live;
    q4_candidate <= candidate & {WAYS{query_valid}};
    q4_younger <= younger;
    q4_committed <= set_committed;
    q4_data_valid <= set_data_valid;
    q4_generation <= set_generation;
    q4_overlap <= overlap;
    q4_age <= set_age;
    q4_sequence <= set_sequence;
  end

  // youngest candidate
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      selected[w] = q4_candidate[w];
      for (int v = 0; v < WAYS; v++) begin
        if (v < w) begin
          selected[w] = selected[w] && (!q4_candidate[v] || !q4_younger[v*WAYS+w]);
        end else if (v > w) begin
          selected[w] = selected[w] && (!q4_candidate[v] || q4_younger[w*WAYS+v]);
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_entry[w] = ENTRY_W'(q4_set * WAYS) + ENTRY_W'(w);
    end
  end

  always_comb begin
    read_entry = '0;
    select_way = '0;
    select_data_valid = 1'b0;
    select_mask = '0;
    select_committed = 1'b0;
    select_sequence = '0;
    select_age = '0;
    select_generation = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      read_entry = read_entry | (way_entry[w] & {ENTRY_W{selected[w]}});
      select_way = select_way | (3'(w) & {3{selected[w]}});
      select_data_valid = select_data_valid | (q4_data_valid[w] && selected[w]);
      select_mask = select_mask | (q4_overlap[w] & {8{selected[w]}});
      select_committed = select_committed | (q4_committed[w] && selected[w]);
      select_sequence = select_sequence | (q4_sequence[w] & {SEQ_W{selected[w]}});
      select_age = select_age | (q4_age[w] & {AGE_W{selected[w]}});
      select_generation = select_generation | (q4_generation[w] && selected[w]);
    end
  end

  assign select_valid = q4_valid;
  assign select_drain = q4_drain;
  assign select_port = q4_port;
  assign select_slot = q4_slot;
  assign select_address = q4_address;
  assign select_hit = q4_drain ? q4_drain_live : (|q4_candidate);
  assign select_cover = &(select_mask | ~q4_mask);
  assign select_depth = DEPTH_W'(read_entry >> 5);

  // Only a store whose data was written before Q3 is read. A data write taken
  // in the same Q3 writes this word at the end of Q4, on the read's own edge.
  assign read_valid = q4_valid && select_data_valid && (q4_drain ? q4_drain_live : (|q4_candidate));

  // order key of a load's selection, a cycle ahead of its result
  always_ff @(posedge clk) begin
    if (reset) begin
      rk_valid <= 1'b0;
    end else begin
      rk_valid <= q4_valid && !q4_drain;
    end
  end

  always_ff @(posedge clk) begin
    rk_port <= q4_port;
    rk_hit <= |q4_candidate;
    rk_committed <= select_committed;
    rk_sequence <= select_sequence;
    rk_age <= select_age;
  end

  assign busy = q4_valid || rk_valid;

endmodule
