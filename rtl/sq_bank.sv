// Bank partition of the store queue: 16 sets of WAYS stores with partial tags,
// masks, ages and state in flops, and address, data and parity in the macros.
// Requests are captured at the end of Q2, every state change takes effect at
// the end of Q3, and a load or drain read leaves the rr registers at the end
// of Q5. The root clock gate stops the whole bank when it holds no store and
// has nothing in flight.

module sq_bank
  import sq_pkg::*;
#(
  parameter int WAYS = BANK_WAYS,
  localparam int ENTRIES = SETS * WAYS,
  localparam int ENTRY_W = $clog2(ENTRIES),
  localparam int DEPTH = (ENTRIES + 31) / 32,
  localparam int DEPTH_W = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         scan_in,
  output logic [1:0]         scan_out,

  input  logic [1:0]         rd_sel,
  input  logic [ADDR_W-1:0]  ld0_addr,
  input  logic [7:0]         ld0_mask,
  input  logic [AGE_W-1:0]   ld0_age,
  input  logic [3:0]         ld0_set,
  input  logic [PTAG_W-1:0]  ld0_ptag,
  input  logic [FIDX_W-1:0]  ld0_fidx,
  input  logic [ADDR_W-1:0]  ld1_addr,
  input  logic [7:0]         ld1_mask,
  input  logic [AGE_W-1:0]   ld1_age,
  input  logic [3:0]         ld1_set,
  input  logic [PTAG_W-1:0]  ld1_ptag,
  input  logic [FIDX_W-1:0]  ld1_fidx,
  input  logic [3:0]         dr_set,
  input  logic [2:0]         dr_way,
  input  logic               dr_generation,
  input  logic [2:0]         dr_slot,

  input  logic               ins_valid,
  input  logic [ADDR_W-1:0]  ins_addr,
  input  logic [7:0]         ins_mask,
  input  logic [AGE_W-1:0]   ins_age,
  input  logic [3:0]         ins_set,
  input  logic [PTAG_W-1:0]  ins_ptag,
  input  logic [FIDX_W-1:0]  ins_fidx,

  input  logic               dw_valid,
  input  logic [3:0]         dw_set,
  input  logic [2:0]         dw_way,
  input  logic               dw_generation,
  input  logic [63:0]        dw_data,
  input  logic               dw_poison,

  input  logic               cm_valid,
  input  logic [3:0]         cm_set,
  input  logic [2:0]         cm_way,
  input  logic               cm_generation,
  input  logic [SEQ_W-1:0]   cm_sequence,

  input  logic               fr_valid,
  input  logic [3:0]         fr_set,
  input  logic [2:0]         fr_way,

  input  logic               fl_valid,
  input  logic [AGE_W-1:0]   fl_age,

  output logic               ia_valid,
  output logic               ia_full,
  output logic               ia_flushed,
  output logic [2:0]         ia_way,
  output logic               ia_generation,

  output logic               rk_valid,
  output logic               rk_port,
  output logic               rk_hit,
  output logic               rk_committed,
  output logic [SEQ_W-1:0]   rk_sequence,
  output logic [AGE_W-1:0]   rk_age,

  output logic               rr_valid,
  output logic               rr_drain,
  output logic               rr_port,
  output logic [2:0]         rr_slot,
  output logic [2:0]         rr_status,
  output logic [63:0]        rr_data,
  output logic [7:0]         rr_mask,
  output logic [ADDR_W-1:0]  rr_addr,
  output logic               rr_hit,
  output logic               rr_committed,
  output logic [SEQ_W-1:0]   rr_sequence,
  output logic [AGE_W-1:0]   rr_age,
  output logic [2:0]         rr_way,
  output logic               rr_generation,

  output logic               empty
);

  logic                bank_clk;
  logic                reset;
  logic                request;
  logic                clock_enable;

  // Q2 to Q3 registers
  logic                query_valid;
  logic                query_drain;
  logic                query_port;
  logic [2:0]          query_slot;
  logic [ADDR_W-1:0]   query_addr;
  logic [7:0]          query_mask;
  logic [AGE_W-1:0]    query_age;
  logic [3:0]          query_set;
  logic [SETS-1:0]     query_set_select;
  logic [3:0]          query_set_next;
  logic [PTAG_W-1:0]   query_ptag;
  logic [FIDX_W-1:0]   query_fidx;
  logic [2:0]          query_way;
  logic                query_generation;

  logic                ins_q_valid;
  logic [ADDR_W-1:0]   ins_q_addr;
  logic [7:0]          ins_q_mask;
  logic [AGE_W-1:0]    ins_q_age;
  logic [3:0]          ins_q_set;
  logic [PTAG_W-1:0]   ins_q_ptag;
  logic [FIDX_W-1:0]   ins_q_fidx;

  logic                dw_q_valid;
  logic [3:0]          dw_q_set;
  logic [2:0]          dw_q_way;
  logic                dw_q_generation;
  logic [63:0]         dw_q_data;
  logic                dw_q_poison;

  logic                cm_q_valid;
  logic [3:0]          cm_q_set;
  logic [2:0]          cm_q_way;
  logic                cm_q_generation;
  logic [SEQ_W-1:0]    cm_q_sequence;

  logic                fr_q_valid;
  logic [3:0]          fr_q_set;
  logic [2:0]          fr_q_way;

  logic                fl_q_valid;
  logic [AGE_W-1:0]    fl_q_age;

  // entry state
  logic [SETS-1:0][WAYS-1:0]              entry_valid;
  logic [SETS-1:0][WAYS-1:0]              entry_killed;
  logic [SETS-1:0][WAYS-1:0]              entry_committed;
  logic [SETS-1:0][WAYS-1:0]              entry_data_valid;
  logic [SETS-1:0][WAYS-1:0]              entry_generation;
  logic [SETS-1:0][WAYS-1:0][PTAG_W-1:0]  entry_ptag;
  logic [SETS-1:0][WAYS-1:0][7:0]         entry_mask;
  logic [SETS-1:0][WAYS-1:0][AGE_W-1:0]   entry_age;
  logic [SETS-1:0][WAYS-1:0][SEQ_W-1:0]   entry_sequence;

  logic                              write_valid;
  logic                              write_insert;
  logic [ENTRY_W-1:0]                write_entry;
  logic                              count_insert;
  logic [WAYS+2:0]                   count_remove;
  logic [WAYS+2:0][FIDX_W-1:0]       count_index;
  logic                              filter_nonzero;

  logic                              read_valid;
  logic [ENTRY_W-1:0]                read_entry;
  logic [DEPTH-1:0][ADDR_W-1:0]      read_address;
  logic [DEPTH-1:0][63:0]            read_data;
  logic [DEPTH-1:0][7:0]             read_parity;

  logic                              select_valid;
  logic                              select_drain;
  logic                              select_port;
  logic [2:0]                        select_slot;
  logic [ADDR_W-1:0]                 select_address;
  logic                              select_hit;
  logic                              select_data_valid;
  logic [7:0]                        select_mask;
  logic                              select_cover;
  logic                              select_committed;
  logic [SEQ_W-1:0]                  select_sequence;
  logic [AGE_W-1:0]                  select_age;
  logic [2:0]                        select_way;
  logic                              select_generation;
  logic [DEPTH_W-1:0]                select_depth;

  logic                              entries_busy;
  logic                              filter_busy;
  logic                              search_busy;
  logic                              array_busy;
  logic                              read_busy;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // root clock gate, held open in reset
  assign request = (rd_sel != 2'd0) || ins_valid || dw_valid || cm_valid || fr_valid || fl_valid;

  assign clock_enable = request || query_valid || ins_q_valid || dw_q_valid || cm_q_valid || fr_q_valid ||
                        fl_q_valid || entries_busy || filter_busy || search_busy || array_busy ||
                        read_busy || reset || !rst_n;

  sq_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    reset <= !rst_n;
  end

  // read request: one load bus or the drain bus
  always_ff @(posedge bank_clk) begin
    if (reset) begin
      query_valid <= 1'b0;
    end else begin
      query_valid <= rd_sel != 2'd0;
    end
  end

  always_ff @(posedge bank_clk) begin
    query_drain <= rd_sel == 2'd3;
    query_port <= rd_sel == 2'd2;
    query_slot <= dr_slot;
    query_way <= dr_way;
    query_generation <= dr_generation;
    if (rd_sel[1]) begin
      query_addr <= ld1_addr;
      query_age <= ld1_age;
      query_ptag <= ld1_ptag;
      query_fidx <= ld1_fidx;
    end else begin
      query_addr <= ld0_addr;
      query_age <= ld0_age;
      query_ptag <= ld0_ptag;
      query_fidx <= ld0_fidx;
    end
    case (rd_sel)
      2'd2: begin
        query_mask <= ld1_mask;
      end
      2'd3: begin
        query_mask <= 8'hFF;
      end
      default: begin
        query_mask <= ld0_mask;
      end
    endcase
    query_set <= query_set_next;
  end

  // the set is also decoded ahead of the register to shorten the Q3 set read
  always_comb begin
    case (rd_sel)
      2'd2: query_set_next = ld1_set;
      2'd3: query_set_next = dr_set;
      default: query_set_next = ld0_set;
    endcase
  end

  always_ff @(posedge bank_clk) begin
    for (int s = 0; s < SETS; s++) begin
      query_set_select[s] <= query_set_next == 4'(s);
    end
  end

  // state change requests
  always_ff @(posedge bank_clk) begin
    if (reset) begin
      ins_q_valid <= 1'b0;
      dw_q_valid <= 1'b0;
      cm_q_valid <= 1'b0;
      fr_q_valid <= 1'b0;
      fl_q_valid <= 1'b0;
    end else begin
      ins_q_valid <= ins_valid;
      dw_q_valid <= dw_valid;
      cm_q_valid <= cm_valid;
      fr_q_valid <= fr_valid;
      fl_q_valid <= fl_valid;
    end
  end

  always_ff @(posedge bank_clk) begin
    ins_q_addr <= ins_addr;
    ins_q_mask <= ins_mask;
    ins_q_age <= ins_age;
    ins_q_set <= ins_set;
    ins_q_ptag <= ins_ptag;
    ins_q_fidx <= ins_fidx;
    dw_q_set <= dw_set;
    dw_q_way <= dw_way;
    dw_q_generation <= dw_generation;
    dw_q_data <= dw_data;
    dw_q_poison <= dw_poison;
    cm_q_set <= cm_set;
    cm_q_way <= cm_way;
    cm_q_generation <= cm_generation;
    cm_q_sequence <= cm_sequence;
    fr_q_set <= fr_set;
    fr_q_way <= fr_way;
    fl_q_age <= fl_age;
  end

  sq_bank_entries #(.WAYS(WAYS)) u_entries (
    .clk             (bank_clk),
    .reset           (reset),
    .ins_valid       (ins_q_valid),
    .ins_mask        (ins_q_mask),
    .ins_age         (ins_q_age),
    .ins_set         (ins_q_set),
    .ins_ptag        (ins_q_ptag),
    .ins_fidx        (ins_q_fidx),
    .dw_valid        (dw_q_valid),
    .dw_set          (dw_q_set),
    .dw_way          (dw_q_way),
    .dw_generation   (dw_q_generation),
    .cm_valid        (cm_q_valid),
    .cm_set          (cm_q_set),
    .cm_way          (cm_q_way),
    .cm_generation   (cm_q_generation),
    .cm_sequence     (cm_q_sequence),
    .fr_valid        (fr_q_valid),
    .fr_set          (fr_q_set),
    .fr_way          (fr_q_way),
    .fl_valid        (fl_q_valid),
    .fl_age          (fl_q_age),
    .entry_valid     (entry_valid),
    .entry_killed    (entry_killed),
    .entry_committed (entry_committed),
    .entry_data_valid(entry_data_valid),
    .entry_generation(entry_generation),
    .entry_ptag      (entry_ptag),
    .entry_mask      (entry_mask),
    .entry_age       (entry_age),
    .entry_sequence  (entry_sequence),
    .write_valid     (write_valid),
    .write_insert    (write_insert),
    .write_entry     (write_entry),
    .count_insert    (count_insert),
    .count_remove    (count_remove),
    .count_index     (count_index),
    .ia_valid        (ia_valid),
    .ia_full         (ia_full),
    .ia_flushed      (ia_flushed),
    .ia_way          (ia_way),
    .ia_generation   (ia_generation),
    .empty           (empty),
    .busy            (entries_busy)
  );

  sq_bank_filter #(.REMOVALS(WAYS + 3)) u_filter (
    .clk           (bank_clk),
    .reset         (reset),
    .insert_valid  (count_insert),
    .insert_index  (ins_q_fidx),
    .remove_valid  (count_remove),
    .remove_index  (count_index),
    .lookup_index  (query_fidx),
    .lookup_nonzero(filter_nonzero),
    .pending       (filter_busy)
  );

  sq_bank_search #(.WAYS(WAYS)) u_search (
    .clk              (bank_clk),
    .reset            (reset),
    .query_valid      (query_valid),
    .query_drain      (query_drain),
    .query_port       (query_port),
    .query_slot       (query_slot),
    .query_addr       (query_addr),
    .query_mask       (query_mask),
    .query_age        (query_age),
    .query_set        (query_set),
    .query_set_select (query_set_select),
    .query_ptag       (query_ptag),
    .query_way        (query_way),
    .query_generation (query_generation),
    .filter_nonzero   (filter_nonzero),
    .entry_valid      (entry_valid),
    .entry_killed     (entry_killed),
    .entry_committed  (entry_committed),
    .entry_data_valid (entry_data_valid),
    .entry_generation (entry_generation),
    .entry_ptag       (entry_ptag),
    .entry_mask       (entry_mask),
    .entry_age        (entry_age),
    .entry_sequence   (entry_sequence),
    .read_valid       (read_valid),
    .read_entry       (read_entry),
    .select_valid     (select_valid),
    .select_drain     (select_drain),
    .select_port      (select_port),
    .select_slot      (select_slot),
    .select_address   (select_address),
    .select_hit       (select_hit),
    .select_data_valid(select_data_valid),
    .select_mask      (select_mask),
    .select_cover     (select_cover),
    .select_committed (select_committed),
    .select_sequence  (select_sequence),
    .select_age       (select_age),
    .select_way       (select_way),
    .select_generation(select_generation),
    .select_depth     (select_depth),
    .rk_valid         (rk_valid),
    .rk_port          (rk_port),
    .rk_hit           (rk_hit),
    .rk_committed     (rk_committed),
    .rk_sequence      (rk_sequence),
    .rk_age           (rk_age),
    .busy             (search_busy)
  );

  // an insert carries its address in the payload, a data write its data
  sq_bank_array #(.WAYS(WAYS)) u_array (
    .clk          (bank_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_insert (write_insert),
    .write_entry  (write_entry),
    .write_payload(ins_q_valid ? {15'b0, ins_q_addr} : dw_q_data),
    .write_poison (dw_q_poison),
    .read_valid   (read_valid),
    .read_entry   (read_entry),
    .read_address (read_address),
    .read_data    (read_data),
    .read_parity  (read_parity),
    .busy         (array_busy)
  );

  sq_bank_read #(.WAYS(WAYS)) u_read (
    .clk              (bank_clk),
    .reset            (reset),
    .select_valid     (select_valid),
    .select_drain     (select_drain),
    .select_port      (select_port),
    .select_slot      (select_slot),
    .select_address   (select_address),
    .select_hit       (select_hit),
    .select_data_valid(select_data_valid),
    .select_mask      (select_mask),
    .select_cover     (select_cover),
    .select_committed (select_committed),
    .select_sequence  (select_sequence),
    .select_age       (select_age),
    .select_way       (select_way),
    .select_generation(select_generation),
    .select_depth     (select_depth),
    .read_address     (read_address),
    .read_data        (read_data),
    .read_parity      (read_parity),
    .rr_valid         (rr_valid),
    .rr_drain         (rr_drain),
    .rr_port          (rr_port),
    .rr_slot          (rr_slot),
    .rr_status        (rr_status),
    .rr_data          (rr_data),
    .rr_mask          (rr_mask),
    .rr_addr          (rr_addr),
    .rr_hit           (rr_hit),
    .rr_committed     (rr_committed),
    .rr_sequence      (rr_sequence),
    .rr_age           (rr_age),
    .rr_way           (rr_way),
    .rr_generation    (rr_generation),
    .busy             (read_busy)
  );

endmodule
