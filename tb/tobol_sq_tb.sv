// Self-checking top-level testbench of the store queue
module tobol_sq_tb #(
  parameter int WAYS = sq_pkg::BANK_WAYS
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int NOMATCH = 0;
  localparam int FORWARD = 1;
  localparam int PARTIAL = 2;
  localparam int NODATA = 3;
  localparam int RETRY = 4;
  localparam int ERROR = 5;

  localparam int ACCEPTED = 0;
  localparam int FULL = 1;
  localparam int FLUSHED = 2;

  localparam int LDQ0 = 0;
  localparam int LDQ1 = 1;
  localparam int STI = 2;
  localparam int STD = 3;
  localparam int COMMIT = 4;
  localparam int FLUSH = 5;
  localparam int PORTS = 6;

  localparam int OTHER = 0;
  localparam int LOAD = 1;
  localparam int STORE = 2;

  localparam int WAITING = 0;
  localparam int BUSY = 1;
  localparam int DONE = 2;

  // Commit port in the cycle of a flush
  localparam int STALE_SAME_WAY = 0;
  localparam int NO_COMMIT = 1;
  localparam int STALE_OTHER_WAY = 2;
  localparam int LIVE_OTHER_WAY = 3;

  localparam int FREE_CYCLES = 20;
  localparam int IDLE_CYCLES = 2200;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ERROR_CLEAR = 12'h008;
  localparam logic [11:0] LOADS = 12'h010;
  localparam logic [11:0] FORWARDS = 12'h014;
  localparam logic [11:0] INSERTS = 12'h018;
  localparam logic [11:0] FULLS = 12'h01C;
  localparam logic [11:0] DRAINS = 12'h020;
  localparam logic [11:0] FLUSHES = 12'h024;
  localparam logic [11:0] PARITY_ERRORS = 12'h028;
  localparam logic [11:0] PROTOCOL_ERRORS = 12'h02C;
  localparam logic [11:0] ERROR_LOG = 12'h030;

  localparam int OKAY_RESPONSE = 0;
  localparam int ERROR_RESPONSE = 1;
  localparam int ABORTED = 2;
  localparam int TIMED_OUT = 3;

  // Ports of the design
  logic        core_clk;
  logic        core_rst_n;
  logic        ldq0_valid;
  logic        ldq0_ready;
  logic [48:0] ldq0_addr;
  logic [7:0]  ldq0_mask;
  logic [9:0]  ldq0_age;
  logic [6:0]  ldq0_tag;
  logic        ldr0_valid;
  logic        ldr0_ready;
  logic [63:0] ldr0_data;
  logic [7:0]  ldr0_mask;
  logic [2:0]  ldr0_status;
  logic [6:0]  ldr0_tag;
  logic        ldq1_valid;
  logic        ldq1_ready;
  logic [48:0] ldq1_addr;
  logic [7:0]  ldq1_mask;
  logic [9:0]  ldq1_age;
  logic [6:0]  ldq1_tag;
  logic        ldr1_valid;
  logic        ldr1_ready;
  logic [63:0] ldr1_data;
  logic [7:0]  ldr1_mask;
  logic [2:0]  ldr1_status;
  logic [6:0]  ldr1_tag;
  logic        sti_valid;
  logic        sti_ready;
  logic [48:0] sti_addr;
  logic [7:0]  sti_mask;
  logic [9:0]  sti_age;
  logic        sth_valid;
  logic [11:0] sth_handle;
  logic [1:0]  sth_status;
  logic        std_valid;
  logic        std_ready;
  logic [11:0] std_handle;
  logic [63:0] std_data;
  logic        commit_valid;
  logic        commit_ready;
  logic [11:0] commit_handle;
  logic        flush_valid;
  logic        flush_ready;
  logic [9:0]  flush_age;
  logic        drain_valid;
  logic        drain_ready;
  logic [48:0] drain_addr;
  logic [7:0]  drain_mask;
  logic [63:0] drain_data;
  logic        drain_error;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  tobol_sq dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ldq0_valid    (ldq0_valid),
    .ldq0_ready    (ldq0_ready),
    .ldq0_addr     (ldq0_addr),
    .ldq0_mask     (ldq0_mask),
    .ldq0_age      (ldq0_age),
    .ldq0_tag      (ldq0_tag),
    .ldr0_valid    (ldr0_valid),
    .ldr0_ready    (ldr0_ready),
    .ldr0_data     (ldr0_data),
    .ldr0_mask     (ldr0_mask),
    .ldr0_status   (ldr0_status),
    .ldr0_tag      (ldr0_tag),
    .ldq1_valid    (ldq1_valid),
    .ldq1_ready    (ldq1_ready),
    .ldq1_addr     (ldq1_addr),
    .ldq1_mask     (ldq1_mask),
    .ldq1_age      (ldq1_age),
    .ldq1_tag      (ldq1_tag),
    .ldr1_valid    (ldr1_valid),
    .ldr1_ready    (ldr1_ready),
    .ldr1_data     (ldr1_data),
    .ldr1_mask     (ldr1_mask),
    .ldr1_status   (ldr1_status),
    .ldr1_tag      (ldr1_tag),
    .sti_valid     (sti_valid),
    .sti_ready     (sti_ready),
    .sti_addr      (sti_addr),
    .sti_mask      (sti_mask),
    .sti_age       (sti_age),
    .sth_valid     (sth_valid),
    .sth_handle    (sth_handle),
    .sth_status    (sth_status),
    .std_valid     (std_valid),
    .std_ready     (std_ready),
    .std_handle    (std_handle),
    .std_data      (std_data),
    .commit_valid  (commit_valid),
    .commit_ready  (commit_ready),
    .commit_handle (commit_handle),
    .flush_valid   (flush_valid),
    .flush_ready   (flush_ready),
    .flush_age     (flush_age),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_addr    (drain_addr),
    .drain_mask    (drain_mask),
    .drain_data    (drain_data),
    .drain_error   (drain_error),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  sq_ref_model #(.WAYS(WAYS)) model (.*);

  // Inputs are driven from module-level processes, so that every change wakes the logic that reads it
  logic ldq0_valid_drive;
  logic [48:0] ldq0_addr_drive;
  logic [7:0] ldq0_mask_drive;
  logic [9:0] ldq0_age_drive;
  logic [6:0] ldq0_tag_drive;
  logic ldq1_valid_drive;
  logic [48:0] ldq1_addr_drive;
  logic [7:0] ldq1_mask_drive;
  logic [9:0] ldq1_age_drive;
  logic [6:0] ldq1_tag_drive;
  logic ldr0_ready_drive;
  logic ldr1_ready_drive;
  logic sti_valid_drive;
  logic [48:0] sti_addr_drive;
  logic [7:0] sti_mask_drive;
  logic [9:0] sti_age_drive;
  logic std_valid_drive;
  logic [11:0] std_handle_drive;
  logic [63:0] std_data_drive;
  logic commit_valid_drive;
  logic [11:0] commit_handle_drive;
  logic flush_valid_drive;
  logic [9:0] flush_age_drive;
  logic drain_ready_drive;
  logic hsel_drive;
  logic [11:0] haddr_drive;
  logic [1:0] htrans_drive;
  logic hwrite_drive;
  logic [2:0] hsize_drive;
  logic [31:0] hwdata_drive;
  logic core_rst_n_drive;
  logic hresetn_drive;
  logic scan_en_drive;
  logic [19:0] scan_in_drive;
  event        pins_changed;
  realtime     hresetn_rise = -1000.0;

  always @(posedge hresetn) hresetn_rise = $realtime;
  bit          clocks_on = 0;

  // clocks
  initial core_clk = 0;
  initial hclk = 0;

  always begin
    wait (clocks_on);
    #(per / 2.0);
    core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_on);
    #(hphase);
    forever begin
      #(hper / 2.0);
      hclk = ~hclk;
    end
  end

  // core ports, half a cycle after the bench sets them
  always @(negedge core_clk) begin
    ldq0_valid = ldq0_valid_drive;
    ldq0_addr = ldq0_addr_drive;
    ldq0_mask = ldq0_mask_drive;
    ldq0_age = ldq0_age_drive;
    ldq0_tag = ldq0_tag_drive;
    ldq1_valid = ldq1_valid_drive;
    ldq1_addr = ldq1_addr_drive;
    ldq1_mask = ldq1_mask_drive;
    ldq1_age = ldq1_age_drive;
    ldq1_tag = ldq1_tag_drive;
    ldr0_ready = ldr0_ready_drive;
    ldr1_ready = ldr1_ready_drive;
    sti_valid = sti_valid_drive;
    sti_addr = sti_addr_drive;
    sti_mask = sti_mask_drive;
    sti_age = sti_age_drive;
    std_valid = std_valid_drive;
    std_handle = std_handle_drive;
    std_data = std_data_drive;
    commit_valid = commit_valid_drive;
    commit_handle = commit_handle_drive;
    flush_valid = flush_valid_drive;
    flush_age = flush_age_drive;
    drain_ready = drain_ready_drive;
  end

  // AHB-Lite inputs, half an hclk cycle after the bench sets them
  always @(negedge hclk) begin
    hsel = hsel_drive;
    haddr = haddr_drive;
    htrans = htrans_drive;
    hwrite = hwrite_drive;
    hsize = hsize_drive;
    hwdata = hwdata_drive;
  end

  // resets and scan pins at once
  always @(pins_changed) begin
    core_rst_n = core_rst_n_drive;
    hresetn = hresetn_drive;
    scan_en = scan_en_drive;
    scan_in = scan_in_drive;
  end

  // Run settings
  string test_name;
  int    seed;
  real   per;
  real   hper;
  real   hphase;
  int    max_cycles;
  int    errors = 0;
  bit    finished = 0;
  int    cycle = 0;
  int    hcycle = 0;
  real   core_reset_start = -1000.0;
  real   core_reset_end = -1000.0;
  bit    background = 0;

  // Random numbers
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Hash and addresses

  // Clocks

  real last_core_rise = 0.0;
  real last_hclk_rise = 0.0;

  always @(posedge hclk) begin
    hcycle++;
    last_hclk_rise = $realtime;
  end

  // Core side operations

  typedef struct {
    int          id;
    int          port;
    int          at;
    int          uid;
    logic [48:0] addr;
    logic [7:0]  mask;
    logic [9:0]  age;
    logic [6:0]  tag;
    logic [11:0] handle;
    logic [63:0] data;
  } op_t;

  typedef struct {
    int          status;
    logic [11:0] handle;
    int          cycle;
  } insert_result_t;

  typedef struct {
    int          status;
    logic [7:0]  mask;
    logic [63:0] data;
    int          cycle;
    int          query;
  } load_result_t;

  typedef struct {
    logic [48:0] addr;
    logic [7:0]  mask;
    logic [63:0] data;
    logic        error;
    int          cycle;
  } drain_t;

  op_t            queued[$];
  bit             busy[PORTS];
  op_t            current[PORTS];
  int             next_op = 1;
  int             transfer_cycle[int];
  int             op_uid[int];
  int             inserts_flying[$];
  int             loads_flying0[$];
  int             loads_flying1[$];
  insert_result_t insert_result[int];
  load_result_t   load_result[int];
  drain_t         drains[$];
  logic [6:0]     next_tag[2];
  int             transfers[PORTS + 1];
  int             last_progress = 0;
  logic           sampled_ready[PORTS];
  logic           sampled_reset;

  // Ready policies: 0 high, 1 low, 2 random
  int ldr_policy[2];
  int ldr_percent[2];
  int drain_policy;
  int drain_percent;
  int ldr_burst[2];
  int drain_burst;
  bit bursts;

  // Idle phase of the workload
  bit quiet_pins = 0;

  // Directed helpers

  logic [9:0] age_next = 10'd0;

  // Reorder buffer of the random traffic

  typedef struct {
    int          uid;
    int          kind;
    logic [9:0]  age;
    logic [48:0] addr;
    logic [7:0]  mask;
    logic [63:0] data;
    int          state;
    logic [11:0] handle;
    int          data_state;
    int          commit_state;
    int          fulls;
    int          not_before;
  } instr_t;

  instr_t      rob[$];
  instr_t      owed[$];
  bit          rob_on = 0;
  bit          rob_dispatch = 0;
  int          rob_uid = 1;
  int          rob_limit = 40;
  int          rob_store_percent = 35;
  int          rob_load_percent = 40;
  int          rob_flush_permille = 4;
  int          rob_stale_percent = 5;
  logic [48:0] pool[$];
  logic [11:0] stale[$];
  int          stale_cycle[$];
  int          rob_flushes = 0;
  int          rob_full_flushes = 0;
  int          rob_head_cycle = 0;
  int          rob_head_uid = 0;

  // AHB-Lite fabric: another slave answers whenever this one is not in its data phase
  bit   hready_tied = 0;
  logic selected_data_phase;
  real  hdrive;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) selected_data_phase <= 1'b0;
    else if (hready) selected_data_phase <= hsel && htrans[1];
  end

  assign hready = hready_tied ? hreadyout : (selected_data_phase ? hreadyout : 1'b1);

  int hresetn_edges = 0;
  bit hclk_armed = 0;

  always @(posedge hclk) begin
    if (!hresetn) hclk_armed = 1;
    if (!hclk_armed) begin
      hresetn_edges = 0;
    end else if (!hresetn) begin
      hresetn_edges = 0;
      if (!hreadyout) fail("hreadyout low while hresetn is low");
      if (irq) fail("irq high while hresetn is low");
    end else begin
      hresetn_edges++;
      if (hresetn_edges > 4 && !selected_data_phase && !hreadyout && !hready_tied)
        fail("hreadyout low with no transfer in its data phase");
    end
  end

  // Transfers run one at a time in one process; a request is driven as soon as it is posted
  typedef struct {
    int          id;
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0]  size;
  } ahb_request_t;

  typedef struct {
    logic [31:0] data;
    int          result;
    logic        accepted_ready;
  } ahb_answer_t;

  ahb_request_t ahb_requests[$];
  ahb_answer_t  ahb_answers[int];
  int           ahb_next = 1;

  // Resets

  bit      core_clk_armed = 0;
  realtime core_rst_fall = -1000.0;
  realtime core_rst_rise = -1000.0;

  always @(negedge core_rst_n) core_rst_fall = $realtime;

  always @(posedge core_rst_n) core_rst_rise = $realtime;

  // Every ready and valid must be low in a core reset and at the two synchronizer edges after core_rst_n rises.
  // An edge within 20 ps of a reset pin change is skipped, because the bench cannot tell which side of it the
  // design saw.
  always @(posedge core_clk) begin
    realtime since;
    logic [9:0] handshake;
    if (!core_rst_n) core_clk_armed = 1;
    handshake = {ldq0_ready, ldq1_ready, sti_ready, std_ready, commit_ready, flush_ready,
                 ldr0_valid, ldr1_valid, sth_valid, drain_valid};
    if (core_clk_armed && handshake != '0) begin
      if (!core_rst_n) begin
        since = $realtime - core_rst_fall;
        if (since > 0.02) fail($sformatf("ready or valid outputs %b high while core_rst_n is low", handshake));
      end else begin
        since = $realtime - core_rst_rise;
        if (since > 0.02 && since < 2.0 * per - 0.02)
          fail($sformatf("ready or valid outputs %b high %0.3f ns after core_rst_n rose", handshake, since));
      end
    end
  end

  // Sustained workload

  // Random traffic against the model

  // Flush in each cycle of an insert's path

  // Committed store held 600 ages, loads must still forward it

  // Forty committed stores held; the one committed 33 later is younger

  // Bank and overflow stores to one address drain back to back

  // Older overflow store and younger bank store to the same bytes drain back to back under loads

  // Drain of a store committed before its data, written under insert pressure into a reused way

  // Visibility, status codes and latency

  int retries_seen = 0;

  // Parity injection and registers

  // Core-domain registers answer ERROR during a core reset; the hclk registers work

  // Address phases in the first hclk cycles after hresetn, with hready from the fabric

  // Each reset alone in mid-traffic, and a transfer in the first ready cycle

  int first_ready[PORTS];

  // Minimum-length resets from a random start, and in each cycle of a register read

  // Stale commit in the cycle of a flush that kills an insert to the drained way

  // Bad commit of a drained way or overflow entry that is taken again while the drain is held

  // Commit of the handle that an insert in flight will receive, then the store's own commit

  // Start-up

  // Test program; class methods keep each helper out of line
  class Bench;

    function automatic logic [63:0] random64();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state;
    endfunction

    function automatic int urand(int n);
      logic [63:0] r;
      r = random64();
      if (n <= 1) return 0;
      return int'({1'b0, r[62:32]} % n);
    endfunction

    function automatic bit chance(int percent);
      return urand(100) < percent;
    endfunction

    function automatic logic [2:0] bank_of(logic [48:0] a);
      return model.hash_bank(a);
    endfunction

    function automatic logic [3:0] set_of(logic [48:0] a);
      return model.hash_set(a);
    endfunction

    function automatic logic [48:0] make_addr(int bank, int set, int fidx, int ptag);
      logic [48:0] a;
      a = 49'(random64());
      a[2:0] = 3'(bank) ^ a[9:7] ^ a[16:14];
      a[6:3] = 4'(set) ^ a[13:10] ^ a[20:17];
      a[25:21] = 5'(fidx) ^ a[30:26];
      a[38:31] = 8'(ptag) ^ a[46:39] ^ {6'b0, a[48:47]};
      return a;
    endfunction

    function automatic logic [48:0] addr_in(int bank, int set);
      return make_addr(bank, set, urand(32), urand(256));
    endfunction

    // Address in a bank and set that aliases no address of used on the partial tag, then added to used. Directed
    // checks that expect one exact answer take their addresses from here, because a younger alias gives RETRY or NODATA.
    function automatic logic [48:0] addr_apart(int bank, int set, ref logic [48:0] used[$]);
      logic [48:0] a;
      bit clash;
      do begin
        a = addr_in(bank, set);
        clash = 0;
        foreach (used[k])
          clash |= bank_of(used[k]) == bank_of(a) && set_of(used[k]) == set_of(a) &&
                   model.hash_ptag(used[k]) == model.hash_ptag(a);
      end while (clash);
      used.push_back(a);
      return a;
    endfunction

    // Same bank, set, filter index and partial tag, another address
    function automatic logic [48:0] alias_of(logic [48:0] a, int which);
      logic [48:0] b;
      b = a;
      b[46 - which] = ~b[46 - which];
      b[38 - which] = ~b[38 - which];
      return b;
    endfunction

    function automatic logic [7:0] random_mask();
      case (urand(8))
        0, 1, 2: return 8'hFF;
        3:       return 8'h0F;
        4:       return 8'hF0;
        5:       return 8'h01 << urand(8);
        6:       return 8'h3C;
        default: begin
          logic [7:0] m;
          m = 8'(random64());
          return (m == 0) ? 8'h80 : m;
        end
      endcase
    endfunction

    function automatic logic [63:0] byte_bits(logic [7:0] mask);
      return model.byte_bits(mask);
    endfunction

    task automatic run_clocks();
      clocks_on = 1;
    endtask

    // Keeps an asynchronous event at least 50 ps away from both clock edges
    task automatic off_edge();
      for (int i = 0; i < 8; i++) begin
        real tc;
        real th;
        tc = $realtime - last_core_rise;
        th = $realtime - last_hclk_rise;
        while (tc >= per / 2.0) tc -= per / 2.0;
        while (th >= hper / 2.0) th -= hper / 2.0;
        if (tc > 0.05 && tc < per / 2.0 - 0.05 && th > 0.05 && th < hper / 2.0 - 0.05) break;
        #(0.07);
      end
    endtask

    function automatic real core_reset_min();
      return (8.0 * per > 3.0 * hper) ? 8.0 * per : 3.0 * hper;
    endfunction

    function automatic real hclk_reset_min();
      return (3.0 * hper > 4.0 * per) ? 3.0 * hper : 4.0 * per;
    endfunction

    task automatic core_loop();
      forever begin
        @(posedge core_clk);
        cycle++;
        last_core_rise = $realtime;
        sample_core();
        #(0.3 * per);
        drive_core();
      end
    endtask

    function automatic bit port_valid(int p);
      case (p)
        LDQ0:    return ldq0_valid && ldq0_ready;
        LDQ1:    return ldq1_valid && ldq1_ready;
        STI:     return sti_valid && sti_ready;
        STD:     return std_valid && std_ready;
        COMMIT:  return commit_valid && commit_ready;
        default: return flush_valid && flush_ready;
      endcase
    endfunction

    task automatic sample_core();
      sampled_ready[LDQ0] = ldq0_ready;
      sampled_ready[LDQ1] = ldq1_ready;
      sampled_ready[STI] = sti_ready;
      sampled_ready[STD] = std_ready;
      sampled_ready[COMMIT] = commit_ready;
      sampled_ready[FLUSH] = flush_ready;
      sampled_reset = core_rst_n;
      if (!model.armed) return;

      // Responses of earlier transfers
      if (sth_valid) begin
        if (inserts_flying.size() == 0) begin
          fail("sth_valid with no insert in flight");
        end else begin
          int id;
          insert_result_t r;
          id = inserts_flying.pop_front();
          r.status = int'(sth_status);
          r.handle = sth_handle;
          r.cycle = cycle;
          insert_result[id] = r;
          if (op_uid[id] >= 0) rob_insert_done(op_uid[id], r.status, r.handle);
          last_progress = cycle;
        end
      end
      for (int p = 0; p < 2; p++) begin
        logic v;
        logic rd;
        v = (p == 0) ? ldr0_valid : ldr1_valid;
        rd = (p == 0) ? ldr0_ready : ldr1_ready;
        if (v && rd) begin
          if (((p == 0) ? loads_flying0.size() : loads_flying1.size()) == 0) begin
            fail($sformatf("ldr%0d result with no query in flight", p));
          end else begin
            int id;
            load_result_t r;
            id = (p == 0) ? loads_flying0.pop_front() : loads_flying1.pop_front();
            r.status = (p == 0) ? int'(ldr0_status) : int'(ldr1_status);
            r.mask = (p == 0) ? ldr0_mask : ldr1_mask;
            r.data = (p == 0) ? ldr0_data : ldr1_data;
            r.cycle = cycle;
            r.query = transfer_cycle[id];
            load_result[id] = r;
            if (op_uid[id] >= 0) rob_load_done(op_uid[id], r.status);
            last_progress = cycle;
          end
        end
      end
      if (drain_valid && drain_ready) begin
        drain_t d;
        d.addr = drain_addr;
        d.mask = drain_mask;
        d.data = drain_data;
        d.error = drain_error;
        d.cycle = cycle;
        drains.push_back(d);
        transfers[PORTS]++;
        last_progress = cycle;
      end

      // Transfers of the operations held valid
      for (int p = 0; p < PORTS; p++) begin
        if (busy[p] && port_valid(p)) begin
          int id;
          id = current[p].id;
          transfer_cycle[id] = cycle;
          busy[p] = 0;
          transfers[p]++;
          last_progress = cycle;
          if (p == LDQ0) loads_flying0.push_back(id);
          if (p == LDQ1) loads_flying1.push_back(id);
          if (p == STI) inserts_flying.push_back(id);
          if (p == COMMIT && op_uid[id] >= 0) rob_commit_done(op_uid[id]);
          if (p == STD && op_uid[id] >= 0) rob_data_done(op_uid[id]);
        end
      end
    endtask

    function automatic logic ready_value(int policy, int percent, inout int burst);
      if (policy == 0) return 1'b1;
      if (policy == 1) return 1'b0;
      if (burst > 0) begin
        burst--;
        return 1'b0;
      end
      if (bursts && urand(1000) < 3) burst = 10 + urand(120);
      return chance(percent);
    endfunction

    // Payload of an idle port: random bits, held while quiet_pins is set
    function automatic logic [63:0] payload(bit busy_port, logic [63:0] value, logic [63:0] held);
      if (busy_port) return value;
      if (quiet_pins) return held;
      return random64();
    endfunction

    task automatic drive_core();
      if (rob_on) rob_step();
      for (int p = 0; p < PORTS; p++) begin
        if (!busy[p]) begin
          int i;
          i = first_queued(p);
          if (i >= 0 && queued[i].at <= cycle + 1) begin
            current[p] = queued[i];
            queued.delete(i);
            busy[p] = 1;
          end
        end
      end
      ldq0_valid_drive = busy[LDQ0];
      ldq0_addr_drive = 49'(payload(busy[LDQ0], 64'(current[LDQ0].addr), 64'(ldq0_addr_drive)));
      ldq0_mask_drive = 8'(payload(busy[LDQ0], 64'(current[LDQ0].mask), 64'(ldq0_mask_drive)));
      ldq0_age_drive = 10'(payload(busy[LDQ0], 64'(current[LDQ0].age), 64'(ldq0_age_drive)));
      ldq0_tag_drive = 7'(payload(busy[LDQ0], 64'(current[LDQ0].tag), 64'(ldq0_tag_drive)));
      ldq1_valid_drive = busy[LDQ1];
      ldq1_addr_drive = 49'(payload(busy[LDQ1], 64'(current[LDQ1].addr), 64'(ldq1_addr_drive)));
      ldq1_mask_drive = 8'(payload(busy[LDQ1], 64'(current[LDQ1].mask), 64'(ldq1_mask_drive)));
      ldq1_age_drive = 10'(payload(busy[LDQ1], 64'(current[LDQ1].age), 64'(ldq1_age_drive)));
      ldq1_tag_drive = 7'(payload(busy[LDQ1], 64'(current[LDQ1].tag), 64'(ldq1_tag_drive)));
      sti_valid_drive = busy[STI];
      sti_addr_drive = 49'(payload(busy[STI], 64'(current[STI].addr), 64'(sti_addr_drive)));
      sti_mask_drive = 8'(payload(busy[STI], 64'(current[STI].mask), 64'(sti_mask_drive)));
      sti_age_drive = 10'(payload(busy[STI], 64'(current[STI].age), 64'(sti_age_drive)));
      std_valid_drive = busy[STD];
      std_handle_drive = 12'(payload(busy[STD], 64'(current[STD].handle), 64'(std_handle_drive)));
      std_data_drive = payload(busy[STD], current[STD].data, std_data_drive);
      commit_valid_drive = busy[COMMIT];
      commit_handle_drive = 12'(payload(busy[COMMIT], 64'(current[COMMIT].handle), 64'(commit_handle_drive)));
      flush_valid_drive = busy[FLUSH];
      flush_age_drive = 10'(payload(busy[FLUSH], 64'(current[FLUSH].age), 64'(flush_age_drive)));
      ldr0_ready_drive = ready_value(ldr_policy[0], ldr_percent[0], ldr_burst[0]);
      ldr1_ready_drive = ready_value(ldr_policy[1], ldr_percent[1], ldr_burst[1]);
      drain_ready_drive = ready_value(drain_policy, drain_percent, drain_burst);
    endtask

    function automatic void bench_core_reset();
      queued.delete();
      for (int p = 0; p < PORTS; p++) busy[p] = 0;
      inserts_flying.delete();
      loads_flying0.delete();
      loads_flying1.delete();
      rob.delete();
      owed.delete();
      stale.delete();
      stale_cycle.delete();
    endfunction

    // Operations of all ports wait in one queue, in order, each tagged with its port
    function automatic int first_queued(int p);
      foreach (queued[i]) begin
        if (queued[i].port == p) return i;
      end
      return -1;
    endfunction

    function automatic int queued_count(int p);
      int n;
      n = 0;
      foreach (queued[i]) begin
        if (queued[i].port == p) n++;
      end
      return n;
    endfunction

    function automatic int push_op(int p, op_t o);
      o.id = next_op;
      next_op++;
      if (o.at <= cycle) o.at = cycle + 1;
      op_uid[o.id] = o.uid;
      o.port = p;
      queued.push_back(o);
      return o.id;
    endfunction

    function automatic op_t blank_op(int at);
      op_t o;
      o.id = 0;
      o.port = 0;
      o.at = at;
      o.uid = -1;
      o.addr = '0;
      o.mask = '0;
      o.age = '0;
      o.tag = '0;
      o.handle = '0;
      o.data = '0;
      return o;
    endfunction

    function automatic int load_op(int port, logic [48:0] addr, logic [7:0] mask, logic [9:0] age, int at = 0, int uid = -1);
      op_t o;
      o = blank_op(at);
      o.addr = addr;
      o.mask = mask;
      o.age = age;
      o.tag = next_tag[port];
      o.uid = uid;
      next_tag[port] = next_tag[port] + 7'd1;
      return push_op(port, o);
    endfunction

    function automatic int insert_op(logic [48:0] addr, logic [7:0] mask, logic [9:0] age, int at = 0, int uid = -1);
      op_t o;
      o = blank_op(at);
      o.addr = addr;
      o.mask = mask;
      o.age = age;
      o.uid = uid;
      return push_op(STI, o);
    endfunction

    function automatic int data_op(logic [11:0] handle, logic [63:0] data, int at = 0, int uid = -1);
      op_t o;
      o = blank_op(at);
      o.handle = handle;
      o.data = data;
      o.uid = uid;
      return push_op(STD, o);
    endfunction

    function automatic int commit_op(logic [11:0] handle, int at = 0, int uid = -1);
      op_t o;
      o = blank_op(at);
      o.handle = handle;
      o.uid = uid;
      return push_op(COMMIT, o);
    endfunction

    function automatic int flush_op(logic [9:0] age, int at = 0);
      op_t o;
      o = blank_op(at);
      o.age = age;
      return push_op(FLUSH, o);
    endfunction

    task automatic tick(int n = 1);
      repeat (n) begin
        @(posedge core_clk);
        #(0.1 * per);
      end
    endtask

    task automatic wait_transfer(int id, int limit = 400);
      int start;
      start = cycle;
      while (!transfer_cycle.exists(id)) begin
        if (cycle - start > limit) begin
          fail($sformatf("operation %0d not accepted within %0d cycles", id, limit));
          return;
        end
        tick();
      end
    endtask

    task automatic wait_insert(int id, output insert_result_t r);
      int start;
      start = cycle;
      r.status = -1;
      r.handle = '0;
      r.cycle = -1;
      while (!insert_result.exists(id)) begin
        if (cycle - start > 400) begin
          fail($sformatf("insert %0d got no response within 400 cycles", id));
          return;
        end
        tick();
      end
      r = insert_result[id];
    endtask

    task automatic wait_load(int id, output load_result_t r);
      int start;
      start = cycle;
      r.status = -1;
      r.mask = '0;
      r.data = '0;
      r.cycle = -1;
      r.query = -1;
      while (!load_result.exists(id)) begin
        if (cycle - start > 2000) begin
          fail($sformatf("load %0d got no result within 2000 cycles", id));
          return;
        end
        tick();
      end
      r = load_result[id];
    endtask

    function automatic bit ports_idle();
      for (int p = 0; p < PORTS; p++) begin
        if (busy[p]) return 0;
      end
      return queued.size() == 0 && inserts_flying.size() == 0 && loads_flying0.size() == 0 && loads_flying1.size() == 0;
    endfunction

    task automatic wait_quiet(int limit = 4000);
      int start;
      start = cycle;
      while (!(ports_idle() && model.quiet())) begin
        if (cycle - start > limit) begin
          fail($sformatf("queue not quiet within %0d cycles (drain queue %0d)", limit, model.committed_waiting()));
          return;
        end
        tick();
      end
      tick(2);
    endtask

    task automatic readies_high();
      ldr_policy[0] = 0;
      ldr_policy[1] = 0;
      drain_policy = 0;
    endtask

    function automatic logic [9:0] new_age();
      logic [9:0] a;
      a = age_next;
      age_next = age_next + 10'd1;
      return a;
    endfunction

    task automatic put_store(logic [48:0] addr, logic [7:0] mask, logic [9:0] age, output insert_result_t r);
      int id;
      id = insert_op(addr, mask, age);
      wait_insert(id, r);
    endtask

    // Insert that must be accepted, optionally in the overflow buffer
    task automatic must_store(logic [48:0] addr, logic [7:0] mask, logic [9:0] age, int where, output logic [11:0] handle);
      insert_result_t r;
      put_store(addr, mask, age, r);
      handle = r.handle;
      if (r.status != ACCEPTED) begin
        fail($sformatf("insert of %h age %0d answered %0d, expected ACCEPTED", addr, age, r.status));
      end else if (where == 0 && r.handle[11]) begin
        fail($sformatf("insert of %h went to the overflow buffer (handle %h), expected a bank way", addr, r.handle));
      end else if (where == 1 && !r.handle[11]) begin
        fail($sformatf("insert of %h took a bank way (handle %h), expected the overflow buffer", addr, r.handle));
      end
    endtask

    task automatic write_data(logic [11:0] handle, logic [63:0] data);
      int id;
      id = data_op(handle, data);
      wait_transfer(id);
    endtask

    task automatic commit_store(logic [11:0] handle);
      int id;
      id = commit_op(handle);
      wait_transfer(id);
    endtask

    task automatic flush_at(logic [9:0] age);
      int id;
      id = flush_op(age);
      wait_transfer(id);
    endtask

    task automatic load_now(int port, logic [48:0] addr, logic [7:0] mask, logic [9:0] age, output load_result_t r);
      int id;
      id = load_op(port, addr, mask, age);
      wait_load(id, r);
    endtask

    task automatic expect_load(int port, logic [48:0] addr, logic [7:0] mask, logic [9:0] age, int status,
                               logic [7:0] rmask, logic [63:0] rdata, string what);
      load_result_t r;
      load_now(port, addr, mask, age, r);
      if (r.status != status || r.mask != rmask || r.data != rdata) begin
        fail($sformatf("%s: load %h mask %h got %s mask %h data %h, expected %s mask %h data %h", what, addr, mask,
                       model.status_name(r.status), r.mask, r.data, model.status_name(status), rmask, rdata));
      end
    endtask

    // Kills every uncommitted store of the last 511 ages and drains the committed ones
    task automatic cleanup();
      logic [9:0] f;
      readies_high();
      f = age_next - 10'd513;
      flush_at(f);
      age_next = f + 10'd1;
      wait_quiet();
      tick(FREE_CYCLES + 4);
      drains.delete();
    endtask

    function automatic int rob_find(int uid);
      foreach (rob[i]) begin
        if (rob[i].uid == uid) return i;
      end
      return -1;
    endfunction

    function automatic void make_pool();
      pool.delete();
      for (int h = 0; h < 2; h++) begin
        int b;
        int s;
        b = urand(8);
        s = urand(16);
        for (int k = 0; k < 7; k++) pool.push_back(addr_in(b, s));
      end
      for (int g = 0; g < 2; g++) begin
        logic [48:0] base;
        base = addr_in(urand(8), urand(16));
        pool.push_back(base);
        pool.push_back(alias_of(base, 0));
        pool.push_back(alias_of(base, 1));
      end
      for (int k = 0; k < 10; k++) pool.push_back(addr_in(urand(8), urand(16)));
    endfunction

    function automatic void rob_kill_after(int index);
      while (rob.size() > index + 1) begin
        instr_t x;
        x = rob.pop_back();
        if (x.kind == STORE && x.state == DONE) begin
          stale.push_back(x.handle);
          stale_cycle.push_back(cycle);
        end
      end
    endfunction

    function automatic void rob_step();
      bit flushed;
      flushed = 0;

      // Retire
      while (rob.size() != 0 && (rob[0].kind == OTHER || (rob[0].kind == LOAD && rob[0].state == DONE)))
        void'(rob.pop_front());
      if (rob.size() != 0 && rob[0].uid != rob_head_uid) begin
        rob_head_uid = rob[0].uid;
        rob_head_cycle = cycle;
      end

      // Commit in program order
      if (rob.size() != 0 && rob[0].kind == STORE && rob[0].state == DONE && rob[0].commit_state == 0 &&
          !busy[COMMIT] && queued_count(COMMIT) == 0) begin
        void'(commit_op(rob[0].handle, 0, rob[0].uid));
        rob[0].commit_state = 1;
      end

      // Refused twice: flush the younger stores that hold the space
      if (!busy[FLUSH] && queued_count(FLUSH) == 0 && !busy[STI] && queued_count(STI) == 0) begin
        foreach (rob[i]) begin
          if (rob[i].kind == STORE && rob[i].state == WAITING && rob[i].fulls >= 2) begin
            rob[i].fulls = 0;
            if (i + 1 < rob.size()) begin
              void'(flush_op(rob[i].age));
              rob_kill_after(i);
              age_next = rob[i].age + 10'd1;
              rob_full_flushes++;
              flushed = 1;
            end
            break;
          end
        end
      end

      // Mispredicted branch
      if (!flushed && rob.size() > 2 && urand(1000) < rob_flush_permille && !busy[FLUSH] &&
          queued_count(FLUSH) == 0 && !busy[STI] && queued_count(STI) == 0) begin
        int j;
        j = urand(rob.size());
        void'(flush_op(rob[j].age));
        rob_kill_after(j);
        age_next = rob[j].age + 10'd1;
        rob_flushes++;
        flushed = 1;
      end

      // Dispatch
      if (rob_dispatch) begin
        int n;
        n = urand(3);
        for (int k = 0; k < n && rob.size() < rob_limit; k++) begin
          instr_t x;
          int r;
          r = urand(100);
          x.uid = rob_uid;
          rob_uid++;
          x.kind = (r < rob_store_percent) ? STORE : (r < rob_store_percent + rob_load_percent) ? LOAD : OTHER;
          x.age = new_age();
          x.addr = chance(85) ? pool[urand(pool.size())] : addr_in(urand(8), urand(16));
          x.mask = random_mask();
          x.data = random64();
          x.state = WAITING;
          x.handle = '0;
          x.data_state = 0;
          x.commit_state = 0;
          x.fulls = 0;
          x.not_before = cycle + urand(6);
          rob.push_back(x);
        end
      end

      // Inserts, oldest first half of the time
      if (!flushed && !busy[STI] && queued_count(STI) == 0) begin
        int pick;
        int seen;
        pick = -1;
        seen = 0;
        foreach (rob[i]) begin
          if (rob[i].kind == STORE && rob[i].state == WAITING && rob[i].not_before <= cycle) begin
            seen++;
            if (pick < 0 || urand(seen) == 0) pick = i;
            if (seen == 1 && chance(50)) break;
          end
        end
        if (pick >= 0) begin
          void'(insert_op(rob[pick].addr, rob[pick].mask, rob[pick].age, 0, rob[pick].uid));
          rob[pick].state = BUSY;
        end
      end

      // Data writes, with an occasional stale handle
      while (stale.size() != 0 && stale_cycle[0] < cycle - 12) begin
        void'(stale.pop_front());
        void'(stale_cycle.pop_front());
      end
      if (!busy[STD] && queued_count(STD) == 0) begin
        if (stale.size() != 0 && chance(rob_stale_percent)) begin
          void'(data_op(stale.pop_front(), random64()));
          void'(stale_cycle.pop_front());
        end else if (owed.size() != 0 && chance(50)) begin
          instr_t x;
          x = owed.pop_front();
          void'(data_op(x.handle, x.data));
        end else begin
          int pick;
          int seen;
          pick = -1;
          seen = 0;
          foreach (rob[i]) begin
            if (rob[i].kind == STORE && rob[i].state == DONE && rob[i].data_state == 0 && rob[i].not_before <= cycle) begin
              seen++;
              if (urand(seen) == 0) pick = i;
            end
          end
          if (pick >= 0) begin
            void'(data_op(rob[pick].handle, rob[pick].data, 0, rob[pick].uid));
            rob[pick].data_state = 1;
          end
        end
      end

      // Load queries
      for (int p = 0; p < 2; p++) begin
        if (!busy[p] && queued_count(p) == 0) begin
          int pick;
          int seen;
          pick = -1;
          seen = 0;
          foreach (rob[i]) begin
            if (rob[i].kind == LOAD && rob[i].state == WAITING && rob[i].not_before <= cycle) begin
              seen++;
              if (urand(seen) == 0) pick = i;
            end
          end
          if (pick >= 0) begin
            void'(load_op(p, rob[pick].addr, rob[pick].mask, rob[pick].age, 0, rob[pick].uid));
            rob[pick].state = BUSY;
          end
        end
      end
    endfunction

    function automatic void rob_insert_done(int uid, int status, logic [11:0] handle);
      int i;
      i = rob_find(uid);
      if (i < 0) begin
        if (status == ACCEPTED) begin
          stale.push_back(handle);
          stale_cycle.push_back(cycle);
        end
        return;
      end
      if (status == ACCEPTED) begin
        rob[i].state = DONE;
        rob[i].handle = handle;
        rob[i].not_before = cycle + urand(10);
      end else begin
        rob[i].state = WAITING;
        if (status == FULL) rob[i].fulls++;
        rob[i].not_before = cycle + 2 + urand(10);
      end
    endfunction

    function automatic void rob_load_done(int uid, int status);
      int i;
      i = rob_find(uid);
      if (i < 0) return;
      if (status == FORWARD || status == NOMATCH || status == ERROR) begin
        rob[i].state = DONE;
      end else begin
        rob[i].state = WAITING;
        rob[i].not_before = cycle + 3 + urand(8);
      end
    endfunction

    function automatic void rob_commit_done(int uid);
      int i;
      i = rob_find(uid);
      if (i != 0) begin
        fail($sformatf("committed instruction %0d is not at the head of the reorder buffer", uid));
        return;
      end

      // Committed before its data: the data write is still owed
      if (rob[0].data_state == 0) owed.push_back(rob[0]);
      void'(rob.pop_front());
    endfunction

    function automatic void rob_data_done(int uid);
      int i;
      i = rob_find(uid);
      if (i >= 0) rob[i].data_state = 2;
    endfunction

    task automatic random_ready_setup(int ldr_pct, int drain_pct);
      ldr_policy[0] = 2;
      ldr_policy[1] = 2;
      drain_policy = 2;
      ldr_percent[0] = ldr_pct;
      ldr_percent[1] = ldr_pct;
      drain_percent = drain_pct;
      bursts = 1;
    endtask

    // Stops dispatching, lets the reorder buffer empty and the queue drain
    task automatic rob_finish(int limit = 20000);
      int start;
      start = cycle;
      rob_dispatch = 0;
      while (rob.size() != 0 || owed.size() != 0) begin
        if (cycle - start > limit) begin
          fail($sformatf("reorder buffer did not empty: %0d instructions, %0d data writes owed; %s",
                         rob.size(), owed.size(), model.drain_head()));
          break;
        end
        tick();
      end
      rob_on = 0;
      bursts = 0;
      readies_high();
      wait_quiet();
      stale.delete();
      stale_cycle.delete();
    endtask

    task automatic htick();
      @(posedge hclk);
      #(hdrive);
    endtask

    task automatic ahb_idle();
      hsel_drive = 0;
      htrans_drive = 2'b00;
      haddr_drive = 12'(random64());
      hwrite_drive = 1'(random64());
      hsize_drive = 3'd2;
    endtask

    // One transfer; the address phase is driven now, so call it just after an hclk edge
    task automatic ahb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size,
                                output logic [31:0] rdata, output int result, output logic accepted_ready);
      int waits;
      logic prev_resp;
      logic prev_ready;
      rdata = '0;
      result = ABORTED;
      accepted_ready = 1'b0;
      hsel_drive = 1;
      htrans_drive = 2'b10;
      haddr_drive = addr;
      hwrite_drive = write;
      hsize_drive = size;

      // Address phase
      waits = 0;
      forever begin
        @(posedge hclk);
        if (!hresetn) begin
          #(hdrive);
          ahb_idle();
          return;
        end
        if (hready) break;
        waits++;
        if (waits > 200) begin
          fail("AHB-Lite address phase not accepted within 200 hclk cycles");
          result = TIMED_OUT;
          #(hdrive);
          ahb_idle();
          return;
        end
      end
      accepted_ready = hreadyout;
      #(hdrive);
      ahb_idle();
      hwdata_drive = write ? wdata : 32'(random64());

      // Data phase
      waits = 0;
      prev_resp = 0;
      prev_ready = 1;
      forever begin
        @(posedge hclk);
        if (!hresetn) begin
          #(hdrive);
          return;
        end
        if (hready) begin
          rdata = hrdata;
          if (hresp) begin
            result = ERROR_RESPONSE;
            if (!(prev_resp && !prev_ready)) fail("ERROR response without its first cycle (hresp high, hreadyout low)");
          end else begin
            result = OKAY_RESPONSE;
            if (prev_resp) fail("hresp high in a wait state of an OKAY response");
          end
          break;
        end
        prev_resp = hresp;
        prev_ready = hreadyout;
        waits++;
        if (waits > 200) begin
          fail($sformatf("AHB-Lite data phase of %h not finished within 200 hclk cycles", addr));
          result = TIMED_OUT;
          break;
        end
      end
      #(hdrive);
    endtask

    task automatic ahb_server();
      forever begin
        ahb_request_t q;
        ahb_answer_t a;
        wait (ahb_requests.size() != 0);
        q = ahb_requests.pop_front();
        ahb_transfer(q.write, q.addr, q.data, q.size, a.data, a.result, a.accepted_ready);
        ahb_answers[q.id] = a;
      end
    endtask

    function automatic int ahb_post(bit write, logic [11:0] addr, logic [31:0] data, logic [2:0] size);
      ahb_request_t q;
      q.id = ahb_next;
      ahb_next++;
      q.write = write;
      q.addr = addr;
      q.data = data;
      q.size = size;
      ahb_requests.push_back(q);
      return q.id;
    endfunction

    task automatic ahb_wait(int id, output ahb_answer_t a);
      while (!ahb_answers.exists(id)) @(posedge hclk);
      a = ahb_answers[id];
    endtask

    task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size,
                              output logic [31:0] data, output int result);
      ahb_answer_t a;
      htick();
      ahb_wait(ahb_post(write, addr, wdata, size), a);
      data = a.data;
      result = a.result;
    endtask

    task automatic reg_read(logic [11:0] addr, output logic [31:0] data, output int result);
      reg_access(0, addr, '0, 3'd2, data, result);
    endtask

    task automatic reg_write(logic [11:0] addr, logic [31:0] data, output int result, input logic [2:0] size = 3'd2);
      logic [31:0] unused;
      reg_access(1, addr, data, size, unused, result);
    endtask

    task automatic expect_read(logic [11:0] addr, logic [31:0] expected, string name);
      logic [31:0] data;
      int result;
      reg_read(addr, data, result);
      if (result != OKAY_RESPONSE) fail($sformatf("read of %s (%h) answered %0d, expected OKAY", name, addr, result));
      else if (data != expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
    endtask

    task automatic expect_write(logic [11:0] addr, logic [31:0] data, string name);
      int result;
      reg_write(addr, data, result);
      if (result != OKAY_RESPONSE) fail($sformatf("write of %s answered %0d, expected OKAY", name, result));
    endtask

    task automatic check_counters(string where);
      logic [31:0] log_word;
      log_word = {model.log_valid, 19'b0, model.log_handle};
      expect_read(LOADS, model.count_loads, {where, " LOADS"});
      expect_read(FORWARDS, model.count_forwards, {where, " FORWARDS"});
      expect_read(INSERTS, model.count_inserts, {where, " INSERTS"});
      expect_read(FULLS, model.count_fulls, {where, " FULLS"});
      expect_read(DRAINS, model.count_drains, {where, " DRAINS"});
      expect_read(FLUSHES, model.count_flushes, {where, " FLUSHES"});
      expect_read(PARITY_ERRORS, model.count_parity, {where, " PARITY_ERRORS"});
      expect_read(PROTOCOL_ERRORS, model.count_protocol, {where, " PROTOCOL_ERRORS"});
      expect_read(ERROR_LOG, log_word, {where, " ERROR_LOG"});
    endtask

    task automatic wait_core_out_of_reset();
      logic [31:0] data;
      int result;
      for (int i = 0; i < 40; i++) begin
        reg_read(STATUS, data, result);
        if (result == OKAY_RESPONSE && !data[0]) return;
      end
      fail("STATUS.CORE_RESET still set 40 reads after the core reset ended");
    endtask

    task automatic pulse_core_reset(real length);
      off_edge();
      core_rst_n_drive = 0; -> pins_changed;
      bench_core_reset();
      #(length);
      off_edge();
      core_rst_n_drive = 1; -> pins_changed;
    endtask

    task automatic pulse_hclk_reset(real length);
      off_edge();
      hresetn_drive = 0; -> pins_changed;
      #(length);
      off_edge();
      hresetn_drive = 1; -> pins_changed;
    endtask

    task automatic pulse_both_resets(real length);
      off_edge();
      core_rst_n_drive = 0; -> pins_changed;
      hresetn_drive = 0; -> pins_changed;
      bench_core_reset();
      #(length);
      off_edge();
      core_rst_n_drive = 1; -> pins_changed;
      hresetn_drive = 1; -> pins_changed;
    endtask

    task automatic test_workload();
      int total;
      int window_start;
      int window_end;
      int start_count[PORTS + 1];
      int end_count[PORTS + 1];
      int worst;
      int store_ops[$];
      logic [9:0] store_age[$];
      int load_ids[$];
      int j;
      real rate;
      real load_start_ns;
      real load_end_ns;
      real idle_start_ns;
      real idle_end_ns;
      int idle_count[PORTS + 1];

      if (!$value$plusargs("cycles=%d", total)) total = 3000;
      readies_high();
      tick(4);
      window_start = cycle + 200;
      window_end = cycle + total;
      j = 0;
      while (cycle < window_end) begin
        logic [9:0] base;
        base = 10'(3 * j);

        // One insert a cycle over banks 0 to 5, loads on banks 6 and 7
        store_ops.push_back(insert_op(addr_in(j % 6, urand(16)), random_mask(), base));
        store_age.push_back(base);
        load_ids.push_back(load_op(0, addr_in(6, urand(16)), random_mask(), base + 10'd1));
        load_ids.push_back(load_op(1, addr_in(7, urand(16)), random_mask(), base + 10'd2));
        j++;

        // Data write and commit one cycle after each response
        while (store_ops.size() != 0 && insert_result.exists(store_ops[0])) begin
          insert_result_t r;
          r = insert_result[store_ops[0]];
          if (r.status == ACCEPTED) begin
            void'(data_op(r.handle, random64()));
            void'(commit_op(r.handle));
          end else begin
            fail($sformatf("workload insert answered %0d", r.status));
          end
          void'(store_ops.pop_front());
          void'(store_age.pop_front());
        end
        if (cycle == window_start) begin
          for (int p = 0; p <= PORTS; p++) start_count[p] = transfers[p];
          load_start_ns = last_core_rise;
        end
        tick();
      end
      for (int p = 0; p <= PORTS; p++) end_count[p] = transfers[p];
      load_end_ns = last_core_rise;

      // Let the tail finish
      while (store_ops.size() != 0) begin
        insert_result_t r;
        wait_insert(store_ops[0], r);
        if (r.status == ACCEPTED) begin
          void'(data_op(r.handle, random64()));
          void'(commit_op(r.handle));
        end
        void'(store_ops.pop_front());
      end
      wait_quiet();

      worst = 0;
      foreach (load_ids[k]) begin
        if (load_result.exists(load_ids[k])) begin
          load_result_t r;
          r = load_result[load_ids[k]];
          if (r.query >= window_start && r.query < window_end && r.cycle - r.query > worst) worst = r.cycle - r.query;
        end
      end
      rate = real'((end_count[LDQ0] - start_count[LDQ0]) + (end_count[LDQ1] - start_count[LDQ1]) +
                   (end_count[STI] - start_count[STI]) + (end_count[STD] - start_count[STD]) +
                   (end_count[PORTS] - start_count[PORTS])) / real'(window_end - window_start);
      $display("NOTE workload window %0d cycles: ldq0 %0d ldq1 %0d sti %0d std %0d drain %0d", window_end - window_start,
               end_count[LDQ0] - start_count[LDQ0], end_count[LDQ1] - start_count[LDQ1],
               end_count[STI] - start_count[STI], end_count[STD] - start_count[STD],
               end_count[PORTS] - start_count[PORTS]);
      $display("FIGURE sustained_ops_per_cycle %0.3f", rate);
      $display("FIGURE load_latency_cycles %0d", worst);
      check_counters("workload");

      // Idle tail with the queue empty, the payload pins held and the clocks running
      wait_quiet();
      quiet_pins = 1;
      tick();
      idle_start_ns = last_core_rise;
      for (int p = 0; p <= PORTS; p++) idle_count[p] = transfers[p];
      tick(IDLE_CYCLES);
      idle_end_ns = last_core_rise;
      quiet_pins = 0;
      for (int p = 0; p <= PORTS; p++) begin
        if (transfers[p] != idle_count[p]) fail($sformatf("%0d transfers on port %0d during the idle phase", transfers[p] - idle_count[p], p));
      end
      if (!model.quiet()) fail("queue not empty at the end of the idle phase");
      $display("FIGURE load_start_ns %0.3f", load_start_ns);
      $display("FIGURE load_end_ns %0.3f", load_end_ns);
      $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
      $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
      $display("FIGURE cycles %0d", cycle);
    endtask

    task automatic random_traffic(int cycles);
      int start;
      make_pool();
      rob_on = 1;
      rob_dispatch = 1;
      start = cycle;
      rob_head_cycle = cycle;
      while (cycle - start < cycles) begin
        if (rob.size() != 0 && cycle - rob_head_cycle > 3000) begin
          fail($sformatf("reorder buffer head %0d (kind %0d state %0d) stuck for 3000 cycles; %s", rob[0].uid,
                         rob[0].kind, rob[0].state, model.drain_head()));
          break;
        end
        tick();
      end
    endtask

    task automatic test_random();
      int cycles;
      if (!$value$plusargs("cycles=%d", cycles)) cycles = 8000;
      rob_limit = 16 + urand(48);
      rob_store_percent = 30 + urand(15);
      rob_load_percent = 35 + urand(15);
      rob_flush_permille = 2 + urand(8);
      random_ready_setup(50 + urand(45), 40 + urand(55));
      $display("NOTE random: window %0d stores %0d%% loads %0d%% flushes %0d/1000 ldr ready %0d%% drain ready %0d%%",
               rob_limit, rob_store_percent, rob_load_percent, rob_flush_permille, ldr_percent[0], drain_percent);
      fork
        random_traffic(cycles);
        begin
          // Register reads while the queue is busy
          for (int k = 0; k < cycles / 400; k++) begin
            logic [31:0] data;
            int result;
            #(200.0 * per);
            reg_read(LOADS + 12'(4 * urand(8)), data, result);
            if (result != OKAY_RESPONSE) fail($sformatf("counter read during traffic answered %0d", result));
          end
        end
      join
      rob_finish();
      $display("NOTE random: %0d flushes, %0d after FULL, %0d overflow inserts, %0d FULL, %0d FLUSHED",
               rob_flushes, rob_full_flushes, model.overflow_accepts, model.insert_seen[FULL], model.insert_seen[FLUSHED]);
      check_counters("random");
    endtask

    task automatic test_flush_insert_path();
      for (int path = 0; path < 3; path++) begin
        int bank;
        int set;
        logic [11:0] filler[$];
        logic [48:0] used[$];
        bank = urand(8);
        set = urand(16);

        // Older fillers: the set for the overflow path, set and overflow buffer for FULL
        for (int k = 0; k < ((path == 0) ? 0 : (path == 1) ? 4 : 12); k++) begin
          logic [11:0] h;
          must_store(addr_apart(bank, set, used), 8'hFF, new_age(), (k < 4) ? 0 : 1, h);
          write_data(h, random64());
          filler.push_back(h);
        end

        for (int k = -6; k <= 1; k++) begin
          for (int side = 0; side < 2; side++) begin
            bit older;
            logic [9:0] victim_age;
            logic [9:0] f;
            logic [48:0] a;
            int t;
            int insert_id;
            int flush_id;
            int expected;
            insert_result_t r;
            older = side == 1;
            if (older) begin
              victim_age = new_age();
              f = new_age();
            end else begin
              f = new_age();
              victim_age = new_age();
            end
            a = (path == 0) ? addr_in(urand(8), urand(16)) : addr_apart(bank, set, used);
            t = cycle + 8;
            insert_id = insert_op(a, 8'hFF, victim_age, t + k);
            flush_id = flush_op(f, t);
            wait_insert(insert_id, r);
            wait_transfer(flush_id);
            if (transfer_cycle[insert_id] != t + k || transfer_cycle[flush_id] != t)
              fail($sformatf("flush case %0d: insert in %0d and flush in %0d, intended %0d and %0d", k,
                             transfer_cycle[insert_id], transfer_cycle[flush_id], t + k, t));
            if (!older && k >= -2 && k <= 0) expected = FLUSHED;
            else if (path == 2) expected = FULL;
            else expected = ACCEPTED;
            if (r.status != expected) begin
              fail($sformatf("path %0d, insert %0d cycles from a flush, %s: answered %0d, expected %0d", path, k,
                             older ? "older" : "younger", r.status, expected));
            end else if (r.status == ACCEPTED && r.handle[11] != (path == 1)) begin
              fail($sformatf("path %0d: handle %h in the wrong place", path, r.handle));
            end

            // A killed entry drops its data and is never seen; a survivor is
            tick(2);
            if (r.status == ACCEPTED) begin
              logic [63:0] d;
              bit killed;
              d = random64();
              killed = !older && k < -2;
              write_data(r.handle, d);
              tick(4);
              if (killed) expect_load(0, a, 8'hFF, age_next, NOMATCH, 8'h00, 64'h0, "killed entry");
              else expect_load(0, a, 8'hFF, age_next, FORWARD, 8'hFF, d, "surviving entry");
            end else begin
              expect_load(0, a, 8'hFF, age_next, NOMATCH, 8'h00, 64'h0, "refused insert");
            end

            // Remove a survivor, then let killed ways free
            flush_at(victim_age - 10'd1);
            age_next = victim_age;
            tick(FREE_CYCLES + 2);
          end
        end
        cleanup();
      end
    endtask

    // A flush with all 512 instructions in flight kills the one at distance 512
    task automatic test_flush_full_window(int forced_bank = -1);
      logic [11:0] committed;
      logic [9:0] c0;
      logic [48:0] a;
      logic [63:0] dc;
      int bank;
      int set;
      bank = urand(8);
      set = urand(16);
      if (forced_bank >= 0) bank = forced_bank;
      a = addr_in(bank, set);
      dc = random64();
      drain_policy = 1;
      c0 = new_age();
      must_store(a, 8'hFF, c0, 0, committed);
      write_data(committed, dc);
      commit_store(committed);

      // Window c0+1 .. c0+512, stores at its first, middle and last age
      for (int k = 1; k <= 512; k++) begin
        logic [11:0] h;
        logic [9:0] age;
        age = c0 + 10'(k);
        if (k == 1 || k == 256 || k == 512) begin
          must_store(a, 8'hFF, age, 2, h);
          write_data(h, random64());
        end else if (k % 64 == 0) begin
          must_store(addr_in(urand(8), urand(16)), random_mask(), age, 2, h);
          write_data(h, random64());
        end
      end
      age_next = c0 + 10'd513;
      flush_at(c0);
      age_next = c0 + 10'd1;
      expect_load(0, a, 8'hFF, c0 + 10'd1, FORWARD, 8'hFF, dc, "first age after the window flush");
      expect_load(1, a, 8'hFF, c0 + 10'd513, FORWARD, 8'hFF, dc, "age after the killed youngest store");

      // Ways of the killed stores come back
      tick(FREE_CYCLES + 2);
      for (int k = 0; k < 3; k++) begin
        logic [11:0] h;
        must_store(addr_in(bank, set), 8'hFF, new_age(), 0, h);
      end
      drain_policy = 0;
      cleanup();
    endtask

    // Data write starved by inserts while a flush kills its store, then a stale handle
    task automatic test_flush_starved_data();
      int bank;
      int set;
      int other;
      logic [11:0] filler;
      logic [11:0] h;
      logic [11:0] h2;
      logic [9:0] y;
      logic [9:0] early[4];
      logic [48:0] a;
      logic [48:0] b;
      logic [63:0] d;
      int t;
      int ids[$];
      logic [48:0] used[$];
      bank = urand(8);
      set = urand(16);
      other = (set + 1) % 16;
      for (int k = 0; k < 3; k++) begin
        must_store(addr_apart(bank, set, used), 8'hFF, new_age(), 0, filler);
        write_data(filler, random64());
      end
      for (int k = 0; k < 4; k++) early[k] = new_age();
      y = new_age();
      a = addr_apart(bank, set, used);
      must_store(a, 8'hFF, y, 0, h);

      t = cycle + 8;
      ids.push_back(insert_op(addr_in(bank, other), 8'hFF, early[0], t - 1));
      ids.push_back(insert_op(addr_in(bank, other), 8'hFF, early[1], t));
      ids.push_back(insert_op(addr_in(bank, other), 8'hFF, early[2], t + 1));
      ids.push_back(insert_op(addr_in(bank, other), 8'hFF, early[3], t + 2));
      ids.push_back(data_op(h, random64(), t));
      ids.push_back(flush_op(y - 10'd1, t + 1));
      foreach (ids[k]) wait_transfer(ids[k]);
      age_next = y;
      tick(10);
      expect_load(0, a, 8'hFF, y, NOMATCH, 8'h00, 64'h0, "store killed under a starved data write");
      tick(FREE_CYCLES);

      // Re-allocation of the way with the other generation; stale writes around it
      b = addr_apart(bank, set, used);
      t = cycle + 6;
      ids.delete();
      ids.push_back(insert_op(b, 8'hFF, new_age(), t));
      ids.push_back(data_op(h, random64(), t));
      ids.push_back(data_op(h, random64(), t + 3));
      ids.push_back(data_op(h, random64(), t + 8));
      begin
        insert_result_t r;
        wait_insert(ids[0], r);
        h2 = r.handle;
        if (r.status != ACCEPTED || h2[11:1] != h[11:1] || h2[0] == h[0])
          fail($sformatf("re-allocated way: handle %h status %0d, expected %h", h2, r.status, {h[11:1], ~h[0]}));
      end
      foreach (ids[k]) wait_transfer(ids[k]);
      tick(4);
      expect_load(1, b, 8'hFF, age_next, NODATA, 8'h00, 64'h0, "new store after stale writes");
      d = random64();
      write_data(h2, d);
      tick(3);
      expect_load(1, b, 8'hFF, age_next, FORWARD, 8'hFF, d, "new store with its own data");
      cleanup();
    endtask

    // Inserts one or two cycles before a flush at age distances 511, 512 and 513, in every bank
    task automatic test_flush_distance_banks();
      for (int bank = 0; bank < 8; bank++) begin
        for (int k = -2; k <= -1; k++) begin
          for (int distance = 511; distance <= 513; distance++) begin
            logic [9:0] f;
            logic [9:0] s;
            logic [48:0] a;
            logic [63:0] d;
            int t;
            int insert_id;
            int flush_id;
            int expected;
            insert_result_t r;
            f = new_age();
            s = f + 10'(distance);
            a = addr_in(bank, urand(16));
            t = cycle + 8;
            insert_id = insert_op(a, 8'hFF, s, t + k);
            flush_id = flush_op(f, t);
            wait_insert(insert_id, r);
            wait_transfer(flush_id);
            if (transfer_cycle[insert_id] != t + k || transfer_cycle[flush_id] != t)
              fail($sformatf("distance case: insert in %0d and flush in %0d, intended %0d and %0d",
                             transfer_cycle[insert_id], transfer_cycle[flush_id], t + k, t));
            expected = (distance <= 512) ? FLUSHED : ACCEPTED;
            if (r.status != expected) begin
              fail($sformatf("bank %0d, insert %0d cycles before a flush at distance %0d: answered %0d, expected %0d",
                             bank, -k, distance, r.status, expected));
            end else if (r.status == ACCEPTED && r.handle[11]) begin
              fail($sformatf("bank %0d: surviving insert in the overflow buffer (handle %h)", bank, r.handle));
            end
            tick(2);
            if (r.status == ACCEPTED) begin
              d = random64();
              write_data(r.handle, d);
              tick(3);
              expect_load(1, a, 8'hFF, s + 10'd1, FORWARD, 8'hFF, d, "insert older than a flush 513 ages on");
              flush_at(s - 10'd1);
              tick(FREE_CYCLES + 2);
            end else begin
              expect_load(0, a, 8'hFF, s + 10'd1, NOMATCH, 8'h00, 64'h0, "insert flushed at its distance");
            end
          end
        end
      end
      cleanup();
    endtask

    // A flushed insert frees its way at once, and inserts beside it keep theirs
    task automatic test_flush_recent_way();
      for (int bank = 0; bank < 8; bank++) begin
        for (int k = -2; k <= -1; k++) begin
          int set;
          int other;
          int t;
          int victim_id;
          int keep_id[2];
          int flush_id;
          int cycles[2];
          logic [11:0] h;
          int fresh_id[3];
          insert_result_t fresh[3];
          logic [48:0] a;
          logic [48:0] keep_addr[2];
          logic [9:0] keep_age[2];
          logic [9:0] f;
          logic [63:0] d;
          insert_result_t r;
          insert_result_t kept[2];
          logic [48:0] used[$];
          set = urand(16);
          other = (set + 1 + urand(15)) % 16;
          for (int i = 0; i < 2; i++) begin
            must_store(addr_apart(bank, set, used), 8'hFF, new_age(), 0, h);
            write_data(h, random64());
          end
          for (int i = 0; i < 3; i++) begin
            must_store(addr_apart(bank, other, used), 8'hFF, new_age(), 0, h);
            write_data(h, random64());
          end

          // Survivors in the two other cycles of the window, the victim younger than the flush
          keep_age[0] = new_age();
          keep_age[1] = new_age();
          f = new_age();
          keep_addr[0] = addr_apart(bank, set, used);
          keep_addr[1] = addr_apart(bank, other, used);
          cycles[0] = (k == -2) ? -1 : -2;
          cycles[1] = 0;
          t = cycle + 8;
          victim_id = -1;
          for (int c = -2; c <= 0; c++) begin
            if (c == k) victim_id = insert_op(addr_apart(bank, set, used), 8'hFF, new_age(), t + c);
            if (c == cycles[0]) keep_id[0] = insert_op(keep_addr[0], 8'hFF, keep_age[0], t + c);
            if (c == cycles[1]) keep_id[1] = insert_op(keep_addr[1], 8'hFF, keep_age[1], t + c);
          end
          flush_id = flush_op(f, t);

          // Inserts right after the flush take the victim's way, then the overflow buffer
          for (int i = 0; i < 3; i++)
            fresh_id[i] = insert_op(addr_apart(bank, (i == 2) ? other : set, used), 8'hFF, new_age(), t + 1 + i);
          wait_insert(victim_id, r);
          for (int i = 0; i < 2; i++) wait_insert(keep_id[i], kept[i]);
          for (int i = 0; i < 3; i++) wait_insert(fresh_id[i], fresh[i]);
          if (transfer_cycle[victim_id] != t + k || transfer_cycle[flush_id] != t || transfer_cycle[fresh_id[0]] != t + 1)
            fail($sformatf("recent way case: victim in %0d, flush in %0d and next insert in %0d, intended %0d, %0d and %0d",
                           transfer_cycle[victim_id], transfer_cycle[flush_id], transfer_cycle[fresh_id[0]], t + k, t, t + 1));
          if (r.status != FLUSHED)
            fail($sformatf("bank %0d: insert %0d cycles before a flush that kills it answered %0d", bank, -k, r.status));
          for (int i = 0; i < 2; i++) begin
            if (kept[i].status != ACCEPTED || kept[i].handle[11])
              fail($sformatf("bank %0d: older insert beside a flushed one answered %0d handle %h, expected a bank way",
                             bank, kept[i].status, kept[i].handle));
          end
          if (fresh[0].status != ACCEPTED || fresh[0].handle[11] || fresh[0].handle[11:1] == kept[0].handle[11:1])
            fail($sformatf("bank %0d: insert right after the flush answered %0d handle %h, expected the flushed insert's way",
                           bank, fresh[0].status, fresh[0].handle));
          for (int i = 1; i < 3; i++) begin
            if (fresh[i].status != ACCEPTED || !fresh[i].handle[11])
              fail($sformatf("bank %0d: insert to a full set after the flush answered %0d handle %h, expected the overflow buffer",
                             bank, fresh[i].status, fresh[i].handle));
          end

          d = random64();
          write_data(kept[0].handle, d);
          write_data(kept[1].handle, ~d);
          tick(3);
          expect_load(0, keep_addr[0], 8'hFF, age_next, FORWARD, 8'hFF, d, "older insert beside a flushed one");
          expect_load(1, keep_addr[1], 8'hFF, age_next, FORWARD, 8'hFF, ~d, "older insert to another set beside a flushed one");
          cleanup();
        end
      end
    endtask

    // Commits to one way of a set in every bank, then a flush that kills some or all of its neighbours
    task automatic test_flush_commit_ways();
      for (int bank = 0; bank < 8; bank++) begin
        for (int variant = 0; variant < 3; variant++) begin
          int set;
          int other;
          int chosen;
          int commit_id;
          int flush_id;
          int t;
          logic [9:0] base;
          logic [9:0] f;
          logic [48:0] a[$];
          logic [11:0] h[$];
          logic [63:0] d[$];
          logic [9:0] ages[$];
          logic [48:0] used[$];
          set = urand(16);
          other = (set + 1 + urand(15)) % 16;
          chosen = (bank + variant) % 4;
          drain_policy = 1;
          base = age_next;
          age_next = base + 10'd20;

          // Four stores in the set with the oldest at the chosen way, and the other set up to the same way
          for (int i = 0; i < 4 + chosen + 1; i++) begin
            logic [11:0] x;
            a.push_back(addr_apart(bank, (i < 4) ? set : other, used));
            ages.push_back((i < 4) ? base + 10'(2 * ((i + 4 - chosen) % 4)) : base + 10'(10 + i));
            d.push_back(random64());
            must_store(a[i], 8'hFF, ages[i], 0, x);
            h.push_back(x);
            write_data(x, d[i]);
          end

          // Variant 0 kills the two youngest of the set, variants 1 and 2 every uncommitted store. Variant 1 commits in the flush's cycle.
          f = (variant == 0) ? base + 10'd3 : base - 10'd1;
          t = cycle + 6;
          commit_id = commit_op(h[chosen], (variant == 1) ? t : t - 4);
          flush_id = flush_op(f, t);
          wait_transfer(commit_id);
          wait_transfer(flush_id);
          if (variant == 1 && transfer_cycle[commit_id] != transfer_cycle[flush_id])
            fail($sformatf("commit in %0d and flush in %0d, intended one cycle", transfer_cycle[commit_id],
                           transfer_cycle[flush_id]));
          tick(2);
          foreach (a[i]) begin
            bit killed;
            killed = (i != chosen) && model.killed_by(ages[i], f);
            if (killed) expect_load(i % 2, a[i], 8'hFF, base + 10'd19, NOMATCH, 8'h00, 64'h0, "neighbour of a committed store, flushed");
            else expect_load(i % 2, a[i], 8'hFF, base + 10'd19, FORWARD, 8'hFF, d[i],
                             (i == chosen) ? "committed store under a flush" : "neighbour older than the flush");
          end
          drain_policy = 0;
          cleanup();
        end
      end
    endtask

    // Every way of every set in every bank, as a store killed beside a flushed insert in its own set or at its own way
    // in another set, and as a flushed insert itself, one or two cycles before the flush
    task automatic test_flush_fresh_ways();
      for (int bank = 0; bank < 8; bank++) begin
        int ptag;
        logic [11:0] first[16];
        ptag = urand(256);
        for (int way = 0; way < 4; way++) begin
          logic [9:0] f;
          logic [48:0] a[16];
          logic [9:0] ages[16];
          int ids[16];
          int victims[$];
          int flushes[$];
          int loads[16];
          int t;

          // Half the sets take a store at this way, and each flush kills one of them beside two flushed inserts
          for (int pass = 0; pass < 4; pass++) begin
            int half;
            logic [9:0] base;
            half = pass % 2;
            base = age_next;
            t = cycle + 4;
            for (int i = 0; i < 8; i++) ids[i] = insert_op(addr_in(bank, 8 * half + i), 8'hFF, new_age(), t + i);
            for (int i = 0; i < 8; i++) begin
              insert_result_t r;
              wait_insert(ids[i], r);
              first[8 * half + i] = r.handle;
              if (r.status != ACCEPTED || r.handle[11] || r.handle[10:8] != 3'(bank) || r.handle[3:1] != 3'(way))
                fail($sformatf("bank %0d set %0d: insert answered %0d handle %h, expected way %0d", bank,
                               8 * half + i, r.status, r.handle, way));
            end

            // The same set's next way is full at way 3, so there both inserts go to other sets
            victims.delete();
            flushes.delete();
            t = cycle + 6;
            for (int j = 0; j < 8; j++) begin
              int killed_set;
              int other_set[2];
              bit own_first;
              killed_set = 8 * half + 7 - j;
              other_set[0] = 8 * (1 - half) + j;
              other_set[1] = (way == 3) ? 8 * (1 - half) + (j + 4) % 8 : killed_set;
              own_first = (j + pass / 2) % 2 == 0;
              victims.push_back(insert_op(addr_in(bank, other_set[own_first ? 1 : 0]), 8'hFF, base + 10'(7 - j),
                                          t + 3 * j - 2));
              victims.push_back(insert_op(addr_in(bank, other_set[own_first ? 0 : 1]), 8'hFF, base + 10'(7 - j),
                                          t + 3 * j - 1));
              flushes.push_back(flush_op(base + 10'(6 - j), t + 3 * j));
            end
            foreach (victims[k]) begin
              insert_result_t r;
              wait_insert(victims[k], r);
              if (transfer_cycle[victims[k]] != t + 3 * (k / 2) - 2 + k % 2)
                fail($sformatf("victim %0d transferred in %0d, intended %0d", k, transfer_cycle[victims[k]],
                               t + 3 * (k / 2) - 2 + k % 2));
              if (r.status != FLUSHED)
                fail($sformatf("bank %0d way %0d: insert %0d cycles before a flush that kills it answered %0d",
                               bank, way, 2 - k % 2, r.status));
            end
            foreach (flushes[k]) wait_transfer(flushes[k]);
            tick(FREE_CYCLES + 2);
          end

          // Two cycles before each flush a victim in set j, one cycle before it a victim in set j + 8, and in the
          // flush's own cycle one in set j + 4
          f = age_next - 10'd1;
          victims.delete();
          flushes.delete();
          t = cycle + 6;
          for (int j = 0; j < 16; j++) begin
            victims.push_back(insert_op(addr_in(bank, j), 8'hFF, f + 10'd1, t + 3 * j - 2));
            victims.push_back(insert_op(addr_in(bank, (j + 8) % 16), 8'hFF, f + 10'd1, t + 3 * j - 1));
            victims.push_back(insert_op(addr_in(bank, (j + 4) % 16), 8'hFF, f + 10'd1, t + 3 * j));
            flushes.push_back(flush_op(f, t + 3 * j));
          end
          foreach (victims[k]) begin
            insert_result_t r;
            wait_insert(victims[k], r);
            if (transfer_cycle[victims[k]] != t + 3 * (k / 3) - 2 + k % 3)
              fail($sformatf("victim %0d transferred in %0d, intended %0d", k, transfer_cycle[victims[k]],
                             t + 3 * (k / 3) - 2 + k % 3));
            if (r.status != FLUSHED)
              fail($sformatf("bank %0d way %0d: insert %0d cycles before a flush that kills it answered %0d",
                             bank, way, 2 - k % 3, r.status));
          end
          foreach (flushes[k]) wait_transfer(flushes[k]);
          tick(FREE_CYCLES + 2);

          // The way comes back with the generation bit of its last accepted store toggled once
          t = cycle + 4;
          for (int s = 0; s < 16; s++) begin
            a[s] = make_addr(bank, s, urand(32), (ptag + way) % 256);
            ages[s] = new_age();
            ids[s] = insert_op(a[s], 8'hFF, ages[s], t + s);
          end
          for (int s = 0; s < 16; s++) begin
            insert_result_t r;
            wait_insert(ids[s], r);
            if (r.status != ACCEPTED || r.handle[11:1] != first[s][11:1] || r.handle[0] == first[s][0])
              fail($sformatf("bank %0d set %0d after flushed inserts: answered %0d handle %h, expected %h", bank, s,
                             r.status, r.handle, {first[s][11:1], ~first[s][0]}));
          end

          // Commits of free entries at this way in another bank, with either generation bit, commit none of these
          for (int g = 0; g < 2; g++) commit_store({1'b0, 3'((bank + 1) % 8), 4'(urand(16)), 3'(way), 1'(g)});
          tick(2);

          // A store is never older than a load of its own age, and no other store of the set shares its partial tag
          for (int s = 0; s < 16; s++) loads[s] = load_op(s % 2, a[s], 8'hFF, ages[s]);
          for (int s = 0; s < 16; s++) begin
            load_result_t r;
            wait_load(loads[s], r);
            if (r.status != NOMATCH)
              fail($sformatf("bank %0d set %0d way %0d: load of the store's own age answered %0d", bank, s, way,
                             r.status));
          end
        end
        cleanup();
      end
    endtask

    // A store's filter count outlives 128 flushed inserts beside it, one and then two cycles before each flush
    task automatic test_flush_filter_wrap();
      logic [48:0] a;
      logic [63:0] d;
      logic [9:0] s;
      logic [11:0] h;
      int fidx;
      int ptag;
      int ids[$];
      int loads[$];
      int t;
      fidx = urand(32);
      ptag = urand(256);
      a = make_addr(0, 4, fidx, ptag);
      d = random64();
      s = new_age();
      must_store(a, 8'hFF, s, 0, h);
      write_data(h, d);
      tick(3);
      for (int gap = 1; gap <= 2; gap++) begin
        int period;
        period = gap + 1;
        t = cycle + 6;
        for (int k = 0; k < 130; k++) begin
          ids.push_back(insert_op(make_addr(0, 4, fidx, (ptag + 1 + k % 255) % 256), 8'hFF, s + 10'd1,
                                  t + period * k - gap));
          ids.push_back(flush_op(s, t + period * k));
        end
        for (int c = -4; c < 130 * period + 4; c++) loads.push_back(load_op(0, a, 8'hFF, s + 10'd1, t + c));
        foreach (ids[k]) wait_transfer(ids[k]);
        foreach (loads[k]) begin
          load_result_t r;
          wait_load(loads[k], r);
          if (r.status != FORWARD || r.data != d)
            fail($sformatf("store beside %0d flushed inserts %0d cycles before their flushes answered %0d",
                           (r.query - t) / period, gap, r.status));
        end
        ids.delete();
        loads.delete();
        tick(FREE_CYCLES);
      end
      cleanup();
    endtask

    task automatic test_flush();
      test_flush_insert_path();
      test_flush_full_window();
      test_flush_starved_data();
      for (int bank = 0; bank < 8; bank++) test_flush_full_window(bank);
      test_flush_distance_banks();
      test_flush_recent_way();
      test_flush_commit_ways();
      test_flush_fresh_ways();
      test_flush_filter_wrap();
      check_counters("flush");
    endtask

    task automatic test_order_600_ages();
      logic [48:0] a;
      logic [63:0] d;
      logic [63:0] du;
      logic [11:0] h;
      logic [11:0] hu;
      logic [9:0] s;
      int distances[6] = '{300, 511, 512, 600, 660, 1000};
      int next;
      logic [48:0] used[$];
      a = addr_apart(urand(8), urand(16), used);
      d = random64();
      du = random64();
      drain_policy = 1;
      s = new_age();
      must_store(a, 8'hFF, s, 0, h);
      write_data(h, d);
      commit_store(h);
      next = 0;
      for (int k = 1; k <= 1000; k++) begin
        logic [9:0] age;
        age = s + 10'(k);
        age_next = age + 10'd1;
        if (k % 70 == 0) begin
          logic [11:0] x;
          must_store(addr_apart(urand(8), urand(16), used), random_mask(), age, 2, x);
          write_data(x, random64());
          commit_store(x);
        end

        // 650 ages on, a store to the same bytes: younger while uncommitted, and once committed later
        if (k == 650) begin
          must_store(a, 8'hFF, age, 2, hu);
          write_data(hu, du);
          tick(3);
          expect_load(1, a, 8'hFF, age + 10'd1, FORWARD, 8'hFF, du, "uncommitted store 650 ages after a committed one");
          commit_store(hu);
          expect_load(0, a, 8'hFF, age + 10'd1, FORWARD, 8'hFF, du, "store committed later, 650 ages apart");
        end
        if (next < 6 && k == distances[next]) begin
          expect_load(k % 2, a, 8'hFF, age, FORWARD, 8'hFF, (k < 650) ? d : du,
                      $sformatf("load %0d ages after a held committed store", k));
          next++;
        end
      end
      drain_policy = 0;
      wait_quiet();
      expect_load(0, a, 8'hFF, new_age(), NOMATCH, 8'h00, 64'h0, "after the held stores drained");
    endtask

    task automatic test_order_forty(int round);
      int bank;
      int set;
      logic [48:0] a;
      logic [11:0] ha;
      logic [11:0] hb;
      logic [11:0] hw[4];
      logic [9:0] age_a;
      logic [63:0] da;
      logic [63:0] db;
      int commits[$];
      int committed;
      bank = urand(8);
      set = urand(16);
      a = addr_in(bank, set);
      da = random64();
      db = random64();
      drain_policy = 1;

      age_a = new_age();
      for (int k = 0; k < 4; k++) begin
        must_store(addr_in(bank, set), 8'hFF, new_age(), 0, hw[k]);
      end
      must_store(a, 8'hFF, age_a, 1, ha);
      write_data(ha, da);
      flush_at(age_a);
      age_next = age_a + 10'd1;
      tick(FREE_CYCLES + 2);

      commits.push_back(commit_op(ha));
      for (int k = 1; k < 40; k++) begin
        logic [11:0] h;
        if (k == 33) begin
          must_store(a, 8'hFF, new_age(), 0, hb);
          write_data(hb, db);
          h = hb;
        end else begin
          int b2;
          b2 = (bank + 1 + urand(7)) % 8;
          must_store(addr_in(b2, urand(16)), random_mask(), new_age(), 2, h);
          write_data(h, random64());
        end
        commits.push_back(commit_op(h));
      end
      tick(60);
      committed = 0;
      foreach (commits[k]) if (transfer_cycle.exists(commits[k])) committed++;
      $display("NOTE round %0d: %0d of 40 commits taken while drain_ready is low", round, committed);
      expect_load(0, a, 8'hFF, new_age(), FORWARD, 8'hFF, db, "younger of two held committed stores");
      expect_load(1, a, 8'h0F, new_age(), FORWARD, 8'h0F, db & 64'hFFFF_FFFF, "younger of two held committed stores");
      drain_policy = 0;
      foreach (commits[k]) wait_transfer(commits[k], 2000);
      wait_quiet();
      if (model.drain_errors_seen != 0) fail("drain_error without parity injection");
      drains.delete();
    endtask

    task automatic test_order_bank_overflow(bit hold);
      int bank;
      int set;
      logic [48:0] a;
      logic [11:0] hw[3];
      logic [11:0] h1;
      logic [11:0] h2;
      logic [63:0] d1;
      logic [63:0] d2;
      logic [9:0] ages[5];
      int ids[$];
      int first;
      bank = urand(8);
      set = urand(16);
      a = addr_in(bank, set);
      d1 = random64();
      d2 = random64();
      for (int k = 0; k < 5; k++) ages[k] = new_age();
      for (int k = 0; k < 3; k++) begin
        must_store(addr_in(bank, set), 8'hFF, ages[k], 0, hw[k]);
        write_data(hw[k], random64());
      end
      must_store(a, 8'hFF, ages[3], 0, h1);
      must_store(a, 8'hF0, ages[4], 1, h2);
      write_data(h1, d1);
      write_data(h2, d2);
      drains.delete();
      drain_policy = hold ? 1 : 0;
      for (int k = 0; k < 3; k++) ids.push_back(commit_op(hw[k]));
      ids.push_back(commit_op(h1));
      ids.push_back(commit_op(h2));
      for (int k = 0; k < 30; k++) begin
        void'(load_op(0, a, 8'hFF, age_next + 10'(k)));
        void'(load_op(1, a, 8'h0F, age_next + 10'(k)));
        if (k == 10) drain_policy = 0;
        tick();
      end
      wait_quiet();
      first = -1;
      foreach (drains[k]) begin
        if (drains[k].addr == a) begin
          if (first < 0) first = k;
        end
      end
      if (drains.size() != 5 || first != 3 || drains[3].data != d1 || drains[4].data != (d2 & byte_bits(8'hF0))) begin
        fail($sformatf("bank then overflow drains: %0d drains, first of the address at %0d", drains.size(), first));
      end
      age_next = age_next + 10'd30;
      expect_load(0, a, 8'hFF, new_age(), NOMATCH, 8'h00, 64'h0, "after both drains");
    endtask

    task automatic test_order_overflow_then_bank(bit reverse);
      int bank;
      int set;
      logic [48:0] a;
      logic [11:0] hw[4];
      logic [11:0] ha;
      logic [11:0] hb;
      logic [63:0] da;
      logic [63:0] db;
      logic [9:0] ages[6];
      bank = urand(8);
      set = urand(16);
      a = addr_in(bank, set);
      da = random64();
      db = random64();
      for (int k = 0; k < 6; k++) ages[k] = new_age();
      drain_policy = 0;
      for (int k = 0; k < 4; k++) begin
        must_store(addr_in(bank, set), 8'hFF, ages[k], 0, hw[k]);
        write_data(hw[k], random64());
      end
      if (!reverse) begin
        // A older in the overflow buffer, then a way freed for the younger B
        must_store(a, 8'hFF, ages[4], 1, ha);
        write_data(ha, da);
        commit_store(hw[0]);
        wait_quiet();
        must_store(a, 8'hFF, ages[5], 0, hb);
      end else begin
        // A older in a bank way, B younger in the overflow buffer
        commit_store(hw[0]);
        wait_quiet();
        must_store(a, 8'hFF, ages[4], 0, ha);
        write_data(ha, da);
        must_store(a, 8'hFF, ages[5], 1, hb);
      end
      write_data(hb, db);
      drain_policy = 1;
      for (int k = 1; k < 4; k++) commit_store(hw[k]);
      commit_store(ha);
      commit_store(hb);
      for (int k = 0; k < 40; k++) begin
        void'(load_op(0, a, 8'hFF, age_next + 10'(k)));
        void'(load_op(1, a, 8'h3C, age_next + 10'(k)));
        if (k == 4) drain_policy = 0;
        tick();
      end
      age_next = age_next + 10'd40;
      wait_quiet();
      expect_load(0, a, 8'hFF, new_age(), NOMATCH, 8'h00, 64'h0, "after back to back drains");
    endtask

    task automatic test_order_just_written();
      int bank;
      int set;
      logic [48:0] a0;
      logic [48:0] a1;
      logic [11:0] h0;
      logic [11:0] h1;
      logic [11:0] hf;
      logic [63:0] d1;
      logic [9:0] age0;
      logic [9:0] age1;
      int t;
      int ids[$];
      bank = urand(8);
      set = urand(16);
      a0 = addr_in(bank, set);
      a1 = addr_in(bank, set);
      d1 = random64();
      drain_policy = 0;
      age0 = new_age();
      age1 = new_age();
      must_store(a0, 8'hFF, age0, 0, h0);
      write_data(h0, random64());
      for (int k = 0; k < 3; k++) must_store(addr_in(bank, set), 8'hFF, new_age(), 0, hf);
      commit_store(h0);
      wait_quiet();
      must_store(a1, 8'hFF, age1, 0, h1);
      if (h1[11:1] != h0[11:1] || h1[0] == h0[0]) fail($sformatf("reused way: handle %h after %h", h1, h0));
      commit_store(h1);
      drains.delete();
      t = cycle + 8;
      for (int k = -1; k <= 2; k++) ids.push_back(insert_op(addr_in(bank, (set + 3) % 16), 8'hFF, new_age(), t + k));
      ids.push_back(data_op(h1, d1, t));
      for (int k = 0; k < 12; k++) begin
        void'(load_op(0, a1, 8'hFF, age_next + 10'(k)));
        tick();
      end
      foreach (ids[k]) wait_transfer(ids[k]);
      wait_quiet();
      if (drains.size() != 1 || drains[0].addr != a1 || drains[0].data != d1)
        fail("drain of the just-written store does not carry its data");
      cleanup();
    endtask

    // A drain in a bank that loads keep busy: loads win for 4 cycles, then the drain
    task automatic test_order_drain_waits();
      for (int bank = 0; bank < 8; bank++) begin
        int latency[2];
        int delayed_query;
        for (int busy_loads = 0; busy_loads < 2; busy_loads++) begin
          logic [48:0] a;
          logic [11:0] h;
          int commit_id;
          int t;
          int ids[$];
          a = addr_in(bank, urand(16));
          must_store(a, 8'hFF, new_age(), 0, h);
          write_data(h, random64());
          tick(4);
          drains.delete();
          t = cycle + 12;
          if (busy_loads) begin
            for (int k = -8; k < 28; k++) ids.push_back(load_op(0, addr_in(bank, urand(16)), 8'hFF, age_next, t + k));
          end
          commit_id = commit_op(h, t);
          wait_transfer(commit_id);
          wait_quiet();
          latency[busy_loads] = (drains.size() == 1) ? drains[0].cycle - transfer_cycle[commit_id] : -1;
          if (drains.size() != 1) fail($sformatf("bank %0d: %0d drains of one committed store", bank, drains.size()));

          // Loads in consecutive cycles up to the drain, each 7 cycles until one gives way to it
          delayed_query = -1;
          foreach (ids[k]) begin
            load_result_t r;
            wait_load(ids[k], r);
            if (delayed_query < 0 && r.query != t - 8 + k)
              fail($sformatf("bank %0d: load stream broken before the drain, query %0d in cycle %0d", bank, k, r.query));
            if (delayed_query < 0 && r.cycle - r.query != 7) delayed_query = r.query - t;
          end
          drains.delete();
        end
        if (latency[1] - latency[0] != 4 || delayed_query < 0)
          fail($sformatf("bank %0d: drain %0d cycles after its commit alone and %0d under loads (first delayed load %0d cycles after the commit), expected 4 more",
                         bank, latency[0], latency[1], delayed_query));
      end
    endtask

    // Two committed stores in one set, the later one in the lower way with the lower-looking age
    task automatic test_order_commit_rank();
      readies_high();
      for (int bank = 0; bank < 8; bank++) begin
        int set;
        logic [48:0] a;
        logic [11:0] hx;
        logic [11:0] ha;
        logic [11:0] hb;
        logic [11:0] hc;
        logic [11:0] hd;
        logic [63:0] da;
        logic [63:0] db;
        logic [63:0] dc;
        logic [63:0] dd;
        logic [9:0] age_a;
        logic [9:0] age_b;
        set = urand(16);
        a = addr_in(bank, set);
        da = random64();
        db = random64();
        dc = random64();
        dd = random64();
        drain_policy = 1;

        // X takes a way before A and dies in a flush that A survives, so B can take it
        age_a = new_age();
        must_store(addr_in(bank, set), 8'hFF, new_age(), 0, hx);
        must_store(a, 8'hFF, age_a, 0, ha);
        write_data(ha, da);
        commit_store(ha);
        flush_at(age_a - 10'd1);
        tick(FREE_CYCLES + 2);

        // B 600 ages after A and committed later, C younger than the load, D older on other bytes
        age_b = age_a + 10'd600;
        must_store(a, 8'hFF, age_b, 0, hb);
        write_data(hb, db);
        commit_store(hb);
        tick(2);
        expect_load(1, a, 8'h3C, age_a, FORWARD, 8'h3C, db & byte_bits(8'h3C), "later committed of two, load at the first age");
        must_store(a, 8'hFF, age_b + 10'd5, 0, hc);
        write_data(hc, dc);
        must_store(a, 8'hF0, age_b + 10'd1, 0, hd);
        write_data(hd, dd);
        tick(3);
        expect_load(0, a, 8'h0F, age_b + 10'd3, FORWARD, 8'h0F, db & byte_bits(8'h0F), "later committed of two, under uncommitted stores");
        expect_load(1, a, 8'hFF, age_b + 10'd3, PARTIAL, 8'hF0, dd & byte_bits(8'hF0), "uncommitted over two committed");
        expect_load(0, a, 8'hFF, age_b, FORWARD, 8'hFF, db, "later committed of two, 600 ages apart");

        // Kill C and D, then both committed stores drain in commit order
        flush_at(age_b);
        age_next = age_b + 10'd8;
        drain_policy = 0;
        wait_quiet();
        expect_load(0, a, 8'hFF, new_age(), NOMATCH, 8'h00, 64'h0, "after two committed stores drained");
        tick(FREE_CYCLES);
        drains.delete();
      end
    endtask

    // Bank and overflow stores of one set committed alternately and drained under a toggling drain_ready
    task automatic test_order_overflow_mix();
      int order[8] = '{0, 4, 5, 1, 6, 2, 3, 7};
      for (int round = 0; round < 8; round++) begin
        int bank;
        int set;
        logic [48:0] a;
        logic [9:0] base;
        logic [11:0] h[8];
        int ids[$];
        bank = round;
        set = urand(16);
        a = addr_in(bank, set);
        base = age_next;
        age_next = base + 10'd8;
        drain_policy = 1;
        for (int k = 0; k < 8; k++) begin
          logic [9:0] age;
          age = base;
          foreach (order[j]) if (order[j] == k) age = base + 10'(j);
          must_store((k % 2 == 0) ? a : addr_in(bank, set), random_mask(), age, (k < 4) ? 0 : 1, h[k]);
          write_data(h[k], random64());
        end
        drains.delete();
        foreach (order[j]) ids.push_back(commit_op(h[order[j]]));
        if (round % 2 == 0) begin
          drain_policy = 2;
          drain_percent = 50;
          bursts = 0;
        end else begin
          drain_policy = 0;
        end
        for (int k = 0; k < 30; k++) begin
          void'(load_op(k % 2, a, random_mask(), age_next));
          tick();
        end
        foreach (ids[k]) wait_transfer(ids[k]);
        wait_quiet();
        if (drains.size() != 8) fail($sformatf("bank %0d: %0d of 8 bank and overflow stores drained", bank, drains.size()));
        drains.delete();
        readies_high();
        expect_load(0, a, 8'hFF, new_age(), NOMATCH, 8'h00, 64'h0, "after mixed bank and overflow drains");
      end
    endtask

    // In each way of a set in every bank, a store committed right after an overflow store to the same bytes. The
    // second round of a bank starts two commits later, so each way's store meets bit 1 of the commit sequence set and clear.
    task automatic test_order_rank_pairs();
      for (int bank = 0; bank < 8; bank++) begin
        for (int round = 0; round < 2; round++) begin
          int set;
          logic [48:0] a[4];
          logic [63:0] bank_data[4];
          logic [11:0] bank_handle[4];
          logic [11:0] overflow_handle[4];
          logic [11:0] extra[2];
          int ids[$];
          logic [48:0] used[$];
          set = urand(16);
          drain_policy = 1;
          for (int w = 0; w < 4; w++) begin
            a[w] = addr_apart(bank, set, used);
            bank_data[w] = random64();
            must_store(a[w], 8'hFF, new_age(), 0, bank_handle[w]);
            write_data(bank_handle[w], bank_data[w]);
            if (bank_handle[w][3:1] != 3'(w))
              fail($sformatf("bank %0d set %0d: store %0d took handle %h", bank, set, w, bank_handle[w]));
          end
          for (int w = 0; w < 4; w++) begin
            must_store(a[w], 8'hFF, new_age(), 1, overflow_handle[w]);
            write_data(overflow_handle[w], random64());
          end
          for (int k = 0; k < 2 * round; k++) begin
            must_store(addr_in((bank + 1) % 8, urand(16)), 8'hFF, new_age(), 0, extra[k]);
            write_data(extra[k], random64());
            ids.push_back(commit_op(extra[k]));
          end
          for (int w = 0; w < 4; w++) begin
            ids.push_back(commit_op(overflow_handle[w]));
            ids.push_back(commit_op(bank_handle[w]));
          end
          foreach (ids[k]) wait_transfer(ids[k]);
          tick(2);
          for (int w = 0; w < 4; w++)
            expect_load(w % 2, a[w], 8'hFF, new_age(), FORWARD, 8'hFF, bank_data[w],
                        $sformatf("way %0d committed right after an overflow store", w));
          drain_policy = 0;
          wait_quiet();
          drains.delete();
        end
      end
    endtask

    // Four stores to one address fill a set in every bank and commit one a cycle, each followed by a load that
    // must return it. A way committed between two others is checked against both, and any sequence other than
    // its live one puts it before the first or after the second. The second round of a set commits the end ways
    // of the first in the middle. The two rounds of a set start 512 commits apart, at the same sequence modulo
    // 128, so a stale sequence that equals a way's live one in its middle round still fails at its end of the
    // order in the other round.
    task automatic test_order_sequence_ways();
      int order[2][4] = '{'{0, 1, 2, 3}, '{2, 3, 0, 1}};
      readies_high();
      wait_quiet();
      drains.delete();
      for (int round = 0; round < 2; round++) begin
        for (int set = 0; set < 16; set++) begin
          logic [48:0] a[8];
          logic [63:0] data[8][4];
          logic [11:0] handle[8][4];
          logic [9:0] base;
          int position[4];
          int inserts[8][4];
          int writes[$];
          int commits[8][4];
          int loads[8][4];
          int start;

          // position p of a bank's commit order has age base + 8 * bank + 2p, and the load after it one more
          for (int p = 0; p < 4; p++) position[order[round][p]] = p;
          base = age_next;
          age_next = base + 10'd64;
          for (int bank = 0; bank < 8; bank++) begin
            a[bank] = addr_in(bank, set);
            for (int way = 0; way < 4; way++)
              inserts[bank][way] = insert_op(a[bank], 8'hFF, base + 10'(8 * bank + 2 * position[way]));
          end
          for (int bank = 0; bank < 8; bank++) begin
            for (int way = 0; way < 4; way++) begin
              insert_result_t r;
              wait_insert(inserts[bank][way], r);
              if (r.status != ACCEPTED || r.handle[11:1] != {1'b0, 3'(bank), 4'(set), 3'(way)})
                fail($sformatf("bank %0d set %0d: store for way %0d answered %s handle %h", bank, set, way,
                               model.insert_name(r.status), r.handle));
              handle[bank][way] = r.handle;
              data[bank][way] = random64();
              writes.push_back(data_op(r.handle, data[bank][way]));
            end
          end
          foreach (writes[k]) wait_transfer(writes[k]);
          wait_quiet();

          // One commit a cycle, each followed by its load. A bank sees loads in three cycles in a row at most,
          // so the drain reads that fill the return slots never take its read port from them.
          drain_policy = 1;
          start = cycle + 4;
          for (int bank = 0; bank < 8; bank++) begin
            for (int p = 0; p < 4; p++) begin
              int t;
              t = start + 4 * bank + p;
              commits[bank][p] = commit_op(handle[bank][order[round][p]], t);
              if (p > 0) loads[bank][p] = load_op(p % 2, a[bank], 8'hFF, base + 10'(8 * bank + 2 * p + 1), t + 1);
            end
          end
          for (int bank = 0; bank < 8; bank++) begin
            for (int p = 1; p < 4; p++) begin
              load_result_t r;
              int way;
              way = order[round][p];
              wait_load(loads[bank][p], r);
              wait_transfer(commits[bank][p]);
              if (p < 3) wait_transfer(commits[bank][p + 1]);
              if (!(transfer_cycle[commits[bank][p]] < r.query &&
                    (p == 3 || r.query <= transfer_cycle[commits[bank][p + 1]])))
                fail($sformatf("bank %0d set %0d: load in cycle %0d not between commits %0d and %0d of 4 in round %0d",
                               bank, set, r.query, p + 1, p + 2, round));
              if (r.status != FORWARD || r.mask != 8'hFF || r.data != data[bank][way])
                fail($sformatf("bank %0d set %0d way %0d, commit %0d of 4 in round %0d: load got %s mask %h data %h, expected FORWARD data %h",
                               bank, set, way, p + 1, round, model.status_name(r.status), r.mask, r.data,
                               data[bank][way]));
            end
          end
          drain_policy = 0;
        end
      end
      wait_quiet();
      tick(FREE_CYCLES + 4);
      if (drains.size() != 1024) fail($sformatf("%0d of 1024 stores drained after the commit order rounds", drains.size()));
      drains.delete();
    endtask

    task automatic test_order();
      readies_high();
      test_order_600_ages();
      test_order_forty(0);
      test_order_forty(1);
      test_order_bank_overflow(0);
      test_order_bank_overflow(1);
      test_order_overflow_then_bank(0);
      test_order_overflow_then_bank(1);
      test_order_just_written();
      test_order_drain_waits();
      test_order_commit_rank();
      test_order_overflow_mix();
      test_order_rank_pairs();
      test_order_sequence_ways();

      // Random back-pressure on results and drain
      random_ready_setup(40, 40);
      rob_limit = 48;
      random_traffic(1500);
      rob_finish();
      check_counters("order");
    endtask

    task automatic test_visibility_full_set();
      int bank;
      int set;
      int bank2;
      logic [48:0] v;
      logic [48:0] v2;
      logic [9:0] va;
      logic [63:0] d;
      logic [63:0] d2;
      logic [11:0] h;
      int t;
      int ins;
      int ins2;
      int ids0[$];
      int ids1[$];
      insert_result_t r;
      insert_result_t r2;
      bank = urand(8);
      set = urand(16);
      bank2 = (bank + 4) % 8;
      for (int k = 0; k < 4; k++) begin
        must_store(addr_in(bank, set), 8'hFF, new_age(), 0, h);
        write_data(h, random64());
      end
      v = addr_in(bank, set);
      v2 = addr_in(bank2, urand(16));
      d = random64();
      d2 = random64();
      va = new_age();
      t = cycle + 6;
      ins = insert_op(v, 8'hFF, va, t);
      ins2 = insert_op(v2, 8'hFF, va, t + 1);
      for (int k = -2; k < 16; k++) begin
        ids0.push_back(load_op(0, v, 8'hFF, va + 10'd5, t + k));
        ids1.push_back(load_op(1, v2, 8'hFF, va + 10'd5, t + 1 + k));
      end
      wait_insert(ins, r);
      wait_insert(ins2, r2);
      if (r.status != ACCEPTED || !r.handle[11]) fail("insert to a full set not in the overflow buffer");
      if (r2.status != ACCEPTED || r2.handle[11]) fail("insert to a free set not in a bank way");
      void'(data_op(r.handle, d, r.cycle + 2));
      void'(data_op(r2.handle, d2, r.cycle + 3));
      foreach (ids0[k]) begin
        load_result_t x;
        wait_load(ids0[k], x);
        if (x.query > transfer_cycle[ins] + 6 && x.status == NOMATCH)
          fail($sformatf("overflow store not seen by a load %0d cycles after its insert", x.query - transfer_cycle[ins]));
        wait_load(ids1[k], x);
        if (x.query > transfer_cycle[ins2] + 6 && x.status == NOMATCH)
          fail($sformatf("bank store not seen by a load %0d cycles after its insert", x.query - transfer_cycle[ins2]));
      end
      cleanup();
    endtask

    task automatic test_visibility_full_recovery();
      int bank;
      int set;
      logic [9:0] s;
      logic [48:0] a;
      logic [11:0] h;
      insert_result_t r;
      bank = urand(8);
      set = urand(16);
      s = new_age();
      a = addr_in(bank, set);
      for (int k = 0; k < 12; k++) must_store(addr_in(bank, set), 8'hFF, new_age(), (k < 4) ? 0 : 1, h);
      put_store(a, 8'hFF, s, r);
      if (r.status != FULL) fail($sformatf("insert to a full set and overflow buffer answered %0d", r.status));
      tick(3);
      put_store(a, 8'hFF, s, r);
      if (r.status != FULL) fail($sformatf("retried insert answered %0d", r.status));

      // The core flushes the younger stores that hold the space
      flush_at(s);
      age_next = s + 10'd1;
      tick(FREE_CYCLES + 1);
      must_store(a, 8'hFF, s, 0, h);
      write_data(h, 64'h0123_4567_89AB_CDEF);
      expect_load(0, a, 8'hFF, new_age(), FORWARD, 8'hFF, 64'h0123_4567_89AB_CDEF, "store after FULL recovery");
      commit_store(h);
      wait_quiet();
      for (int k = 0; k < 12; k++) must_store(addr_in(bank, set), 8'hFF, new_age(), (k < 4) ? 0 : 1, h);
      cleanup();
    endtask

    task automatic test_visibility_partial();
      logic [48:0] a;
      logic [11:0] ha;
      logic [11:0] hb;
      logic [63:0] da;
      logic [63:0] db;
      logic [9:0] age_a;
      logic [9:0] age_b;
      load_result_t r;
      bit seen_nomatch;
      a = addr_in(urand(8), urand(16));
      da = random64();
      db = random64();
      age_a = new_age();
      age_b = new_age();
      must_store(a, 8'h0F, age_a, 0, ha);
      must_store(a, 8'hF0, age_b, 0, hb);
      write_data(ha, da);
      write_data(hb, db);
      tick(3);
      expect_load(0, a, 8'hFF, new_age(), PARTIAL, 8'hF0, db & byte_bits(8'hF0), "A bytes 0-3, younger B bytes 4-7");
      expect_load(1, a, 8'h0F, new_age(), FORWARD, 8'h0F, da & byte_bits(8'h0F), "bytes of A only");
      expect_load(0, a, 8'h18, new_age(), PARTIAL, 8'h10, db & byte_bits(8'h10), "bytes 3 and 4");
      expect_load(1, a, 8'h30, new_age(), FORWARD, 8'h30, db & byte_bits(8'h30), "inside B");

      // PARTIAL until B drains, then NOMATCH
      drain_policy = 1;
      commit_store(ha);
      commit_store(hb);
      expect_load(0, a, 8'hFF, new_age(), PARTIAL, 8'hF0, db & byte_bits(8'hF0), "both committed, held");
      drain_policy = 0;
      seen_nomatch = 0;
      for (int k = 0; k < 40 && !seen_nomatch; k++) begin
        load_now(k % 2, a, 8'hFF, new_age(), r);
        if (r.status == NOMATCH) seen_nomatch = 1;
        else if (r.status != PARTIAL || r.mask != 8'hF0) fail($sformatf("repeat query got %0d mask %h", r.status, r.mask));
      end
      if (!seen_nomatch) fail("PARTIAL did not clear after both stores drained");

      // A store that covers the load
      must_store(a, 8'hFF, new_age(), 0, ha);
      write_data(ha, da);
      tick(3);
      expect_load(1, a, 8'h3C, new_age(), FORWARD, 8'h3C, da & byte_bits(8'h3C), "covering store");

      // Second data write is ignored
      write_data(ha, db);
      tick(3);
      expect_load(0, a, 8'hFF, new_age(), FORWARD, 8'hFF, da, "second data write ignored");
      cleanup();
    endtask

    task automatic test_visibility_alias();
      logic [48:0] p1;
      logic [48:0] p2;
      logic [11:0] hp;
      logic [11:0] hr;
      logic [11:0] hr2;
      logic [63:0] dr;
      logic [63:0] dr2;
      logic [9:0] age_r;
      logic [9:0] age_p;
      load_result_t r;
      int start;
      p1 = addr_in(urand(8), urand(16));
      p2 = alias_of(p1, 0);
      dr = random64();
      dr2 = random64();
      age_r = new_age();
      age_p = new_age();
      must_store(p1, 8'hFF, age_p, 0, hp);
      write_data(hp, random64());
      tick(3);
      start = model.status_seen[RETRY];
      load_now(0, p2, 8'hFF, new_age(), r);
      if (r.status != RETRY && r.status != NOMATCH) fail($sformatf("alias only: got %0d", r.status));

      // An older store with the load's address hidden by the younger alias
      must_store(p2, 8'hFF, age_r, 0, hr);
      write_data(hr, dr);
      tick(3);
      load_now(1, p2, 8'hFF, new_age(), r);
      if (!(r.status == RETRY || (r.status == FORWARD && r.data == dr)))
        fail($sformatf("alias younger than the match: got %0d", r.status));

      // A younger store with the load's address answers exactly
      must_store(p2, 8'hFF, new_age(), 0, hr2);
      write_data(hr2, dr2);
      tick(3);
      expect_load(0, p2, 8'hFF, new_age(), FORWARD, 8'hFF, dr2, "match younger than the alias");
      retries_seen = model.status_seen[RETRY] - start;
      $display("NOTE alias: %0d RETRY results", retries_seen);

      // Once everything drains, NOMATCH
      commit_store(hr);
      commit_store(hp);
      commit_store(hr2);
      wait_quiet();
      expect_load(1, p2, 8'hFF, new_age(), NOMATCH, 8'h00, 64'h0, "alias drained");
    endtask

    task automatic test_visibility_latency();
      logic [48:0] a;
      logic [11:0] h;
      logic [63:0] d;
      int id0;
      int id1;
      load_result_t r0;
      load_result_t r1;
      a = addr_in(2, urand(16));
      d = random64();
      must_store(a, 8'hFF, new_age(), 0, h);
      write_data(h, d);
      tick(10);
      id0 = load_op(0, a, 8'hFF, new_age());
      id1 = load_op(1, addr_in(5, urand(16)), 8'hFF, new_age());
      wait_load(id0, r0);
      wait_load(id1, r1);
      if (r0.cycle - r0.query != 7) fail($sformatf("ldr0 latency %0d cycles, specified 7", r0.cycle - r0.query));
      if (r1.cycle - r1.query != 7) fail($sformatf("ldr1 latency %0d cycles, specified 7", r1.cycle - r1.query));
      if (r0.status != FORWARD || r0.data != d) fail("latency load result wrong");

      // Two loads, one bank, one cycle
      id0 = load_op(0, a, 8'hFF, age_next + 10'd1);
      id1 = load_op(1, a, 8'h0F, age_next);
      age_next = age_next + 10'd2;
      wait_load(id0, r0);
      wait_load(id1, r1);
      cleanup();
    endtask

    // Each set full with four stores on one filter index, so that every filter counter of every bank holds 4
    task automatic test_visibility_filter_counts();
      for (int bank = 0; bank < 8; bank++) begin
        for (int round = 0; round < 2; round++) begin
          logic [48:0] a[16];
          int ids[$];
          int loads[16];
          int ptag;
          int t;
          ptag = urand(256);
          t = cycle + 4;
          for (int s = 0; s < 16; s++) begin
            for (int w = 0; w < 4; w++) begin
              logic [48:0] x;
              x = make_addr(bank, s, 16 * round + s, (ptag + w) % 256);
              if (w == 0) a[s] = x;
              ids.push_back(insert_op(x, 8'hFF, new_age(), t + 4 * s + w));
            end
          end
          foreach (ids[k]) begin
            insert_result_t r;
            wait_insert(ids[k], r);
            if (r.status != ACCEPTED || r.handle[11])
              fail($sformatf("bank %0d: insert %0d to an empty set answered %0d handle %h", bank, k, r.status,
                             r.handle));
          end
          for (int s = 0; s < 16; s++) loads[s] = load_op(s % 2, a[s], 8'hFF, new_age());
          for (int s = 0; s < 16; s++) begin
            load_result_t r;
            wait_load(loads[s], r);
            if (r.status != NODATA)
              fail($sformatf("bank %0d filter index %0d with four stores: load answered %0d", bank, 16 * round + s,
                             r.status));
          end
          cleanup();
        end
      end
    endtask

    // 127 stores on one filter index of every bank inserted and flushed since reset, then a live 128th. A counter
    // that missed the removals would have wrapped to 0 and hidden the last store.
    task automatic test_visibility_filter_wrap();
      int fidx[8];
      logic [48:0] a[8];
      logic [63:0] d[8];
      logic [11:0] h[8];
      for (int bank = 0; bank < 8; bank++) fidx[bank] = urand(32);

      // Batches of 32, 32, 32 and 31 stores a bank, two a set, each batch killed by one flush
      for (int batch = 0; batch < 4; batch++) begin
        logic [9:0] f;
        int ids[$];
        int per_bank;
        int t;
        per_bank = (batch < 3) ? 32 : 31;
        f = age_next - 10'd1;
        t = cycle + 4;
        for (int k = 0; k < 8 * per_bank; k++) begin
          int bank;
          bank = k % 8;
          ids.push_back(insert_op(make_addr(bank, (k / 8) % 16, fidx[bank], urand(256)), 8'hFF, new_age(), t + k));
        end
        foreach (ids[k]) begin
          insert_result_t r;
          wait_insert(ids[k], r);
          if (r.status != ACCEPTED || r.handle[11])
            fail($sformatf("filter wrap batch %0d: insert %0d answered %0d handle %h, expected a bank way", batch, k,
                           r.status, r.handle));
        end
        flush_at(f);
        age_next = f + 10'd1;
        tick(FREE_CYCLES);
      end

      // 128th store of each index
      for (int bank = 0; bank < 8; bank++) begin
        a[bank] = make_addr(bank, urand(16), fidx[bank], urand(256));
        d[bank] = random64();
        must_store(a[bank], 8'hFF, new_age(), 0, h[bank]);
        write_data(h[bank], d[bank]);
      end
      tick(3);
      for (int bank = 0; bank < 8; bank++)
        expect_load(bank % 2, a[bank], 8'hFF, new_age(), FORWARD, 8'hFF, d[bank],
                    $sformatf("bank %0d filter index %0d after 127 freed stores", bank, fidx[bank]));
      cleanup();
    endtask

    task automatic test_visibility();
      readies_high();
      test_visibility_filter_wrap();
      test_visibility_latency();
      test_visibility_full_set();
      test_visibility_full_recovery();
      test_visibility_partial();
      test_visibility_alias();
      test_visibility_filter_counts();
      check_counters("visibility");
    endtask

    // Fills every way of a set but the last with stores that stay; a store then takes the last way, commits and
    // drains, so the way is free with its generation bit toggled
    task automatic drain_last_way(int bank, int set, ref logic [48:0] used[$], ref logic [48:0] held_addr[$],
                                  ref logic [11:0] held_handle[$], ref logic [63:0] held_data[$],
                                  output logic [11:0] drained);
      held_addr.delete();
      held_handle.delete();
      held_data.delete();
      for (int w = 0; w < WAYS - 1; w++) begin
        logic [11:0] h;
        held_addr.push_back(addr_apart(bank, set, used));
        held_data.push_back(random64());
        must_store(held_addr[w], 8'hFF, new_age(), 0, h);
        held_handle.push_back(h);
        write_data(h, held_data[w]);
      end
      must_store(addr_apart(bank, set, used), 8'hFF, new_age(), 0, drained);
      foreach (held_handle[w]) begin
        if (held_handle[w][11:1] == drained[11:1])
          fail($sformatf("bank %0d set %0d: store to the last free way got handle %h, the entry of live store %h",
                         bank, set, drained, held_handle[w]));
      end
      write_data(drained, random64());
      commit_store(drained);
      wait_quiet();
      drains.delete();
    endtask

    // Drains since the last clear against the stores expected, in order
    function automatic void check_drains(string where, logic [48:0] addr[$], logic [7:0] mask[$],
                                         logic [63:0] data[$], string name[$]);
      string seen;
      string wanted;
      string first;
      seen = "";
      wanted = "";
      first = "";
      foreach (drains[k]) begin
        string label;
        label = "unknown";
        foreach (addr[i]) begin
          if (drains[k].addr == addr[i]) label = name[i];
        end
        seen = {seen, " ", label};
        if (first == "" && (k >= addr.size() || drains[k].addr != addr[k] || drains[k].mask != mask[k] ||
                            drains[k].data != (data[k] & byte_bits(mask[k]))))
          first = $sformatf("; drain %0d is addr %h mask %h data %h", k + 1, drains[k].addr, drains[k].mask,
                            drains[k].data);
      end
      foreach (name[i]) wanted = {wanted, " ", name[i]};
      if (first != "" || drains.size() != addr.size())
        fail($sformatf("%s: %0d drains:%s, expected %0d:%s%s", where, drains.size(), seen, addr.size(), wanted,
                       first));
    endfunction

    // A flush kills an insert to a drained way in its path, in the same cycle as the insert or one or two cycles
    // after it, while the commit port carries the drained store's handle, a stale handle of another way of the set,
    // a live commit of another way or nothing. The flushed insert never held the way, so the next store there gets
    // the generation bit the drain left.
    function automatic string commit_kind_name(int kind);
      case (kind)
        STALE_SAME_WAY:  return "stale commit of the drained way";
        NO_COMMIT:       return "no commit";
        STALE_OTHER_WAY: return "stale commit of another way";
        default:         return "live commit of another way";
      endcase
    endfunction

    task automatic stale_commit_case(int bank, int set, int gap, int kind, inout int protocol_errors);
      logic [48:0] used[$];
      logic [48:0] held_addr[$];
      logic [11:0] held_handle[$];
      logic [63:0] held_data[$];
      logic [48:0] expected_addr[$];
      logic [7:0] expected_mask[$];
      logic [63:0] expected_data[$];
      string expected_name[$];
      logic [11:0] drained;
      logic [11:0] next;
      logic [48:0] next_addr;
      logic [63:0] next_data;
      logic [9:0] f;
      logic [9:0] load_age;
      insert_result_t r;
      int insert_id;
      int flush_id;
      int commit_id;
      int t;
      string where;
      where = $sformatf("bank %0d set %0d, flush at insert + %0d, %s", bank, set, gap, commit_kind_name(kind));
      readies_high();
      drain_last_way(bank, set, used, held_addr, held_handle, held_data, drained);

      // Insert, flush and commit; a live commit stays in the queue until the way is taken again
      f = new_age();
      t = cycle + 6;
      insert_id = insert_op(addr_apart(bank, set, used), 8'hFF, new_age(), t);
      flush_id = flush_op(f, t + gap);
      commit_id = -1;
      case (kind)
        STALE_SAME_WAY:  commit_id = commit_op(drained, t + gap);
        STALE_OTHER_WAY: commit_id = commit_op(held_handle[0] ^ 12'h1, t + gap);
        LIVE_OTHER_WAY:  commit_id = commit_op(held_handle[0], t + gap);
        default:         ;
      endcase
      if (kind == LIVE_OTHER_WAY) drain_policy = 1;
      wait_insert(insert_id, r);
      wait_transfer(flush_id);
      if (commit_id >= 0) wait_transfer(commit_id);
      if (transfer_cycle[insert_id] != t || transfer_cycle[flush_id] != t + gap ||
          (commit_id >= 0 && transfer_cycle[commit_id] != t + gap))
        fail($sformatf("%s: insert in %0d, flush in %0d and commit in %0d, intended %0d, %0d and %0d", where,
                       transfer_cycle[insert_id], transfer_cycle[flush_id],
                       (commit_id >= 0) ? transfer_cycle[commit_id] : -1, t, t + gap, t + gap));
      if (r.status != FLUSHED)
        fail($sformatf("%s: insert answered %s handle %h, expected FLUSHED", where, model.insert_name(r.status),
                       r.handle));
      age_next = f + 10'd1;
      tick(FREE_CYCLES + 2);

      // The only free way again, with the generation bit of the drain
      next_addr = addr_apart(bank, set, used);
      next_data = random64();
      must_store(next_addr, 8'hFF, new_age(), 0, next);
      if (next != (drained ^ 12'h1))
        fail($sformatf("%s: store after the flushed insert got handle %h, expected %h (drained store %h)", where,
                       next, drained ^ 12'h1, drained));
      write_data(next, next_data);
      tick(3);
      load_age = new_age();
      foreach (held_addr[w])
        expect_load(w % 2, held_addr[w], 8'hFF, load_age, FORWARD, 8'hFF, held_data[w],
                    $sformatf("%s: store at handle %h", where, held_handle[w]));
      expect_load(1, next_addr, 8'hFF, load_age, FORWARD, 8'hFF, next_data,
                  $sformatf("%s: store at handle %h", where, next));

      // Drains: the live commit first, then the new store, each once
      if (kind == LIVE_OTHER_WAY) begin
        expected_addr.push_back(held_addr[0]);
        expected_mask.push_back(8'hFF);
        expected_data.push_back(held_data[0]);
        expected_name.push_back($sformatf("%h", held_handle[0]));
      end
      expected_addr.push_back(next_addr);
      expected_mask.push_back(8'hFF);
      expected_data.push_back(next_data);
      expected_name.push_back($sformatf("%h", next));
      commit_store(next);
      drain_policy = 0;
      wait_quiet();
      tick(FREE_CYCLES);
      check_drains(where, expected_addr, expected_mask, expected_data, expected_name);

      // Only a stale commit counts, and it sets ERROR_PENDING
      if (kind == STALE_SAME_WAY || kind == STALE_OTHER_WAY) protocol_errors++;
      wait_hclk(12);
      expect_read(PROTOCOL_ERRORS, 32'(protocol_errors), {where, ": PROTOCOL_ERRORS"});
      if (kind == STALE_SAME_WAY || kind == STALE_OTHER_WAY) begin
        expect_read(STATUS, 32'h2, {where, ": STATUS"});
        expect_write(ERROR_CLEAR, 32'h1, "ERROR_CLEAR");
      end
      expect_read(STATUS, 32'h0, {where, ": STATUS after the case"});
      cleanup();
    endtask

    // The first case is bank 3 set 0 with the flush at age 509 and the insert at 510
    task automatic test_stale_commit_flush();
      int protocol_errors;
      int drain_count;
      int gaps[3] = '{1, 2, 0};
      int n;
      counters_now(protocol_errors, drain_count);
      n = 0;
      age_next = 10'd510 - 10'(WAYS + 1);
      foreach (gaps[g]) begin
        for (int kind = STALE_SAME_WAY; kind <= LIVE_OTHER_WAY; kind++) begin
          stale_commit_case((3 + n) % 8, (5 * n) % 16, gaps[g], kind, protocol_errors);
          n++;
        end
      end
      check_counters("stale commit flush");
    endtask

    // Fills every way of a set with stores that stay, and parks further stores of the set in the overflow buffer;
    // the next store of the set then goes to the overflow buffer too, commits and drains, so its entry is free with
    // its generation bit toggled
    task automatic drain_overflow_entry(int bank, int set, int parked, ref logic [48:0] used[$],
                                        output logic [11:0] drained);
      for (int w = 0; w < WAYS; w++) begin
        logic [11:0] h;
        must_store(addr_apart(bank, set, used), 8'hFF, new_age(), 0, h);
        write_data(h, random64());
      end
      for (int k = 0; k < parked; k++) begin
        logic [11:0] h;
        must_store(addr_apart(bank, set, used), 8'hFF, new_age(), 1, h);
      end
      must_store(addr_apart(bank, set, used), 8'hFF, new_age(), 1, drained);
      write_data(drained, random64());
      commit_store(drained);
      wait_quiet();
      drains.delete();
    endtask

    // A commit names a drained entry while the drain is held behind twelve stores. The entry is the last way of a
    // set, or with overflow set an overflow entry taken while the set is full, after parked stores of the set that
    // stay in the buffer. It is then taken, killed and taken again, so its handle is the one of the bad commit.
    // The bad commit must drain nothing, and the stores committed after it leave in commit order, each once.
    task automatic bad_commit_round(int round, int bank, int set, bit overflow, int parked, inout int protocol_errors,
                                    inout int drain_count);
      logic [48:0] used[$];
      logic [48:0] held_addr[$];
      logic [11:0] held_handle[$];
      logic [63:0] held_data[$];
      logic [48:0] expected_addr[$];
      logic [7:0] expected_mask[$];
      logic [63:0] expected_data[$];
      string expected_name[$];
      logic [11:0] drained;
      logic [11:0] killed;
      logic [11:0] other;
      logic [11:0] reused;
      logic [9:0] killed_age;
      int inserts[12];
      int ids[$];
      string where;
      string entry;
      where = $sformatf("round %0d, bank %0d set %0d", round, bank, set);
      if (overflow) where = $sformatf("%s, overflow entry after %0d parked", where, parked);
      entry = overflow ? "overflow entry" : "way";
      readies_high();
      if (overflow) drain_overflow_entry(bank, set, parked, used, drained);
      else drain_last_way(bank, set, used, held_addr, held_handle, held_data, drained);
      drain_count++;
      expect_read(STATUS, 32'h0, {where, ": STATUS before the bad commit"});

      // Twelve committed stores in other banks wait behind the held drain
      drain_policy = 1;
      for (int k = 0; k < 12; k++) begin
        expected_addr.push_back(addr_apart((bank + 1 + k % 7) % 8, k, used));
        expected_mask.push_back(random_mask());
        expected_data.push_back(random64());
        expected_name.push_back($sformatf("S%0d", k));
        inserts[k] = insert_op(expected_addr[k], expected_mask[k], new_age());
      end
      for (int k = 0; k < 12; k++) begin
        insert_result_t r;
        wait_insert(inserts[k], r);
        if (r.status != ACCEPTED) fail($sformatf("%s: store S%0d answered %s", where, k, model.insert_name(r.status)));
        expected_name[k] = $sformatf("S%0d(%h)", k, r.handle);
        ids.push_back(data_op(r.handle, expected_data[k]));
        ids.push_back(commit_op(r.handle));
      end
      foreach (ids[k]) wait_transfer(ids[k]);

      // Bad commit of the free entry
      commit_store(drained);

      // The entry is taken and killed, so its generation bit goes back to the bad commit's
      killed_age = new_age();
      must_store(addr_apart(bank, set, used), 8'hFF, killed_age, int'(overflow), killed);
      if (killed != (drained ^ 12'h1))
        fail($sformatf("%s: store to the drained %s got handle %h, expected %h; the case is not set up", where,
                       entry, killed, drained ^ 12'h1));
      flush_at(killed_age - 10'd1);
      age_next = killed_age;
      tick(FREE_CYCLES + 2);

      // A store in another bank, then the entry a third time; both commit before their data
      expected_addr.push_back(addr_apart((bank + 1) % 8, 0, used));
      expected_mask.push_back(8'hFF);
      expected_data.push_back(random64());
      must_store(expected_addr[12], 8'hFF, new_age(), 0, other);
      expected_addr.push_back(addr_apart(bank, set, used));
      expected_mask.push_back(8'hFF);
      expected_data.push_back(random64());
      must_store(expected_addr[13], 8'hFF, new_age(), int'(overflow), reused);
      if (reused != drained)
        fail($sformatf("%s: store to the killed %s got handle %h, the bad commit's is %h; the case is not set up",
                       where, entry, reused, drained));
      expected_name.push_back($sformatf("other(%h)", other));
      expected_name.push_back($sformatf("reused(%h)", reused));
      commit_store(other);
      commit_store(reused);
      write_data(other, expected_data[12]);
      write_data(reused, expected_data[13]);

      // Drain released
      drain_policy = 0;
      wait_quiet();
      tick(FREE_CYCLES);
      check_drains(where, expected_addr, expected_mask, expected_data, expected_name);
      drain_count += 14;
      protocol_errors++;
      wait_hclk(12);
      expect_read(DRAINS, 32'(drain_count), {where, ": DRAINS"});
      expect_read(PROTOCOL_ERRORS, 32'(protocol_errors), {where, ": PROTOCOL_ERRORS"});
      expect_read(STATUS, 32'h2, {where, ": STATUS after the bad commit"});
      expect_write(ERROR_CLEAR, 32'h1, "ERROR_CLEAR");
      cleanup();
    endtask

    // counters as they stand, so that the runs can follow one another
    task automatic counters_now(output int protocol_errors, output int drain_count);
      logic [31:0] data;
      int result;
      reg_read(PROTOCOL_ERRORS, data, result);
      protocol_errors = int'(data);
      reg_read(DRAINS, data, result);
      drain_count = int'(data);
    endtask

    // The first round is bank 5 set 14
    task automatic test_bad_commit_reuse();
      int protocol_errors;
      int drain_count;
      counters_now(protocol_errors, drain_count);
      for (int round = 0; round < 6; round++)
        bad_commit_round(round, (5 + 3 * round) % 8, (14 + 5 * round) % 16, 0, 0, protocol_errors, drain_count);
      check_counters("bad commit reuse");
    endtask

    // The first round is bank 2 set 9 with no store parked; the third is bank 0 and the fourth parks seven, so
    // the entry is the last of the buffer
    task automatic test_bad_commit_overflow();
      int protocol_errors;
      int drain_count;
      counters_now(protocol_errors, drain_count);
      for (int round = 0; round < 4; round++)
        bad_commit_round(round, (2 + 3 * round) % 8, (9 + 7 * round) % 16, 1, (5 * round) % 8, protocol_errors,
                         drain_count);
      check_counters("bad commit overflow");
    endtask

    // A commit names the handle that an insert to a drained way, or with overflow set to a drained overflow entry
    // of a full set, will receive, 0 to 4 cycles after the insert. The drain is held, and the store's own commit
    // comes 24 cycles after its data, so that a drain read of the store can fall between the two commits. Either
    // commit may count; the store leaves once and the other commit is one protocol error. Nothing else commits
    // between the two, so the drain order does not depend on which of them counted.
    task automatic early_commit_round(int round, int bank, int set, bit overflow, int parked, int distance);
      logic [48:0] used[$];
      logic [48:0] held_addr[$];
      logic [11:0] held_handle[$];
      logic [63:0] held_data[$];
      logic [48:0] expected_addr[$];
      logic [7:0] expected_mask[$];
      logic [63:0] expected_data[$];
      string expected_name[$];
      logic [11:0] drained;
      logic [11:0] coming;
      insert_result_t r;
      int protocol_errors;
      int drain_count;
      int insert_id;
      int early_id;
      int data_id;
      int commit_id;
      int t;
      string where;
      string entry;
      entry = overflow ? $sformatf("overflow entry after %0d parked", parked) : "way";
      where = $sformatf("round %0d, bank %0d set %0d, %s, early commit at insert + %0d", round, bank, set, entry,
                        distance);
      readies_high();
      if (overflow) drain_overflow_entry(bank, set, parked, used, drained);
      else drain_last_way(bank, set, used, held_addr, held_handle, held_data, drained);
      coming = drained ^ 12'h1;
      expect_read(STATUS, 32'h0, {where, ": STATUS before the early commit"});

      // Counters read afresh each round, so that a double drain fails its own round and not the ones after it
      counters_now(protocol_errors, drain_count);

      // Drain held; the insert, then the commit of the handle it will receive
      drain_policy = 1;
      expected_addr.push_back(addr_apart(bank, set, used));
      expected_mask.push_back(random_mask());
      expected_data.push_back(random64());
      expected_name.push_back($sformatf("I(%h)", coming));
      t = cycle + 6;
      insert_id = insert_op(expected_addr[0], expected_mask[0], new_age(), t);
      early_id = commit_op(coming, t + distance);
      wait_insert(insert_id, r);
      if (r.status != ACCEPTED || r.handle != coming)
        fail($sformatf("%s: insert answered %s handle %h, expected ACCEPTED handle %h; the case is not set up",
                       where, model.insert_name(r.status), r.handle, coming));

      // Data, and the store's own commit
      data_id = data_op(coming, expected_data[0], t + 8);
      commit_id = commit_op(coming, t + 32);
      wait_transfer(early_id);
      wait_transfer(data_id);
      wait_transfer(commit_id);
      if (transfer_cycle[insert_id] != t || transfer_cycle[early_id] != t + distance ||
          transfer_cycle[data_id] != t + 8 || transfer_cycle[commit_id] != t + 32)
        fail($sformatf("%s: insert, early commit, data and own commit in %0d, %0d, %0d and %0d, intended %0d, %0d, %0d and %0d",
                       where, transfer_cycle[insert_id], transfer_cycle[early_id], transfer_cycle[data_id],
                       transfer_cycle[commit_id], t, t + distance, t + 8, t + 32));

      // Drain released at insert + 55
      while (cycle < t + 54) tick();
      if (drains.size() != 0) fail($sformatf("%s: %0d drains while drain_ready was low", where, drains.size()));
      drain_policy = 0;
      wait_quiet();
      tick(FREE_CYCLES);
      check_drains(where, expected_addr, expected_mask, expected_data, expected_name);

      // One drain and one protocol error, whichever commit counted
      drain_count++;
      protocol_errors++;
      wait_hclk(12);
      expect_read(DRAINS, 32'(drain_count), {where, ": DRAINS (the store once)"});
      expect_read(PROTOCOL_ERRORS, 32'(protocol_errors),
                  {where, ": PROTOCOL_ERRORS (one of the two commits)"});
      expect_read(STATUS, 32'h2, {where, ": STATUS after the early commit"});
      expect_write(ERROR_CLEAR, 32'h1, "ERROR_CLEAR");
      cleanup();
    endtask

    // The first round is bank 1 set 7 with the early commit one cycle after the insert. The overflow rounds park
    // 0 to 7 stores of the set before the entry, and round 15 parks seven, so its entry is the last of the buffer.
    task automatic test_early_commits();
      int distances[5] = '{1, 2, 3, 4, 0};
      for (int round = 0; round < 10; round++)
        early_commit_round(round, (1 + 3 * round) % 8, (7 + 5 * round) % 16, 0, 0, distances[round % 5]);
      for (int round = 0; round < 10; round++)
        early_commit_round(10 + round, (2 + 3 * round) % 8, (9 + 7 * round) % 16, 1, (3 * round) % 8,
                           distances[round % 5]);
      check_counters("early commits");
    endtask

    task automatic test_registers_basic();
      int result;
      expect_read(CTRL, 32'h0, "CTRL after reset");
      expect_read(STATUS, 32'h0, "STATUS after reset");
      expect_read(12'h040, 32'h0, "unlisted address");
      expect_read(12'hFFC, 32'h0, "unlisted address");
      expect_write(12'h044, 32'hFFFF_FFFF, "unlisted address");
      expect_read(12'h044, 32'h0, "unlisted address after a write");
      expect_write(CTRL, 32'h2, "CTRL");
      expect_read(CTRL, 32'h2, "CTRL");
      reg_write(CTRL, 32'h0000_0000, result, 3'd0);
      if (result != OKAY_RESPONSE) fail("byte write answered ERROR");
      expect_read(CTRL, 32'h0, "CTRL after a byte write");
      reg_write(CTRL, 32'h0000_0002, result, 3'd1);
      if (result != OKAY_RESPONSE) fail("halfword write answered ERROR");
      expect_read(CTRL, 32'h2, "CTRL after a halfword write");
      expect_write(CTRL, 32'h0, "CTRL");
      check_counters("registers");
    endtask

    task automatic wait_hclk(int n);
      repeat (n) htick();
    endtask

    task automatic test_parity();
      logic [48:0] a1;
      logic [48:0] a2;
      logic [11:0] h1;
      logic [11:0] h2;
      logic [63:0] d1;
      logic [63:0] d2;
      readies_high();
      test_registers_basic();

      expect_write(CTRL, 32'h3, "CTRL inject and irq enable");
      tick(60);
      a1 = addr_in(urand(8), urand(16));
      a2 = addr_in(urand(8), urand(16));
      d1 = random64();
      d2 = random64();
      must_store(a1, 8'hFF, new_age(), 0, h1);
      must_store(a2, 8'hFE, new_age(), 0, h2);
      write_data(h1, d1);
      write_data(h2, d2);
      tick(3);
      expect_load(0, a1, 8'hFF, new_age(), ERROR, 8'hFF, d1, "byte 0 with inverted parity");
      expect_load(1, a1, 8'hF0, new_age(), FORWARD, 8'hF0, d1 & byte_bits(8'hF0), "bytes without byte 0");
      expect_load(0, a2, 8'hFF, new_age(), PARTIAL, 8'hFE, d2 & byte_bits(8'hFE), "store without byte 0");
      wait_quiet();
      wait_hclk(12);
      expect_read(STATUS, 32'h2, "STATUS after a parity error");
      if (!irq) fail("irq low after a parity error with IRQ_ENABLE");
      expect_read(PARITY_ERRORS, 32'd1, "PARITY_ERRORS");
      expect_read(ERROR_LOG, {1'b1, 19'b0, h1}, "ERROR_LOG");

      // Clear, then the drain reports the same store
      expect_write(ERROR_CLEAR, 32'h1, "ERROR_CLEAR");
      wait_hclk(2);
      if (irq) fail("irq still high after ERROR_CLEAR");
      expect_read(STATUS, 32'h0, "STATUS after ERROR_CLEAR");
      drains.delete();
      commit_store(h1);
      commit_store(h2);
      wait_quiet();
      if (drains.size() != 2 || !drains[0].error || drains[1].error)
        fail("drain_error wrong: expected on the store with byte 0 only");
      wait_hclk(12);
      if (!irq) fail("irq low after a drain parity error");
      expect_read(PARITY_ERRORS, 32'd2, "PARITY_ERRORS after the drain");
      expect_read(ERROR_LOG, {1'b1, 19'b0, h1}, "ERROR_LOG keeps the first store");

      // Injection off: clean data again; irq follows IRQ_ENABLE
      expect_write(CTRL, 32'h2, "CTRL irq enable only");
      tick(60);
      must_store(a1, 8'hFF, new_age(), 0, h1);
      write_data(h1, d2);
      tick(3);
      expect_load(1, a1, 8'hFF, new_age(), FORWARD, 8'hFF, d2, "after injection stopped");
      commit_store(h1);
      wait_quiet();
      expect_write(CTRL, 32'h0, "CTRL");
      wait_hclk(2);
      if (irq) fail("irq high with IRQ_ENABLE clear");
      expect_read(STATUS, 32'h2, "ERROR_PENDING stays without IRQ_ENABLE");
      expect_write(ERROR_CLEAR, 32'h1, "ERROR_CLEAR");

      // Protocol error: commit of a drained entry's handle
      commit_store(h1);
      tick(10);
      wait_hclk(12);
      expect_read(PROTOCOL_ERRORS, 32'd1, "PROTOCOL_ERRORS");
      expect_read(STATUS, 32'h2, "STATUS after a protocol error");
      expect_write(ERROR_CLEAR, 32'h1, "ERROR_CLEAR");
      wait_quiet();
      check_counters("parity");

      test_parity_overflow();
      test_core_reset_registers();
      test_hclk_reset_address_phase();
      test_hclk_reset_keeps_stores();
    endtask

    // Inverted parity in an overflow entry, seen by ldr1 and the drain; writes to read-only registers
    task automatic test_parity_overflow();
      int bank;
      int set;
      int result;
      logic [48:0] a;
      logic [11:0] hw[4];
      logic [11:0] h;
      logic [63:0] d;
      logic [11:0] read_only[6];
      bank = urand(8);
      set = urand(16);
      a = addr_in(bank, set);
      d = random64();
      for (int k = 0; k < 4; k++) begin
        must_store(addr_in(bank, set), 8'hFF, new_age(), 0, hw[k]);
        write_data(hw[k], random64());
      end
      expect_write(CTRL, 32'h1, "CTRL inject only");
      tick(60);
      must_store(a, 8'hFF, new_age(), 1, h);
      write_data(h, d);
      expect_write(CTRL, 32'h0, "CTRL");
      tick(3);
      expect_load(1, a, 8'hFF, new_age(), ERROR, 8'hFF, d, "overflow store with inverted parity");
      expect_load(0, a, 8'hFE, new_age(), FORWARD, 8'hFE, d & byte_bits(8'hFE), "overflow store without byte 0");
      expect_load(1, a, 8'h01, new_age(), ERROR, 8'h01, d & byte_bits(8'h01), "byte 0 of the overflow store");
      wait_hclk(12);
      if (irq) fail("irq high with IRQ_ENABLE clear");
      expect_read(STATUS, 32'h2, "STATUS after an overflow parity error");

      // Read-only registers ignore writes and answer OKAY
      read_only = '{LOADS, INSERTS, DRAINS, PARITY_ERRORS, ERROR_LOG, STATUS};
      foreach (read_only[k]) begin
        reg_write(read_only[k], 32'hFFFF_FFFF, result);
        if (result != OKAY_RESPONSE) fail($sformatf("write to read-only register %h answered %0d", read_only[k], result));
      end
      expect_read(STATUS, 32'h2, "STATUS after writes to it");
      check_counters("read-only writes");

      // The drain flags the overflow store only
      drains.delete();
      for (int k = 0; k < 4; k++) commit_store(hw[k]);
      commit_store(h);
      wait_quiet();
      if (drains.size() != 5) begin
        fail($sformatf("%0d of 5 stores drained", drains.size()));
      end else begin
        for (int k = 0; k < 5; k++) begin
          if (drains[k].error != (k == 4)) fail($sformatf("drain %0d: drain_error %0b", k, drains[k].error));
        end
      end
      wait_hclk(12);
      expect_write(ERROR_CLEAR, 32'h1, "ERROR_CLEAR");
      expect_read(STATUS, 32'h0, "STATUS after ERROR_CLEAR");
      check_counters("overflow parity");
    endtask

    task automatic test_core_reset_registers();
      logic [31:0] data;
      int result;
      expect_write(CTRL, 32'h2, "CTRL before the reset");
      off_edge();
      core_rst_n_drive = 0; -> pins_changed;
      bench_core_reset();
      wait_hclk(4);
      reg_read(LOADS, data, result);
      if (result != ERROR_RESPONSE) fail($sformatf("LOADS during core reset answered %0d, expected ERROR", result));
      reg_read(ERROR_LOG, data, result);
      if (result != ERROR_RESPONSE) fail($sformatf("ERROR_LOG during core reset answered %0d, expected ERROR", result));
      reg_write(DRAINS, 32'hFFFF_FFFF, result);
      if (result != ERROR_RESPONSE) fail($sformatf("write to DRAINS during core reset answered %0d, expected ERROR", result));
      expect_read(STATUS, 32'h1, "STATUS during core reset");
      expect_write(CTRL, 32'h3, "CTRL during core reset");
      expect_read(CTRL, 32'h3, "CTRL during core reset");
      off_edge();
      core_rst_n_drive = 1; -> pins_changed;
      wait_core_out_of_reset();
      expect_read(CTRL, 32'h3, "CTRL after a core reset alone");
      expect_write(CTRL, 32'h0, "CTRL");
      tick(10);
      check_counters("after core reset");
    endtask

    task automatic test_hclk_reset_address_phase();
      hready_tied = 0;
      for (int k = 1; k <= 4; k++) begin
        ahb_answer_t answer;
        int result;
        logic accepted_ready;
        expect_write(CTRL, 32'h0, "CTRL");
        @(posedge hclk);
        #(0.3 * hper);
        hresetn_drive = 0; -> pins_changed;
        #(hclk_reset_min());
        off_edge();
        hresetn_drive = 1; -> pins_changed;

        // Present the address phase at the k-th edge after the release
        for (int e = 1; e < k; e++) @(posedge hclk);
        #(0.01);
        ahb_wait(ahb_post(1, CTRL, 32'h3, 3'd2), answer);
        result = answer.result;
        accepted_ready = answer.accepted_ready;
        // sq_regs is held for two edges after the pin rises
        if (k <= 2 && result != ERROR_RESPONSE)
          fail($sformatf("address phase %0d edges after hresetn, in reset, answered %0d, expected ERROR", k, result));
        if (k > 2 && result != OKAY_RESPONSE)
          fail($sformatf("address phase %0d edges after hresetn, out of reset, answered %0d", k, result));
        expect_read(CTRL, (result == OKAY_RESPONSE) ? 32'h3 : 32'h0, $sformatf("CTRL after an address phase %0d edges after hresetn", k));
      end

      // First cycle out of reset, with hready tied to hreadyout
      hready_tied = 1;
      begin
        ahb_answer_t answer;
        int result;
        @(posedge hclk);
        #(0.3 * hper);
        hresetn_drive = 0; -> pins_changed;
        #(hclk_reset_min());
        off_edge();
        hresetn_drive = 1; -> pins_changed;
        @(posedge hclk);
        @(posedge hclk);
        #(0.01);
        ahb_wait(ahb_post(1, CTRL, 32'h2, 3'd2), answer);
        result = answer.result;
        if (result != OKAY_RESPONSE) fail($sformatf("first access after hresetn answered %0d", result));
        expect_read(CTRL, 32'h2, "CTRL written in the first ready cycle after hresetn");
      end
      hready_tied = 0;
      expect_write(CTRL, 32'h0, "CTRL");
    endtask

    task automatic test_hclk_reset_keeps_stores();
      logic [48:0] a;
      logic [11:0] h;
      logic [63:0] d;
      a = addr_in(urand(8), urand(16));
      d = random64();
      must_store(a, 8'hFF, new_age(), 0, h);
      write_data(h, d);
      expect_write(CTRL, 32'h3, "CTRL");
      pulse_hclk_reset(hclk_reset_min());
      wait_hclk(4);
      expect_read(CTRL, 32'h0, "CTRL after hresetn");
      expect_load(0, a, 8'hFF, new_age(), FORWARD, 8'hFF, d, "store kept across hresetn");
      tick(60);
      must_store(a, 8'h0F, new_age(), 0, h);
      write_data(h, d);
      tick(3);
      expect_load(1, a, 8'hFF, new_age(), PARTIAL, 8'h0F, d & byte_bits(8'h0F), "no injection after hresetn");
      cleanup();
      check_counters("after hresetn");
    endtask

    task automatic watch_first_ready(int limit);
      for (int p = 0; p < PORTS; p++) first_ready[p] = -1;
      for (int i = 0; i < limit; i++) begin
        tick();
        for (int p = 0; p < PORTS; p++) begin
          if (first_ready[p] < 0 && sampled_ready[p] && sampled_reset) first_ready[p] = cycle;
        end
      end
    endtask

    task automatic core_reset_first_cycle(real length, bit both);
      int ids[PORTS];
      logic [48:0] a;
      logic [9:0] base;
      insert_result_t r;
      load_result_t l;
      int released;
      a = addr_in(urand(8), urand(16));
      off_edge();
      core_rst_n_drive = 0; -> pins_changed;
      if (both) hresetn_drive = 0; -> pins_changed;
      bench_core_reset();
      base = age_next;
      ids[STI] = insert_op(a, 8'hFF, base);
      ids[LDQ0] = load_op(0, a, 8'hFF, base + 10'd1);
      ids[LDQ1] = load_op(1, addr_in(urand(8), urand(16)), 8'hFF, base + 10'd2);
      ids[STD] = data_op(12'(random64()), random64());
      ids[COMMIT] = commit_op(12'(random64()));
      ids[FLUSH] = flush_op(base + 10'd3);
      age_next = base + 10'd4;
      core_reset_start = $realtime;
      #(length);
      off_edge();
      core_rst_n_drive = 1; -> pins_changed;
      if (both) hresetn_drive = 1; -> pins_changed;
      core_reset_end = $realtime;
      released = cycle;
      watch_first_ready(8);
      for (int p = 0; p < PORTS; p++) begin
        if (first_ready[p] < 0 || first_ready[p] > released + 5)
          fail($sformatf("port %0d ready first high in cycle %0d, released after cycle %0d", p, first_ready[p], released));
        else if (!transfer_cycle.exists(ids[p]) || transfer_cycle[ids[p]] != first_ready[p])
          fail($sformatf("port %0d: transfer not taken in the first ready cycle %0d", p, first_ready[p]));
      end
      wait_insert(ids[STI], r);
      if (r.status != ACCEPTED) fail($sformatf("insert in the first cycle after reset answered %0d", r.status));
      wait_load(ids[LDQ0], l);
      wait_load(ids[LDQ1], l);
      if (r.status == ACCEPTED) begin
        write_data(r.handle, random64());
        commit_store(r.handle);
      end
    endtask

    // Register reads beside the traffic; core-domain registers may answer ERROR only around a core reset
    task automatic ahb_background();
      while (background) begin
        logic [31:0] data;
        int result;
        logic [11:0] addr;
        real started;
        addr = chance(50) ? STATUS : (LOADS + 12'(4 * urand(9)));
        started = $realtime;
        reg_read(addr, data, result);
        // sq_regs is held for two hclk edges after hresetn rises and answers every register ERROR then, core-domain
        // ones included
        if (result == ERROR_RESPONSE && hresetn && started > hresetn_rise + 3.0 * hper) begin
          if (addr < LOADS) fail($sformatf("register %h answered ERROR", addr));
          else if (core_rst_n && started > core_reset_end + 20.0 * hper && core_reset_start < started)
            fail($sformatf("register %h answered ERROR with the core out of reset", addr));
        end
        if (result == TIMED_OUT) fail("register access hung");
        wait_hclk(urand(6));
      end
    endtask

    // Core reset with committed and just killed stores in every bank, then fresh stores to the same addresses
    task automatic test_reset_committed();
      logic [48:0] a[8][4];
      logic [11:0] h;
      logic [9:0] f;
      logic [9:0] base;
      readies_high();
      drain_policy = 1;

      // Two committed stores per bank, the oldest ages, and two uncommitted ones that the flush kills
      base = age_next;
      f = base + 10'd16;
      age_next = base + 10'd40;
      for (int bank = 0; bank < 8; bank++) begin
        int set;
        set = urand(16);
        for (int k = 0; k < 4; k++) begin
          logic [9:0] age;
          age = (k < 2) ? base + 10'(2 * bank + k) : f + 10'(1 + 2 * bank + k - 2);
          a[bank][k] = addr_in(bank, set);
          must_store(a[bank][k], 8'hFF, age, 0, h);
          write_data(h, random64());
          if (k < 2) commit_store(h);
        end
      end
      drain_policy = 0;
      tick(6);
      flush_at(f);
      tick(2);
      pulse_core_reset(core_reset_min() * 1.5);
      tick(12);
      drains.delete();

      // Fresh stores to the same addresses
      for (int round = 0; round < 2; round++) begin
        logic [11:0] hs[8][4];
        logic [63:0] d[8][4];
        logic [9:0] s;
        s = new_age();
        for (int bank = 0; bank < 8; bank++) begin
          for (int k = 0; k < 4; k++) begin
            d[bank][k] = random64();
            must_store(a[bank][k], 8'hFF, new_age(), 0, hs[bank][k]);
            write_data(hs[bank][k], d[bank][k]);
          end
        end
        tick(3);
        for (int bank = 0; bank < 8; bank++) begin
          for (int k = 0; k < 4; k++) begin
            int status;
            logic [7:0] rmask;
            logic [63:0] rdata;

            // A younger store of the set with the same partial tag and another address hides this one
            status = FORWARD;
            rmask = 8'hFF;
            rdata = d[bank][k];
            for (int j = k + 1; j < 4; j++) begin
              if (a[bank][j] == a[bank][k]) begin
                status = FORWARD;
                rmask = 8'hFF;
                rdata = d[bank][j];
              end else if (model.hash_ptag(a[bank][j]) == model.hash_ptag(a[bank][k])) begin
                status = RETRY;
                rmask = 8'h00;
                rdata = 64'h0;
              end
            end
            expect_load(k % 2, a[bank][k], 8'hFF, age_next, status, rmask, rdata, "fresh store after a core reset");
            expect_load(1 - k % 2, a[bank][k], 8'hFF, s, NOMATCH, 8'h00, 64'h0, "fresh store younger than the load");
          end
        end
        if (round == 0) begin
          flush_at(s);
          tick(2);
          for (int bank = 0; bank < 8; bank++)
            expect_load(bank % 2, a[bank][bank % 4], 8'hFF, age_next, NOMATCH, 8'h00, 64'h0, "fresh store flushed");
          tick(FREE_CYCLES + 2);
        end else begin
          for (int bank = 0; bank < 8; bank++)
            for (int k = 0; k < 4; k++) commit_store(hs[bank][k]);
          wait_quiet();
          if (drains.size() != 32) fail($sformatf("%0d of 32 fresh stores drained after a core reset", drains.size()));
          drains.delete();
        end
      end
    endtask

    task automatic test_reset_traffic();
      make_pool();
      random_ready_setup(70, 70);
      rob_limit = 32;
      background = 1;
      hready_tied = 1;
      fork
        ahb_background();
        begin
          for (int round = 0; round < 3; round++) begin
            real length;

            // Core reset alone in mid-traffic
            rob_on = 1;
            rob_dispatch = 1;
            tick(800 + urand(400));
            length = core_reset_min() * (1.0 + real'(urand(200)) / 100.0);
            rob_on = 0;
            core_reset_first_cycle(length, 0);
            rob_on = 1;
            rob_dispatch = 1;
            tick(600);

            // hresetn alone in mid-traffic; the stores stay
            pulse_hclk_reset(hclk_reset_min() * (1.0 + real'(urand(200)) / 100.0));
            tick(600);

            // Both together
            rob_on = 0;
            core_reset_first_cycle(core_reset_min(), 1);
            rob_on = 1;
            rob_dispatch = 1;
            tick(400);
          end
          rob_finish();
          background = 0;
        end
      join
      hready_tied = 0;
      test_reset_committed();
      wait_core_out_of_reset();
      check_counters("reset traffic");
    endtask

    task automatic round_trip(string where);
      logic [48:0] a;
      logic [11:0] h;
      logic [63:0] d;
      a = addr_in(urand(8), urand(16));
      d = random64();
      must_store(a, 8'hFF, new_age(), 0, h);
      write_data(h, d);
      tick(3);
      expect_load(0, a, 8'hFF, new_age(), FORWARD, 8'hFF, d, where);
      commit_store(h);
      wait_quiet();
    endtask

    task automatic test_reset_min();
      string start;
      int waits;
      logic [31:0] previous_inserts;
      int kinds[$];
      if (!$value$plusargs("start=%s", start)) start = "both";

      // Traffic, then the crossing sweep
      readies_high();
      round_trip("first round trip");
      random_ready_setup(70, 70);
      rob_limit = 32;
      random_traffic(500);
      rob_finish();
      check_counters("after minimum resets");

      // Length of one core-domain read in hclk cycles
      begin
        int t0;
        logic [31:0] data;
        int result;
        t0 = hcycle;
        reg_read(INSERTS, data, result);
        waits = hcycle - t0;
      end
      $display("NOTE core register read takes %0d hclk cycles", waits);

      if (start == "core") begin
        kinds.push_back(0);
      end else if (start == "hclk") begin
        kinds.push_back(1);
      end else begin
        kinds.push_back(2);
        kinds.push_back(0);
        kinds.push_back(1);
      end
      foreach (kinds[n]) begin
        for (int k = 0; k <= waits + 1; k++) begin
          int kind;
          logic [31:0] data;
          int result;
          kind = kinds[n];
          expect_write(CTRL, 32'h2, "CTRL previous_inserts the reset");
          previous_inserts = model.count_inserts;
          htick();
          fork
            begin
              ahb_answer_t answer;
              ahb_wait(ahb_post(0, INSERTS, '0, 3'd2), answer);
              data = answer.data;
              result = answer.result;
            end
            begin
              #(real'(k) * hper + 0.37 * hper);
              if (kind == 0) pulse_core_reset(core_reset_min());
              else if (kind == 1) pulse_hclk_reset(hclk_reset_min());
              else pulse_both_resets(core_reset_min() > hclk_reset_min() ? core_reset_min() : hclk_reset_min());
            end
          join
          if (result == TIMED_OUT) fail($sformatf("read hung with reset %0d in hclk cycle %0d", kind, k));
          if (result == OKAY_RESPONSE && data != previous_inserts && data != 0)
            fail($sformatf("read with reset %0d in hclk cycle %0d returned %h", kind, k, data));
          if (kind == 1 && result != OKAY_RESPONSE && result != ABORTED)
            fail($sformatf("read with hresetn in hclk cycle %0d answered %0d", k, result));
          wait_hclk(4);
          if (kind != 1) wait_core_out_of_reset();
          tick(6);
          expect_read(INSERTS, model.count_inserts, $sformatf("INSERTS after reset %0d in cycle %0d", kind, k));
          expect_read(CTRL, (kind == 0) ? 32'h2 : 32'h0, "CTRL after the reset");
          round_trip($sformatf("round trip after reset %0d in cycle %0d", kind, k));
        end
      end
      check_counters("after the sweep");
    endtask

    task automatic initial_resets(string start);
      real cmin;
      real hmin;
      cmin = core_reset_min();
      hmin = hclk_reset_min();

      // A real falling edge before the first clock edge
      #(0.1);
      if (start == "core") begin
        // hclk domain first, then the core domain from its random state
        hresetn_drive = 0; -> pins_changed;
        #(hmin + 0.3);
        hresetn_drive = 1; -> pins_changed;
        #(20.0 + 0.41);
        core_rst_n_drive = 0; -> pins_changed;
        #(cmin);
        off_edge();
        core_rst_n_drive = 1; -> pins_changed;
      end else if (start == "hclk") begin
        core_rst_n_drive = 0; -> pins_changed;
        #(cmin + 0.3);
        core_rst_n_drive = 1; -> pins_changed;
        #(20.0 + 0.43);
        hresetn_drive = 0; -> pins_changed;
        #(hmin);
        off_edge();
        hresetn_drive = 1; -> pins_changed;
      end else begin
        core_rst_n_drive = 0; -> pins_changed;
        hresetn_drive = 0; -> pins_changed;
        #(((cmin > hmin) ? cmin : hmin) + 0.3);
        off_edge();
        core_rst_n_drive = 1; -> pins_changed;
        hresetn_drive = 1; -> pins_changed;
      end
    endtask

    task automatic watchdog();
      forever begin
        @(posedge core_clk);
        if (cycle > max_cycles) begin
          fail($sformatf("watchdog: %0d cycles without finishing", max_cycles));
          finish();
        end
        if (cycle - last_progress > 5000) begin
          fail("watchdog: no transfer on any port for 5000 cycles");
          finish();
        end
      end
    endtask

    function automatic void finish();
      int total;
      if (finished) return;
      finished = 1;
      total = errors + model.errors;
      $display("NOTE %0d cycles, %0d load results checked (NOMATCH %0d FORWARD %0d PARTIAL %0d NODATA %0d RETRY %0d ERROR %0d)",
               cycle, model.results_checked, model.status_seen[0], model.status_seen[1], model.status_seen[2],
               model.status_seen[3], model.status_seen[4], model.status_seen[5]);
      $display("NOTE inserts ACCEPTED %0d FULL %0d FLUSHED %0d, overflow %0d, drains %0d, worst load latency %0d",
               model.insert_seen[0], model.insert_seen[1], model.insert_seen[2], model.overflow_accepts,
               model.count_drains, model.worst_latency);
      if (total == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors", total);
      $finish;
    endfunction

    task automatic main();
      string start;
      if (!$value$plusargs("test=%s", test_name)) test_name = "random";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (!$value$plusargs("period_ns=%f", per)) per = 1.111;
      if (!$value$plusargs("hclk_ns=%f", hper)) hper = 4.0;
      if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 60000;
      if (!$value$plusargs("start=%s", start)) start = "both";
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
      void'(random64());
      hphase = real'(urand(1000)) / 1000.0 * hper;
      hdrive = 0.25 * hper;
      $display("NOTE test %s seed %0d core period %0.3f ns hclk period %0.3f ns", test_name, seed, per, hper);

      // Inputs idle
      core_rst_n_drive = 1; -> pins_changed;
      hresetn_drive = 1; -> pins_changed;
      scan_en_drive = 0; -> pins_changed;
      scan_in_drive = '0; -> pins_changed;
      hwdata_drive = '0;
      ahb_idle();
      for (int p = 0; p < PORTS; p++) begin
        busy[p] = 0;
        transfers[p] = 0;
        first_ready[p] = -1;
      end
      transfers[PORTS] = 0;
      next_tag[0] = '0;
      next_tag[1] = '0;
      ldr_policy[0] = 0;
      ldr_policy[1] = 0;
      ldr_percent[0] = 100;
      ldr_percent[1] = 100;
      ldr_burst[0] = 0;
      ldr_burst[1] = 0;
      drain_policy = 0;
      drain_percent = 100;
      drain_burst = 0;
      bursts = 0;
      ldq0_valid_drive = 0;
      ldq1_valid_drive = 0;
      sti_valid_drive = 0;
      std_valid_drive = 0;
      commit_valid_drive = 0;
      flush_valid_drive = 0;
      ldr0_ready_drive = 1;
      ldr1_ready_drive = 1;
      drain_ready_drive = 1;
      ldq0_addr_drive = '0;
      ldq0_mask_drive = '0;
      ldq0_age_drive = '0;
      ldq0_tag_drive = '0;
      ldq1_addr_drive = '0;
      ldq1_mask_drive = '0;
      ldq1_age_drive = '0;
      ldq1_tag_drive = '0;
      sti_addr_drive = '0;
      sti_mask_drive = '0;
      sti_age_drive = '0;
      std_handle_drive = '0;
      std_data_drive = '0;
      commit_handle_drive = '0;
      flush_age_drive = '0;
      age_next = 10'(urand(1024));

      run_clocks();
      fork
        core_loop();
        watchdog();
        ahb_server();
      join_none
      initial_resets(start);
      tick(8);
      wait_core_out_of_reset();

      case (test_name)
        "workload":            test_workload();
        "random":              test_random();
        "flush":               test_flush();
        "order":               test_order();
        "visibility":          test_visibility();
        "parity":              test_parity();
        "reset_traffic":       test_reset_traffic();
        "reset_min":           test_reset_min();
        "stale_commit_flush":  test_stale_commit_flush();
        "bad_commit_reuse":    test_bad_commit_reuse();
        "bad_commit_overflow": test_bad_commit_overflow();
        "bad_commits": begin
          test_stale_commit_flush();
          test_bad_commit_reuse();
          test_bad_commit_overflow();
          test_early_commits();
        end
        "early_commits":       test_early_commits();
        default:               fail($sformatf("unknown test %s", test_name));
      endcase
      tick(20);
      finish();
    endtask
  endclass

  Bench bench;

  initial begin
    bench = new;
    bench.main();
  end

endmodule
