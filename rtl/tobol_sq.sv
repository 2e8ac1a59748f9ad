// Tobol-SQ store queue: eight bank partitions, the overflow buffer, steering, merge, drain and registers.
// Every bank input comes from a steer register and every bank output is registered in the bank, so the top
// adds only the transport of Q2, the order compare of Q5 and the merge of Q6. Each ready and valid output is a
// register gated by the synchronized core reset at the port.

module tobol_sq
  import sq_pkg::*;
#(
  parameter int WAYS = BANK_WAYS
) (
  input  logic                core_clk,
  input  logic                core_rst_n,

  // load query and result 0
  input  logic                ldq0_valid,
  output logic                ldq0_ready,
  input  logic [ADDR_W-1:0]   ldq0_addr,
  input  logic [7:0]          ldq0_mask,
  input  logic [AGE_W-1:0]    ldq0_age,
  input  logic [6:0]          ldq0_tag,
  output logic                ldr0_valid,
  input  logic                ldr0_ready,
  output logic [63:0]         ldr0_data,
  output logic [7:0]          ldr0_mask,
  output logic [2:0]          ldr0_status,
  output logic [6:0]          ldr0_tag,

  // load query and result 1
  input  logic                ldq1_valid,
  output logic                ldq1_ready,
  input  logic [ADDR_W-1:0]   ldq1_addr,
  input  logic [7:0]          ldq1_mask,
  input  logic [AGE_W-1:0]    ldq1_age,
  input  logic [6:0]          ldq1_tag,
  output logic                ldr1_valid,
  input  logic                ldr1_ready,
  output logic [63:0]         ldr1_data,
  output logic [7:0]          ldr1_mask,
  output logic [2:0]          ldr1_status,
  output logic [6:0]          ldr1_tag,

  // store insert and response
  input  logic                sti_valid,
  output logic                sti_ready,
  input  logic [ADDR_W-1:0]   sti_addr,
  input  logic [7:0]          sti_mask,
  input  logic [AGE_W-1:0]    sti_age,
  output logic                sth_valid,
  output logic [HANDLE_W-1:0] sth_handle,
  output logic [1:0]          sth_status,

  // store data
  input  logic                std_valid,
  output logic                std_ready,
  input  logic [HANDLE_W-1:0] std_handle,
  input  logic [63:0]         std_data,

  // commit and flush
  input  logic                commit_valid,
  output logic                commit_ready,
  input  logic [HANDLE_W-1:0] commit_handle,
  input  logic                flush_valid,
  output logic                flush_ready,
  input  logic [AGE_W-1:0]    flush_age,

  // drain
  output logic                drain_valid,
  input  logic                drain_ready,
  output logic [ADDR_W-1:0]   drain_addr,
  output logic [7:0]          drain_mask,
  output logic [63:0]         drain_data,
  output logic                drain_error,

  // AHB-Lite
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                hsel,
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic                hreadyout,
  output logic                hresp,
  output logic [31:0]         hrdata,
  output logic                irq,

  // scan
  input  logic                scan_en,
  input  logic [19:0]         scan_in,
  output logic [19:0]         scan_out
);

  // reset and registers
  logic                             rst_n;
  logic                             inject_parity;

  // port side of the steer
  logic [1:0]                       query_ready;
  logic [1:0]                       credit_ready_next;
  logic                             sti_ready_register;
  logic                             std_ready_register;
  logic                             commit_ready_register;

  // steer registers
  logic [BANKS-1:0][1:0]            rd_sel;
  logic [1:0]                       ld_issue;
  logic [1:0][2:0]                  ld_bank;
  logic [1:0][6:0]                  ld_tag;
  logic [1:0][ADDR_W-1:0]           ld_addr;
  logic [1:0][7:0]                  ld_mask;
  logic [1:0][AGE_W-1:0]            ld_age;
  logic [1:0][3:0]                  ld_set;
  logic [1:0][PTAG_W-1:0]           ld_ptag;
  logic [1:0][FIDX_W-1:0]           ld_fidx;
  logic                             dr_overflow_valid;
  logic [3:0]                       dr_set;
  logic [2:0]                       dr_way;
  logic                             dr_generation;
  logic [2:0]                       dr_slot;
  logic [BANKS-1:0]                 ins_valid;
  logic                             ins_record_valid;
  logic                             ins_flushed;
  logic [2:0]                       ins_bank;
  logic [ADDR_W-1:0]                ins_addr;
  logic [7:0]                       ins_mask;
  logic [AGE_W-1:0]                 ins_age;
  logic [3:0]                       ins_set;
  logic [PTAG_W-1:0]                ins_ptag;
  logic [FIDX_W-1:0]                ins_fidx;
  logic [BANKS-1:0]                 dw_valid;
  logic                             dw_overflow_valid;
  logic [3:0]                       dw_set;
  logic [2:0]                       dw_way;
  logic                             dw_generation;
  logic [63:0]                      dw_data;
  logic                             dw_poison;
  logic [BANKS-1:0]                 cm_valid;
  logic                             cm_overflow_valid;
  logic [3:0]                       cm_set;
  logic [2:0]                       cm_way;
  logic                             cm_generation;
  logic [SEQ_W-1:0]                 cm_sequence;
  logic [BANKS-1:0]                 fr_valid;
  logic                             fr_overflow_valid;
  logic [3:0]                       fr_set;
  logic [2:0]                       fr_way;
  logic                             fl_valid;
  logic [AGE_W-1:0]                 fl_age;
  logic                             flush_port_valid;
  logic [AGE_W-1:0]                 flush_port_age;

  // bank outputs
  logic [BANKS-1:0]                 ia_valid;
  logic [BANKS-1:0]                 ia_full;
  logic [BANKS-1:0]                 ia_flushed;
  logic [BANKS-1:0][2:0]            ia_way;
  logic [BANKS-1:0]                 ia_generation;
  logic [BANKS-1:0]                 rk_valid;
  logic [BANKS-1:0]                 rk_port;
  logic [BANKS-1:0]                 rk_hit;
  logic [BANKS-1:0]                 rk_committed;
  logic [BANKS-1:0][SEQ_W-1:0]      rk_sequence;
  logic [BANKS-1:0][AGE_W-1:0]      rk_age;
  logic [BANKS-1:0]                 rr_valid;
  logic [BANKS-1:0]                 rr_drain;
  logic [BANKS-1:0]                 rr_port;
  logic [BANKS-1:0][2:0]            rr_slot;
  logic [BANKS-1:0][2:0]            rr_status;
  logic [BANKS-1:0][63:0]           rr_data;
  logic [BANKS-1:0][7:0]            rr_mask;
  logic [BANKS-1:0][ADDR_W-1:0]     rr_addr;
  logic [BANKS-1:0]                 rr_hit;
  logic [BANKS-1:0]                 rr_committed;
  logic [BANKS-1:0][SEQ_W-1:0]      rr_sequence;
  logic [BANKS-1:0][AGE_W-1:0]      rr_age;
  logic [BANKS-1:0][2:0]            rr_way;
  logic [BANKS-1:0]                 rr_generation;
  logic [BANKS-1:0]                 bank_empty;
  logic                             unused_bank_empty;
  logic                             unused_bank_key;
  logic                             unused_scan_in;

  // overflow search keys and results
  logic [1:0]                       search_key_hit;
  logic [1:0]                       search_key_committed;
  logic [1:0][SEQ_W-1:0]            search_key_sequence;
  logic [1:0][AGE_W-1:0]            search_key_age;
  logic [1:0]                       search_hit;
  logic [1:0][2:0]                  search_status;
  logic [1:0][63:0]                 search_data;
  logic [1:0][7:0]                  search_mask;
  logic [1:0][2:0]                  search_index;
  logic [1:0]                       search_generation;

  // overflow drain answer and insert response
  logic                             overflow_return_valid;
  logic [2:0]                       overflow_return_slot;
  logic [2:0]                       overflow_return_status;
  logic [ADDR_W-1:0]                overflow_return_addr;
  logic [7:0]                       overflow_return_mask;
  logic [63:0]                      overflow_return_data;
  logic [SEQ_W-1:0]                 overflow_return_sequence;
  logic                             sth_valid_register;

  // drain unit
  logic                             drain_request_valid;
  logic [HANDLE_W-1:0]              drain_request_handle;
  logic [2:0]                       drain_request_slot;
  logic                             drain_request_force;
  logic                             drain_grant;
  logic                             free_request_valid;
  logic [HANDLE_W-1:0]              free_request_handle;
  logic [5:0]                       drain_queue_count;
  logic                             drain_queue_pop;
  logic                             commit_push_valid;
  logic [HANDLE_W-1:0]              commit_push_handle;
  logic                             drain_valid_register;
  logic                             drain_sent_error;
  logic                             drain_protocol_error;
  logic [HANDLE_W-1:0]              drain_error_handle;

  // result ports
  logic [1:0]                       ldr_valid_register;
  logic [1:0]                       ldr_ready;
  logic [1:0][63:0]                 ldr_data;
  logic [1:0][7:0]                  ldr_mask;
  logic [1:0][2:0]                  ldr_status;
  logic [1:0][6:0]                  ldr_tag;
  logic [1:0]                       query_take;
  logic [1:0]                       result_sent;
  logic [1:0]                       result_sent_forward;
  logic [1:0]                       result_sent_error;
  logic [1:0]                       result_error_found;
  logic [1:0][HANDLE_W-1:0]         result_error_handle;

  // register events
  logic [1:0]                       count_loads;
  logic [1:0]                       count_forwards;
  logic                             count_inserts;
  logic                             count_fulls;
  logic [1:0]                       count_parity_errors;
  logic                             error_log_valid;
  logic [HANDLE_W-1:0]              error_log_handle;

  // core reset
  sq_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(rst_n)
  );

  // handshake outputs
  assign ldq0_ready = query_ready[0] && rst_n;

  assign ldq1_ready = query_ready[1] && rst_n;

  assign ldr0_valid = ldr_valid_register[0] && rst_n;

  assign ldr1_valid = ldr_valid_register[1] && rst_n;

  assign sti_ready = sti_ready_register && rst_n;

  assign sth_valid = sth_valid_register && rst_n;

  assign std_ready = std_ready_register && rst_n;

  assign commit_ready = commit_ready_register && rst_n;

  assign flush_ready = rst_n;

  assign drain_valid = drain_valid_register && rst_n;

  // steer
  sq_steer u_steer (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .inject_parity(inject_parity),
    .query_valid({ldq1_valid, ldq0_valid}),
    .query_ready(query_ready),
    .query_addr({ldq1_addr, ldq0_addr}),
    .query_mask({ldq1_mask, ldq0_mask}),
    .query_age({ldq1_age, ldq0_age}),
    .query_tag({ldq1_tag, ldq0_tag}),
    .credit_ready_next(credit_ready_next),
    .sti_valid(sti_valid),
    .sti_ready(sti_ready_register),
    .sti_addr(sti_addr),
    .sti_mask(sti_mask),
    .sti_age(sti_age),
    .std_valid(std_valid),
    .std_ready(std_ready_register),
    .std_handle(std_handle),
    .std_data(std_data),
    .commit_valid(commit_valid),
    .commit_ready(commit_ready_register),
    .commit_handle(commit_handle),
    .flush_valid(flush_valid),
    .flush_age(flush_age),
    .drain_request_valid(drain_request_valid),
    .drain_request_handle(drain_request_handle),
    .drain_request_slot(drain_request_slot),
    .drain_request_force(drain_request_force),
    .drain_grant(drain_grant),
    .free_request_valid(free_request_valid),
    .free_request_handle(free_request_handle),
    .drain_queue_count(drain_queue_count),
    .drain_queue_pop(drain_queue_pop),
    .commit_push_valid(commit_push_valid),
    .commit_push_handle(commit_push_handle),
    .flush_port_valid(flush_port_valid),
    .flush_port_age(flush_port_age),
    .rd_sel(rd_sel),
    .ld_issue(ld_issue),
    .ld_bank(ld_bank),
    .ld_tag(ld_tag),
    .ld_addr(ld_addr),
    .ld_mask(ld_mask),
    .ld_age(ld_age),
    .ld_set(ld_set),
    .ld_ptag(ld_ptag),
    .ld_fidx(ld_fidx),
    .dr_overflow_valid(dr_overflow_valid),
    .dr_set(dr_set),
    .dr_way(dr_way),
    .dr_generation(dr_generation),
    .dr_slot(dr_slot),
    .ins_valid(ins_valid),
    .ins_record_valid(ins_record_valid),
    .ins_flushed(ins_flushed),
    .ins_bank(ins_bank),
    .ins_addr(ins_addr),
    .ins_mask(ins_mask),
    .ins_age(ins_age),
    .ins_set(ins_set),
    .ins_ptag(ins_ptag),
    .ins_fidx(ins_fidx),
    .dw_valid(dw_valid),
    .dw_overflow_valid(dw_overflow_valid),
    .dw_set(dw_set),
    .dw_way(dw_way),
    .dw_generation(dw_generation),
    .dw_data(dw_data),
    .dw_poison(dw_poison),
    .cm_valid(cm_valid),
    .cm_overflow_valid(cm_overflow_valid),
    .cm_set(cm_set),
    .cm_way(cm_way),
    .cm_generation(cm_generation),
    .cm_sequence(cm_sequence),
    .fr_valid(fr_valid),
    .fr_overflow_valid(fr_overflow_valid),
    .fr_set(fr_set),
    .fr_way(fr_way),
    .fl_valid(fl_valid),
    .fl_age(fl_age)
  );

  // banks
  sq_bank u_bank0 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .rd_sel(rd_sel[0]),
    .ld0_addr(ld_addr[0]),
    .ld0_mask(ld_mask[0]),
    .ld0_age(ld_age[0]),
    .ld0_set(ld_set[0]),
    .ld0_ptag(ld_ptag[0]),
    .ld0_fidx(ld_fidx[0]),
    .ld1_addr(ld_addr[1]),
    .ld1_mask(ld_mask[1]),
    .ld1_age(ld_age[1]),
    .ld1_set(ld_set[1]),
    .ld1_ptag(ld_ptag[1]),
    .ld1_fidx(ld_fidx[1]),
    .dr_set(dr_set),
    .dr_way(dr_way),
    .dr_generation(dr_generation),
    .dr_slot(dr_slot),
    .ins_valid(ins_valid[0]),
    .ins_addr(ins_addr),
    .ins_mask(ins_mask),
    .ins_age(ins_age),
    .ins_set(ins_set),
    .ins_ptag(ins_ptag),
    .ins_fidx(ins_fidx),
    .dw_valid(dw_valid[0]),
    .dw_set(dw_set),
    .dw_way(dw_way),
    .dw_generation(dw_generation),
    .dw_data(dw_data),
    .dw_poison(dw_poison),
    .cm_valid(cm_valid[0]),
    .cm_set(cm_set),
    .cm_way(cm_way),
    .cm_generation(cm_generation),
    .cm_sequence(cm_sequence),
    .fr_valid(fr_valid[0]),
    .fr_set(fr_set),
    .fr_way(fr_way),
    .fl_valid(fl_valid),
    .fl_age(fl_age),
    .ia_valid(ia_valid[0]),
    .ia_full(ia_full[0]),
    .ia_flushed(ia_flushed[0]),
    .ia_way(ia_way[0]),
    .ia_generation(ia_generation[0]),
    .rk_valid(rk_valid[0]),
    .rk_port(rk_port[0]),
    .rk_hit(rk_hit[0]),
    .rk_committed(rk_committed[0]),
    .rk_sequence(rk_sequence[0]),
    .rk_age(rk_age[0]),
    .rr_valid(rr_valid[0]),
    .rr_drain(rr_drain[0]),
    .rr_port(rr_port[0]),
    .rr_slot(rr_slot[0]),
    .rr_status(rr_status[0]),
    .rr_data(rr_data[0]),
    .rr_mask(rr_mask[0]),
    .rr_addr(rr_addr[0]),
    .rr_hit(rr_hit[0]),
    .rr_committed(rr_committed[0]),
    .rr_sequence(rr_sequence[0]),
    .rr_age(rr_age[0]),
    .rr_way(rr_way[0]),
    .rr_generation(rr_generation[0]),
    .empty(bank_empty[0])
  );

  sq_bank u_bank1 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .rd_sel(rd_sel[1]),
    .ld0_addr(ld_addr[0]),
    .ld0_mask(ld_mask[0]),
    .ld0_age(ld_age[0]),
    .ld0_set(ld_set[0]),
    .ld0_ptag(ld_ptag[0]),
    .ld0_fidx(ld_fidx[0]),
    .ld1_addr(ld_addr[1]),
    .ld1_mask(ld_mask[1]),
    .ld1_age(ld_age[1]),
    .ld1_set(ld_set[1]),
    .ld1_ptag(ld_ptag[1]),
    .ld1_fidx(ld_fidx[1]),
    .dr_set(dr_set),
    .dr_way(dr_way),
    .dr_generation(dr_generation),
    .dr_slot(dr_slot),
    .ins_valid(ins_valid[1]),
    .ins_addr(ins_addr),
    .ins_mask(ins_mask),
    .ins_age(ins_age),
    .ins_set(ins_set),
    .ins_ptag(ins_ptag),
    .ins_fidx(ins_fidx),
    .dw_valid(dw_valid[1]),
    .dw_set(dw_set),
    .dw_way(dw_way),
    .dw_generation(dw_generation),
    .dw_data(dw_data),
    .dw_poison(dw_poison),
    .cm_valid(cm_valid[1]),
    .cm_set(cm_set),
    .cm_way(cm_way),
    .cm_generation(cm_generation),
    .cm_sequence(cm_sequence),
    .fr_valid(fr_valid[1]),
    .fr_set(fr_set),
    .fr_way(fr_way),
    .fl_valid(fl_valid),
    .fl_age(fl_age),
    .ia_valid(ia_valid[1]),
    .ia_full(ia_full[1]),
    .ia_flushed(ia_flushed[1]),
    .ia_way(ia_way[1]),
    .ia_generation(ia_generation[1]),
    .rk_valid(rk_valid[1]),
    .rk_port(rk_port[1]),
    .rk_hit(rk_hit[1]),
    .rk_committed(rk_committed[1]),
    .rk_sequence(rk_sequence[1]),
    .rk_age(rk_age[1]),
    .rr_valid(rr_valid[1]),
    .rr_drain(rr_drain[1]),
    .rr_port(rr_port[1]),
    .rr_slot(rr_slot[1]),
    .rr_status(rr_status[1]),
    .rr_data(rr_data[1]),
    .rr_mask(rr_mask[1]),
    .rr_addr(rr_addr[1]),
    .rr_hit(rr_hit[1]),
    .rr_committed(rr_committed[1]),
    .rr_sequence(rr_sequence[1]),
    .rr_age(rr_age[1]),
    .rr_way(rr_way[1]),
    .rr_generation(rr_generation[1]),
    .empty(bank_empty[1])
  );

  sq_bank u_bank2 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .rd_sel(rd_sel[2]),
    .ld0_addr(ld_addr[0]),
    .ld0_mask(ld_mask[0]),
    .ld0_age(ld_age[0]),
    .ld0_set(ld_set[0]),
    .ld0_ptag(ld_ptag[0]),
    .ld0_fidx(ld_fidx[0]),
    .ld1_addr(ld_addr[1]),
    .ld1_mask(ld_mask[1]),
    .ld1_age(ld_age[1]),
    .ld1_set(ld_set[1]),
    .ld1_ptag(ld_ptag[1]),
    .ld1_fidx(ld_fidx[1]),
    .dr_set(dr_set),
    .dr_way(dr_way),
    .dr_generation(dr_generation),
    .dr_slot(dr_slot),
    .ins_valid(ins_valid[2]),
    .ins_addr(ins_addr),
    .ins_mask(ins_mask),
    .ins_age(ins_age),
    .ins_set(ins_set),
    .ins_ptag(ins_ptag),
    .ins_fidx(ins_fidx),
    .dw_valid(dw_valid[2]),
    .dw_set(dw_set),
    .dw_way(dw_way),
    .dw_generation(dw_generation),
    .dw_data(dw_data),
    .dw_poison(dw_poison),
    .cm_valid(cm_valid[2]),
    .cm_set(cm_set),
    .cm_way(cm_way),
    .cm_generation(cm_generation),
    .cm_sequence(cm_sequence),
    .fr_valid(fr_valid[2]),
    .fr_set(fr_set),
    .fr_way(fr_way),
    .fl_valid(fl_valid),
    .fl_age(fl_age),
    .ia_valid(ia_valid[2]),
    .ia_full(ia_full[2]),
    .ia_flushed(ia_flushed[2]),
    .ia_way(ia_way[2]),
    .ia_generation(ia_generation[2]),
    .rk_valid(rk_valid[2]),
    .rk_port(rk_port[2]),
    .rk_hit(rk_hit[2]),
    .rk_committed(rk_committed[2]),
    .rk_sequence(rk_sequence[2]),
    .rk_age(rk_age[2]),
    .rr_valid(rr_valid[2]),
    .rr_drain(rr_drain[2]),
    .rr_port(rr_port[2]),
    .rr_slot(rr_slot[2]),
    .rr_status(rr_status[2]),
    .rr_data(rr_data[2]),
    .rr_mask(rr_mask[2]),
    .rr_addr(rr_addr[2]),
    .rr_hit(rr_hit[2]),
    .rr_committed(rr_committed[2]),
    .rr_sequence(rr_sequence[2]),
    .rr_age(rr_age[2]),
    .rr_way(rr_way[2]),
    .rr_generation(rr_generation[2]),
    .empty(bank_empty[2])
  );

  sq_bank u_bank3 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .rd_sel(rd_sel[3]),
    .ld0_addr(ld_addr[0]),
    .ld0_mask(ld_mask[0]),
    .ld0_age(ld_age[0]),
    .ld0_set(ld_set[0]),
    .ld0_ptag(ld_ptag[0]),
    .ld0_fidx(ld_fidx[0]),
    .ld1_addr(ld_addr[1]),
    .ld1_mask(ld_mask[1]),
    .ld1_age(ld_age[1]),
    .ld1_set(ld_set[1]),
    .ld1_ptag(ld_ptag[1]),
    .ld1_fidx(ld_fidx[1]),
    .dr_set(dr_set),
    .dr_way(dr_way),
    .dr_generation(dr_generation),
    .dr_slot(dr_slot),
    .ins_valid(ins_valid[3]),
    .ins_addr(ins_addr),
    .ins_mask(ins_mask),
    .ins_age(ins_age),
    .ins_set(ins_set),
    .ins_ptag(ins_ptag),
    .ins_fidx(ins_fidx),
    .dw_valid(dw_valid[3]),
    .dw_set(dw_set),
    .dw_way(dw_way),
    .dw_generation(dw_generation),
    .dw_data(dw_data),
    .dw_poison(dw_poison),
    .cm_valid(cm_valid[3]),
    .cm_set(cm_set),
    .cm_way(cm_way),
    .cm_generation(cm_generation),
    .cm_sequence(cm_sequence),
    .fr_valid(fr_valid[3]),
    .fr_set(fr_set),
    .fr_way(fr_way),
    .fl_valid(fl_valid),
    .fl_age(fl_age),
    .ia_valid(ia_valid[3]),
    .ia_full(ia_full[3]),
    .ia_flushed(ia_flushed[3]),
    .ia_way(ia_way[3]),
    .ia_generation(ia_generation[3]),
    .rk_valid(rk_valid[3]),
    .rk_port(rk_port[3]),
    .rk_hit(rk_hit[3]),
    .rk_committed(rk_committed[3]),
    .rk_sequence(rk_sequence[3]),
    .rk_age(rk_age[3]),
    .rr_valid(rr_valid[3]),
    .rr_drain(rr_drain[3]),
    .rr_port(rr_port[3]),
    .rr_slot(rr_slot[3]),
    .rr_status(rr_status[3]),
    .rr_data(rr_data[3]),
    .rr_mask(rr_mask[3]),
    .rr_addr(rr_addr[3]),
    .rr_hit(rr_hit[3]),
    .rr_committed(rr_committed[3]),
    .rr_sequence(rr_sequence[3]),
    .rr_age(rr_age[3]),
    .rr_way(rr_way[3]),
    .rr_generation(rr_generation[3]),
    .empty(bank_empty[3])
  );

  sq_bank u_bank4 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .rd_sel(rd_sel[4]),
    .ld0_addr(ld_addr[0]),
    .ld0_mask(ld_mask[0]),
    .ld0_age(ld_age[0]),
    .ld0_set(ld_set[0]),
    .ld0_ptag(ld_ptag[0]),
    .ld0_fidx(ld_fidx[0]),
    .ld1_addr(ld_addr[1]),
    .ld1_mask(ld_mask[1]),
    .ld1_age(ld_age[1]),
    .ld1_set(ld_set[1]),
    .ld1_ptag(ld_ptag[1]),
    .ld1_fidx(ld_fidx[1]),
    .dr_set(dr_set),
    .dr_way(dr_way),
    .dr_generation(dr_generation),
    .dr_slot(dr_slot),
    .ins_valid(ins_valid[4]),
    .ins_addr(ins_addr),
    .ins_mask(ins_mask),
    .ins_age(ins_age),
    .ins_set(ins_set),
    .ins_ptag(ins_ptag),
    .ins_fidx(ins_fidx),
    .dw_valid(dw_valid[4]),
    .dw_set(dw_set),
    .dw_way(dw_way),
    .dw_generation(dw_generation),
    .dw_data(dw_data),
    .dw_poison(dw_poison),
    .cm_valid(cm_valid[4]),
    .cm_set(cm_set),
    .cm_way(cm_way),
    .cm_generation(cm_generation),
    .cm_sequence(cm_sequence),
    .fr_valid(fr_valid[4]),
    .fr_set(fr_set),
    .fr_way(fr_way),
    .fl_valid(fl_valid),
    .fl_age(fl_age),
    .ia_valid(ia_valid[4]),
    .ia_full(ia_full[4]),
    .ia_flushed(ia_flushed[4]),
    .ia_way(ia_way[4]),
    .ia_generation(ia_generation[4]),
    .rk_valid(rk_valid[4]),
    .rk_port(rk_port[4]),
    .rk_hit(rk_hit[4]),
    .rk_committed(rk_committed[4]),
    .rk_sequence(rk_sequence[4]),
    .rk_age(rk_age[4]),
    .rr_valid(rr_valid[4]),
    .rr_drain(rr_drain[4]),
    .rr_port(rr_port[4]),
    .rr_slot(rr_slot[4]),
    .rr_status(rr_status[4]),
    .rr_data(rr_data[4]),
    .rr_mask(rr_mask[4]),
    .rr_addr(rr_addr[4]),
    .rr_hit(rr_hit[4]),
    .rr_committed(rr_committed[4]),
    .rr_sequence(rr_sequence[4]),
    .rr_age(rr_age[4]),
    .rr_way(rr_way[4]),
    .rr_generation(rr_generation[4]),
    .empty(bank_empty[4])
  );

  sq_bank u_bank5 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10]),
    .rd_sel(rd_sel[5]),
    .ld0_addr(ld_addr[0]),
    .ld0_mask(ld_mask[0]),
    .ld0_age(ld_age[0]),
    .ld0_set(ld_set[0]),
    .ld0_ptag(ld_ptag[0]),
    .ld0_fidx(ld_fidx[0]),
    .ld1_addr(ld_addr[1]),
    .ld1_mask(ld_mask[1]),
    .ld1_age(ld_age[1]),
    .ld1_set(ld_set[1]),
    .ld1_ptag(ld_ptag[1]),
    .ld1_fidx(ld_fidx[1]),
    .dr_set(dr_set),
    .dr_way(dr_way),
    .dr_generation(dr_generation),
    .dr_slot(dr_slot),
    .ins_valid(ins_valid[5]),
    .ins_addr(ins_addr),
    .ins_mask(ins_mask),
    .ins_age(ins_age),
    .ins_set(ins_set),
    .ins_ptag(ins_ptag),
    .ins_fidx(ins_fidx),
    .dw_valid(dw_valid[5]),
    .dw_set(dw_set),
    .dw_way(dw_way),
    .dw_generation(dw_generation),
    .dw_data(dw_data),
    .dw_poison(dw_poison),
    .cm_valid(cm_valid[5]),
    .cm_set(cm_set),
    .cm_way(cm_way),
    .cm_generation(cm_generation),
    .cm_sequence(cm_sequence),
    .fr_valid(fr_valid[5]),
    .fr_set(fr_set),
    .fr_way(fr_way),
    .fl_valid(fl_valid),
    .fl_age(fl_age),
    .ia_valid(ia_valid[5]),
    .ia_full(ia_full[5]),
    .ia_flushed(ia_flushed[5]),
    .ia_way(ia_way[5]),
    .ia_generation(ia_generation[5]),
    .rk_valid(rk_valid[5]),
    .rk_port(rk_port[5]),
    .rk_hit(rk_hit[5]),
    .rk_committed(rk_committed[5]),
    .rk_sequence(rk_sequence[5]),
    .rk_age(rk_age[5]),
    .rr_valid(rr_valid[5]),
    .rr_drain(rr_drain[5]),
    .rr_port(rr_port[5]),
    .rr_slot(rr_slot[5]),
    .rr_status(rr_status[5]),
    .rr_data(rr_data[5]),
    .rr_mask(rr_mask[5]),
    .rr_addr(rr_addr[5]),
    .rr_hit(rr_hit[5]),
    .rr_committed(rr_committed[5]),
    .rr_sequence(rr_sequence[5]),
    .rr_age(rr_age[5]),
    .rr_way(rr_way[5]),
    .rr_generation(rr_generation[5]),
    .empty(bank_empty[5])
  );

  sq_bank u_bank6 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12]),
    .rd_sel(rd_sel[6]),
    .ld0_addr(ld_addr[0]),
    .ld0_mask(ld_mask[0]),
    .ld0_age(ld_age[0]),
    .ld0_set(ld_set[0]),
    .ld0_ptag(ld_ptag[0]),
    .ld0_fidx(ld_fidx[0]),
    .ld1_addr(ld_addr[1]),
    .ld1_mask(ld_mask[1]),
    .ld1_age(ld_age[1]),
    .ld1_set(ld_set[1]),
    .ld1_ptag(ld_ptag[1]),
    .ld1_fidx(ld_fidx[1]),
    .dr_set(dr_set),
    .dr_way(dr_way),
    .dr_generation(dr_generation),
    .dr_slot(dr_slot),
    .ins_valid(ins_valid[6]),
    .ins_addr(ins_addr),
    .ins_mask(ins_mask),
    .ins_age(ins_age),
    .ins_set(ins_set),
    .ins_ptag(ins_ptag),
    .ins_fidx(ins_fidx),
    .dw_valid(dw_valid[6]),
    .dw_set(dw_set),
    .dw_way(dw_way),
    .dw_generation(dw_generation),
    .dw_data(dw_data),
    .dw_poison(dw_poison),
    .cm_valid(cm_valid[6]),
    .cm_set(cm_set),
    .cm_way(cm_way),
    .cm_generation(cm_generation),
    .cm_sequence(cm_sequence),
    .fr_valid(fr_valid[6]),
    .fr_set(fr_set),
    .fr_way(fr_way),
    .fl_valid(fl_valid),
    .fl_age(fl_age),
    .ia_valid(ia_valid[6]),
    .ia_full(ia_full[6]),
    .ia_flushed(ia_flushed[6]),
    .ia_way(ia_way[6]),
    .ia_generation(ia_generation[6]),
    .rk_valid(rk_valid[6]),
    .rk_port(rk_port[6]),
    .rk_hit(rk_hit[6]),
    .rk_committed(rk_committed[6]),
    .rk_sequence(rk_sequence[6]),
    .rk_age(rk_age[6]),
    .rr_valid(rr_valid[6]),
    .rr_drain(rr_drain[6]),
    .rr_port(rr_port[6]),
    .rr_slot(rr_slot[6]),
    .rr_status(rr_status[6]),
    .rr_data(rr_data[6]),
    .rr_mask(rr_mask[6]),
    .rr_addr(rr_addr[6]),
    .rr_hit(rr_hit[6]),
    .rr_committed(rr_committed[6]),
    .rr_sequence(rr_sequence[6]),
    .rr_age(rr_age[6]),
    .rr_way(rr_way[6]),
    .rr_generation(rr_generation[6]),
    .empty(bank_empty[6])
  );

  sq_bank u_bank7 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14]),
    .rd_sel(rd_sel[7]),
    .ld0_addr(ld_addr[0]),
    .ld0_mask(ld_mask[0]),
    .ld0_age(ld_age[0]),
    .ld0_set(ld_set[0]),
    .ld0_ptag(ld_ptag[0]),
    .ld0_fidx(ld_fidx[0]),
    .ld1_addr(ld_addr[1]),
    .ld1_mask(ld_mask[1]),
    .ld1_age(ld_age[1]),
    .ld1_set(ld_set[1]),
    .ld1_ptag(ld_ptag[1]),
    .ld1_fidx(ld_fidx[1]),
    .dr_set(dr_set),
    .dr_way(dr_way),
    .dr_generation(dr_generation),
    .dr_slot(dr_slot),
    .ins_valid(ins_valid[7]),
    .ins_addr(ins_addr),
    .ins_mask(ins_mask),
    .ins_age(ins_age),
    .ins_set(ins_set),
    .ins_ptag(ins_ptag),
    .ins_fidx(ins_fidx),
    .dw_valid(dw_valid[7]),
    .dw_set(dw_set),
    .dw_way(dw_way),
    .dw_generation(dw_generation),
    .dw_data(dw_data),
    .dw_poison(dw_poison),
    .cm_valid(cm_valid[7]),
    .cm_set(cm_set),
    .cm_way(cm_way),
    .cm_generation(cm_generation),
    .cm_sequence(cm_sequence),
    .fr_valid(fr_valid[7]),
    .fr_set(fr_set),
    .fr_way(fr_way),
    .fl_valid(fl_valid),
    .fl_age(fl_age),
    .ia_valid(ia_valid[7]),
    .ia_full(ia_full[7]),
    .ia_flushed(ia_flushed[7]),
    .ia_way(ia_way[7]),
    .ia_generation(ia_generation[7]),
    .rk_valid(rk_valid[7]),
    .rk_port(rk_port[7]),
    .rk_hit(rk_hit[7]),
    .rk_committed(rk_committed[7]),
    .rk_sequence(rk_sequence[7]),
    .rk_age(rk_age[7]),
    .rr_valid(rr_valid[7]),
    .rr_drain(rr_drain[7]),
    .rr_port(rr_port[7]),
    .rr_slot(rr_slot[7]),
    .rr_status(rr_status[7]),
    .rr_data(rr_data[7]),
    .rr_mask(rr_mask[7]),
    .rr_addr(rr_addr[7]),
    .rr_hit(rr_hit[7]),
    .rr_committed(rr_committed[7]),
    .rr_sequence(rr_sequence[7]),
    .rr_age(rr_age[7]),
    .rr_way(rr_way[7]),
    .rr_generation(rr_generation[7]),
    .empty(bank_empty[7])
  );

  // Scan chains beyond the banks are stitched after synthesis.
  assign scan_out[19:16] = 4'd0;

  assign unused_scan_in = ^scan_in[19:16];

  assign unused_bank_empty = ^bank_empty;

  // The merge takes the order keys from rk_* a cycle earlier, so these copies in the read result stay unread.
  assign unused_bank_key = ^{rr_port, rr_hit, rr_committed, rr_sequence, rr_age};

  // overflow buffer and insert response
  sq_overflow u_overflow (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ld_issue(ld_issue),
    .ld_addr(ld_addr),
    .ld_mask(ld_mask),
    .ld_age(ld_age),
    .search_key_hit(search_key_hit),
    .search_key_committed(search_key_committed),
    .search_key_sequence(search_key_sequence),
    .search_key_age(search_key_age),
    .search_hit(search_hit),
    .search_status(search_status),
    .search_data(search_data),
    .search_mask(search_mask),
    .search_index(search_index),
    .search_generation(search_generation),
    .dw_overflow_valid(dw_overflow_valid),
    .dw_way(dw_way),
    .dw_generation(dw_generation),
    .dw_data(dw_data),
    .dw_poison(dw_poison),
    .cm_overflow_valid(cm_overflow_valid),
    .cm_way(cm_way),
    .cm_generation(cm_generation),
    .cm_sequence(cm_sequence),
    .fr_overflow_valid(fr_overflow_valid),
    .fr_way(fr_way),
    .fl_valid(fl_valid),
    .fl_age(fl_age),
    .dr_overflow_valid(dr_overflow_valid),
    .dr_way(dr_way),
    .dr_generation(dr_generation),
    .dr_slot(dr_slot),
    .drain_return_valid(overflow_return_valid),
    .drain_return_slot(overflow_return_slot),
    .drain_return_status(overflow_return_status),
    .drain_return_addr(overflow_return_addr),
    .drain_return_mask(overflow_return_mask),
    .drain_return_data(overflow_return_data),
    .drain_return_sequence(overflow_return_sequence),
    .ins_record_valid(ins_record_valid),
    .ins_flushed(ins_flushed),
    .ins_bank(ins_bank),
    .ins_set(ins_set),
    .ins_addr(ins_addr),
    .ins_mask(ins_mask),
    .ins_age(ins_age),
    .flush_port_valid(flush_port_valid),
    .flush_port_age(flush_port_age),
    .ia_valid(ia_valid),
    .ia_full(ia_full),
    .ia_flushed(ia_flushed),
    .ia_way(ia_way),
    .ia_generation(ia_generation),
    .sth_valid(sth_valid_register),
    .sth_handle(sth_handle),
    .sth_status(sth_status)
  );

  // result ports
  assign ldr_ready = {ldr1_ready, ldr0_ready};

  assign query_take = {ldq1_valid, ldq0_valid} & query_ready;

  for (genvar port = 0; port < 2; port++) begin : g_merge

    sq_merge #(
      .PORT(port)
    ) u_merge (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .ld_issue(ld_issue[port]),
      .ld_bank(ld_bank[port]),
      .ld_set(ld_set[port]),
      .ld_tag(ld_tag[port]),
      .rk_valid(rk_valid),
      .rk_port(rk_port),
      .rk_hit(rk_hit),
      .rk_committed(rk_committed),
      .rk_sequence(rk_sequence),
      .rk_age(rk_age),
      .rr_status(rr_status),
      .rr_data(rr_data),
      .rr_mask(rr_mask),
      .rr_way(rr_way),
      .rr_generation(rr_generation),
      .overflow_key_hit(search_key_hit[port]),
      .overflow_key_committed(search_key_committed[port]),
      .overflow_key_sequence(search_key_sequence[port]),
      .overflow_key_age(search_key_age[port]),
      .overflow_hit(search_hit[port]),
      .overflow_status(search_status[port]),
      .overflow_data(search_data[port]),
      .overflow_mask(search_mask[port]),
      .overflow_index(search_index[port]),
      .overflow_generation(search_generation[port]),
      .query_take(query_take[port]),
      .credit_ready_next(credit_ready_next[port]),
      .ldr_valid(ldr_valid_register[port]),
      .ldr_ready(ldr_ready[port]),
      .ldr_data(ldr_data[port]),
      .ldr_mask(ldr_mask[port]),
      .ldr_status(ldr_status[port]),
      .ldr_tag(ldr_tag[port]),
      .sent(result_sent[port]),
      .sent_forward(result_sent_forward[port]),
      .sent_error(result_sent_error[port]),
      .error_found(result_error_found[port]),
      .error_handle(result_error_handle[port])
    );

  end

  assign ldr0_data = ldr_data[0];

  assign ldr0_mask = ldr_mask[0];

  assign ldr0_status = ldr_status[0];

  assign ldr0_tag = ldr_tag[0];

  assign ldr1_data = ldr_data[1];

  assign ldr1_mask = ldr_mask[1];

  assign ldr1_status = ldr_status[1];

  assign ldr1_tag = ldr_tag[1];

  // drain
  sq_drain u_drain (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .commit_push_valid(commit_push_valid),
    .commit_push_handle(commit_push_handle),
    .queue_count(drain_queue_count),
    .queue_pop(drain_queue_pop),
    .request_valid(drain_request_valid),
    .request_handle(drain_request_handle),
    .request_slot(drain_request_slot),
    .request_force(drain_request_force),
    .request_grant(drain_grant),
    .rr_valid(rr_valid),
    .rr_drain(rr_drain),
    .rr_slot(rr_slot),
    .rr_status(rr_status),
    .rr_addr(rr_addr),
    .rr_mask(rr_mask),
    .rr_data(rr_data),
    .rr_sequence(rr_sequence),
    .overflow_return_valid(overflow_return_valid),
    .overflow_return_slot(overflow_return_slot),
    .overflow_return_status(overflow_return_status),
    .overflow_return_addr(overflow_return_addr),
    .overflow_return_mask(overflow_return_mask),
    .overflow_return_data(overflow_return_data),
    .overflow_return_sequence(overflow_return_sequence),
    .drain_valid(drain_valid_register),
    .drain_ready(drain_ready),
    .drain_addr(drain_addr),
    .drain_mask(drain_mask),
    .drain_data(drain_data),
    .drain_error(drain_error),
    .free_request_valid(free_request_valid),
    .free_request_handle(free_request_handle),
    .sent_error(drain_sent_error),
    .protocol_error(drain_protocol_error),
    .error_handle(drain_error_handle)
  );

  // register events
  assign count_loads = {1'b0, result_sent[0]} + {1'b0, result_sent[1]};

  assign count_forwards = {1'b0, result_sent_forward[0]} + {1'b0, result_sent_forward[1]};

  assign count_inserts = sth_valid_register && (sth_status == INS_ACCEPTED);

  assign count_fulls = sth_valid_register && (sth_status == INS_FULL);

  assign count_parity_errors = {1'b0, result_sent_error[0]} + {1'b0, result_sent_error[1]} + {1'b0, drain_sent_error};

  assign error_log_valid = result_error_found[0] || result_error_found[1] || drain_sent_error;

  always_comb begin
    if (result_error_found[0]) begin
      error_log_handle = result_error_handle[0];
    end else if (result_error_found[1]) begin
      error_log_handle = result_error_handle[1];
    end else begin
      error_log_handle = drain_error_handle;
    end
  end

  // registers
  sq_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_rst_sync_n(rst_n),
    .count_loads(count_loads),
    .count_forwards(count_forwards),
    .count_inserts(count_inserts),
    .count_fulls(count_fulls),
    .count_drains(free_request_valid),
    .count_flushes(flush_port_valid),
    .count_parity_errors(count_parity_errors),
    .count_protocol_errors(drain_protocol_error),
    .error_log_valid(error_log_valid),
    .error_log_handle(error_log_handle),
    .inject_parity(inject_parity)
  );

endmodule
