// Reference model of the store queue, fed from the ports alone, checking every result
module sq_ref_model #(
  parameter int WAYS = 4
) (
  input logic        core_clk,
  input logic        core_rst_n,

  input logic        ldq0_valid,
  input logic        ldq0_ready,
  input logic [48:0] ldq0_addr,
  input logic [7:0]  ldq0_mask,
  input logic [9:0]  ldq0_age,
  input logic [6:0]  ldq0_tag,
  input logic        ldr0_valid,
  input logic        ldr0_ready,
  input logic [63:0] ldr0_data,
  input logic [7:0]  ldr0_mask,
  input logic [2:0]  ldr0_status,
  input logic [6:0]  ldr0_tag,

  input logic        ldq1_valid,
  input logic        ldq1_ready,
  input logic [48:0] ldq1_addr,
  input logic [7:0]  ldq1_mask,
  input logic [9:0]  ldq1_age,
  input logic [6:0]  ldq1_tag,
  input logic        ldr1_valid,
  input logic        ldr1_ready,
  input logic [63:0] ldr1_data,
  input logic [7:0]  ldr1_mask,
  input logic [2:0]  ldr1_status,
  input logic [6:0]  ldr1_tag,

  input logic        sti_valid,
  input logic        sti_ready,
  input logic [48:0] sti_addr,
  input logic [7:0]  sti_mask,
  input logic [9:0]  sti_age,
  input logic        sth_valid,
  input logic [11:0] sth_handle,
  input logic [1:0]  sth_status,

  input logic        std_valid,
  input logic        std_ready,
  input logic [11:0] std_handle,
  input logic [63:0] std_data,

  input logic        commit_valid,
  input logic        commit_ready,
  input logic [11:0] commit_handle,

  input logic        flush_valid,
  input logic        flush_ready,
  input logic [9:0]  flush_age,

  input logic        drain_valid,
  input logic        drain_ready,
  input logic [48:0] drain_addr,
  input logic [7:0]  drain_mask,
  input logic [63:0] drain_data,
  input logic        drain_error,

  input logic        hclk,
  input logic        hresetn,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [31:0] hwdata,
  input logic        hready,
  input logic        hresp
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int NOMATCH = 0;
  localparam int FORWARD = 1;
  localparam int PARTIAL = 2;
  localparam int NODATA = 3;
  localparam int RETRY = 4;
  localparam int QUERY_WAIT_LIMIT = 8;
  localparam int ERROR = 5;

  localparam int ACCEPTED = 0;
  localparam int FULL = 1;
  localparam int FLUSHED = 2;
  localparam int PENDING = -1;

  localparam int NONE = 0;
  localparam int MAYBE = 1;
  localparam int SURE = 2;

  localparam int SETS = 16;
  localparam int BANKS = 8;
  localparam int OVERFLOW = 8;
  localparam int BANK_ENTRIES = BANKS * SETS * WAYS;
  localparam int ENTRIES = BANK_ENTRIES + OVERFLOW;
  localparam int INSERT_LATENCY = 6;
  localparam int DATA_VISIBLE = 3;
  localparam int FREE_CYCLES = 20;
  localparam int RESULT_PLACES = 8;
  localparam int DRAIN_QUEUE = 32;
  localparam int MESSAGE_LIMIT = 40;

  typedef struct {
    logic [48:0] addr;
    logic [7:0]  mask;
    logic [9:0]  age;
    int          insert;
    int          response;
    bit          expect_flushed;
    logic [11:0] handle;
    int          entry;
    int          kill;
    int          busy_until;
    int          commit;
    int          rank;
    int          write;
    logic [63:0] data;
    int          parity;
    int          drain;
  } store_t;

  typedef struct {
    logic [48:0] addr;
    logic [7:0]  mask;
    logic [9:0]  age;
    logic [6:0]  tag;
    int          query;
  } load_t;

  typedef struct {
    int          status;
    logic [7:0]  mask;
    logic [63:0] data;
    int          store;
  } outcome_t;

  // Store records since the last core reset; index is the store id
  store_t stores[$];
  int     active[$];
  int     occupant[ENTRIES];
  bit     generation_known[ENTRIES];
  logic   generation[ENTRIES];
  int     drain_queue[$];
  int     inserts_in_flight[$];
  load_t  loads_in_flight0[$];
  load_t  loads_in_flight1[$];
  int     bad_commits[$];
  int     commit_sequence;

  // Counters as the registers define them
  int unsigned count_loads;
  int unsigned count_forwards;
  int unsigned count_inserts;
  int unsigned count_fulls;
  int unsigned count_drains;
  int unsigned count_flushes;
  int unsigned count_parity;
  int unsigned count_protocol;
  bit          log_valid;
  logic [11:0] log_handle;

  // Statistics for the bench
  int status_seen[6];
  int insert_seen[3];
  int overflow_accepts;
  int drain_errors_seen;
  int worst_latency;
  int results_checked;

  int    cycle;
  int    errors;
  bit    armed;
  int    since_release;
  bit    moved_since_release;
  real   last_edge;
  real   core_period;

  // Sampled history
  logic  prev_ldr_valid[2];
  logic  prev_ldr_ready[2];
  logic [63:0] prev_ldr_data[2];
  logic [7:0]  prev_ldr_mask[2];
  logic [2:0]  prev_ldr_status[2];
  logic [6:0]  prev_ldr_tag[2];
  logic  prev_drain_valid;
  logic  prev_drain_ready;
  logic [48:0] prev_drain_addr;
  logic [7:0]  prev_drain_mask;
  logic [63:0] prev_drain_data;
  logic  prev_drain_error;
  logic  prev_ldq_valid[2];
  logic  prev_ldq_ready[2];
  logic [48:0] prev_ldq_addr[2];
  logic [7:0]  prev_ldq_mask[2];
  logic [9:0]  prev_ldq_age[2];
  logic [6:0]  prev_ldq_tag[2];
  logic  prev_sti_valid;
  logic  prev_sti_ready;
  logic [48:0] prev_sti_addr;
  logic [7:0]  prev_sti_mask;
  logic [9:0]  prev_sti_age;
  logic  prev_std_valid;
  logic  prev_std_ready;
  logic [11:0] prev_std_handle;
  logic [63:0] prev_std_data;
  logic  prev_commit_valid;
  logic  prev_commit_ready;
  logic [11:0] prev_commit_handle;
  logic  prev_flush_valid;
  logic  prev_flush_ready;
  logic [9:0]  prev_flush_age;
  int    last_std_transfer;
  int    last_sti_transfer;
  int    prev_queue_load;
  int    prev_outstanding[2];

  // Parity injection changes seen on the AHB-Lite port
  real   change_start[$];
  real   change_settle[$];
  int    change_value[$];
  int    reset_change;
  bit    data_phase;
  bit    data_phase_write;
  logic [11:0] data_phase_addr;
  real   data_phase_start;

  initial begin
    cycle = 0;
    errors = 0;
    armed = 0;
    since_release = 0;
    moved_since_release = 0;
    last_edge = 0.0;
    core_period = 1.111;
    reset_change = -1;
    data_phase = 0;
    data_phase_write = 0;
    data_phase_addr = '0;
    data_phase_start = 0.0;
    worst_latency = 0;
    results_checked = 0;
    foreach (status_seen[i]) status_seen[i] = 0;
    foreach (insert_seen[i]) insert_seen[i] = 0;
    overflow_accepts = 0;
    drain_errors_seen = 0;
    clear_state();
    clear_history();
  end

  // Hash

  function automatic logic [2:0] hash_bank(logic [48:0] a);
    return a[2:0] ^ a[9:7] ^ a[16:14];
  endfunction

  function automatic logic [3:0] hash_set(logic [48:0] a);
    return a[6:3] ^ a[13:10] ^ a[20:17];
  endfunction

  function automatic logic [4:0] hash_fidx(logic [48:0] a);
    return a[25:21] ^ a[30:26];
  endfunction

  function automatic logic [7:0] hash_ptag(logic [48:0] a);
    return a[38:31] ^ a[46:39] ^ {6'b0, a[48:47]};
  endfunction

  // Ages

  function automatic int distance(logic [9:0] a, logic [9:0] b);
    logic [9:0] d;
    d = a - b;
    return int'(d);
  endfunction

  function automatic bit older_by_age(logic [9:0] store_age, logic [9:0] load_age);
    int d;
    d = distance(load_age, store_age);
    return d >= 1 && d <= 511;
  endfunction

  function automatic bit killed_by(logic [9:0] store_age, logic [9:0] flush);
    int d;
    d = distance(store_age, flush);
    return d >= 1 && d <= 512;
  endfunction

  function automatic logic [63:0] byte_bits(logic [7:0] mask);
    logic [63:0] bits;
    for (int i = 0; i < 8; i++) bits[8*i +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  function automatic int entry_of(logic [11:0] handle);
    if (handle[11]) begin
      if (handle[10:4] != 0) return -1;
      return BANK_ENTRIES + int'(handle[3:1]);
    end
    if (int'(handle[3:1]) >= WAYS) return -1;
    return int'(handle[10:8]) * SETS * WAYS + int'(handle[7:4]) * WAYS + int'(handle[3:1]);
  endfunction

  function automatic string status_name(int status);
    case (status)
      NOMATCH: return "NOMATCH";
      FORWARD: return "FORWARD";
      PARTIAL: return "PARTIAL";
      NODATA:  return "NODATA";
      RETRY:   return "RETRY";
      ERROR:   return "ERROR";
      default: return $sformatf("code%0d", status);
    endcase
  endfunction

  function automatic string insert_name(int status);
    case (status)
      ACCEPTED: return "ACCEPTED";
      FULL:     return "FULL";
      FLUSHED:  return "FLUSHED";
      default:  return $sformatf("code%0d", status);
    endcase
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (errors == MESSAGE_LIMIT) $display("BENCH ERROR further messages suppressed");
  endfunction

  // State

  function automatic void clear_state();
    stores.delete();
    active.delete();
    drain_queue.delete();
    inserts_in_flight.delete();
    loads_in_flight0.delete();
    loads_in_flight1.delete();
    bad_commits.delete();
    for (int i = 0; i < ENTRIES; i++) begin
      occupant[i] = -1;
      generation_known[i] = 0;
      generation[i] = 0;
    end
    commit_sequence = 0;
    count_loads = 0;
    count_forwards = 0;
    count_inserts = 0;
    count_fulls = 0;
    count_drains = 0;
    count_flushes = 0;
    count_parity = 0;
    count_protocol = 0;
    log_valid = 0;
    log_handle = '0;
    last_std_transfer = -1000;
    last_sti_transfer = -1000;
    prev_queue_load = 0;
    prev_outstanding[0] = 0;
    prev_outstanding[1] = 0;
  endfunction

  function automatic void clear_history();
    for (int p = 0; p < 2; p++) begin
      prev_ldr_valid[p] = 0;
      prev_ldr_ready[p] = 0;
      prev_ldr_data[p] = '0;
      prev_ldr_mask[p] = '0;
      prev_ldr_status[p] = '0;
      prev_ldr_tag[p] = '0;
      prev_ldq_valid[p] = 0;
      prev_ldq_ready[p] = 0;
      prev_ldq_addr[p] = '0;
      prev_ldq_mask[p] = '0;
      prev_ldq_age[p] = '0;
      prev_ldq_tag[p] = '0;
    end
    prev_drain_valid = 0;
    prev_drain_ready = 0;
    prev_drain_addr = '0;
    prev_drain_mask = '0;
    prev_drain_data = '0;
    prev_drain_error = 0;
    prev_sti_valid = 0;
    prev_sti_ready = 0;
    prev_sti_addr = '0;
    prev_sti_mask = '0;
    prev_sti_age = '0;
    prev_std_valid = 0;
    prev_std_ready = 0;
    prev_std_handle = '0;
    prev_std_data = '0;
    prev_commit_valid = 0;
    prev_commit_ready = 0;
    prev_commit_handle = '0;
    prev_flush_valid = 0;
    prev_flush_ready = 0;
    prev_flush_age = '0;
  endfunction

  // Queries for the bench

  function automatic bit quiet();
    return loads_in_flight0.size() == 0 && loads_in_flight1.size() == 0 &&
           inserts_in_flight.size() == 0 && drain_queue.size() == 0;
  endfunction

  function automatic int committed_waiting();
    return drain_queue.size();
  endfunction

  function automatic string drain_head();
    int id;
    if (drain_queue.size() == 0) return "drain queue empty";
    id = drain_queue[0];
    return $sformatf("drain head %h handle %h committed in %0d, data written in %0d, %0d waiting",
                     stores[id].addr, stores[id].handle, stores[id].commit, stores[id].write, drain_queue.size());
  endfunction

  function automatic int outstanding(int port);
    return (port == 0) ? loads_in_flight0.size() : loads_in_flight1.size();
  endfunction

  // Parity injection as seen from the AHB-Lite port

  function automatic int parity_at(real t);
    int value;
    value = 0;
    for (int i = 0; i < change_start.size(); i++) begin
      if (t < change_start[i]) break;
      if (t < change_settle[i]) return 2;
      value = change_value[i];
    end
    return value;
  endfunction

  always @(negedge hresetn) begin
    change_start.push_back($realtime);
    change_settle.push_back(1.0e18);
    change_value.push_back(0);
    reset_change = change_start.size() - 1;
  end

  always @(posedge hresetn) begin
    if (reset_change >= 0) change_settle[reset_change] = $realtime + 40.0 * core_period;
    reset_change = -1;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      data_phase = 0;
    end else begin
      if (data_phase && hready) begin
        if (data_phase_write && data_phase_addr[11:2] == 0 && !hresp) begin
          change_start.push_back(data_phase_start);
          change_settle.push_back($realtime + 40.0 * core_period);
          change_value.push_back(int'(hwdata[0]));
        end
        data_phase = 0;
      end
      if (hready && hsel && htrans[1]) begin
        data_phase = 1;
        data_phase_write = hwrite;
        data_phase_addr = haddr;
        data_phase_start = $realtime;
      end
    end
  end

  // Entry occupancy

  function automatic bit possibly_busy(int entry, int low);
    int id;
    id = occupant[entry];
    if (id < 0) return 0;
    if (stores[id].drain >= 0) return stores[id].drain >= low;
    if (stores[id].kill >= 0) return stores[id].busy_until >= low;
    return 1;
  endfunction

  function automatic bit set_possibly_full(logic [2:0] bank, logic [3:0] set, int low);
    for (int w = 0; w < WAYS; w++) begin
      if (!possibly_busy(int'(bank) * SETS * WAYS + int'(set) * WAYS + w, low)) return 0;
    end
    return 1;
  endfunction

  function automatic bit overflow_possibly_full(int low);
    for (int i = 0; i < OVERFLOW; i++) begin
      if (!possibly_busy(BANK_ENTRIES + i, low)) return 0;
    end
    return 1;
  endfunction

  function automatic bit live(int id);
    return id >= 0 && stores[id].response == ACCEPTED && stores[id].kill < 0 && stores[id].drain < 0;
  endfunction

  // Visibility of a store to a load whose query transfer came in cycle q

  function automatic int visible(int id, int q);
    // A query that waits for its bank's read port searches after its transfer, by a few cycles at most
    if (q < stores[id].insert - QUERY_WAIT_LIMIT) return NONE;
    // A flush after the insert comes after such a query too, so the load may have seen the store before it died
    if (q <= stores[id].insert) return (stores[id].response == ACCEPTED || stores[id].response == FLUSHED) ? MAYBE : NONE;
    if (stores[id].kill >= 0 && q > stores[id].kill) return NONE;
    if (stores[id].response != ACCEPTED) begin
      return (q <= stores[id].insert + INSERT_LATENCY) ? MAYBE : NONE;
    end
    if (stores[id].drain >= 0 && q > stores[id].drain) return NONE;
    if (stores[id].drain >= 0 && q >= stores[id].drain - QUERY_WAIT_LIMIT) return MAYBE;
    if (stores[id].kill >= 0) return MAYBE;
    if (q <= stores[id].insert + INSERT_LATENCY) return MAYBE;
    return SURE;
  endfunction

  function automatic int data_visible(int id, int q);
    if (stores[id].write < 0 || q < stores[id].write) return NONE;
    if (q < stores[id].write + DATA_VISIBLE) return MAYBE;
    return SURE;
  endfunction

  function automatic int older_than_load(int id, logic [9:0] age, int q);
    bit by_age;
    by_age = older_by_age(stores[id].age, age);
    if (stores[id].commit >= 0 && stores[id].commit < q) return SURE;
    if (stores[id].commit >= 0) return by_age ? SURE : MAYBE;
    return by_age ? SURE : NONE;
  endfunction

  function automatic bit younger(int x, int y, int q);
    bit x_committed;
    bit y_committed;
    x_committed = stores[x].commit >= 0 && stores[x].commit < q;
    y_committed = stores[y].commit >= 0 && stores[y].commit < q;
    if (x_committed && y_committed) return stores[x].rank > stores[y].rank;
    if (x_committed != y_committed) return !x_committed;
    return older_by_age(stores[y].age, stores[x].age);
  endfunction

  // Allowed results of a load

  function automatic void add_store_outcomes(ref outcome_t allowed[$], input int id, input load_t load);
    outcome_t o;
    logic [7:0] overlap;
    int dv;
    int parity;
    overlap = load.mask & stores[id].mask;
    dv = data_visible(id, load.query);
    o.store = id;
    if (dv != SURE) begin
      o.status = NODATA;
      o.mask = '0;
      o.data = '0;
      allowed.push_back(o);
    end
    if (dv != NONE) begin
      o.mask = overlap;
      o.data = stores[id].data & byte_bits(overlap);
      parity = overlap[0] ? stores[id].parity : 0;
      if (parity != 0) begin
        o.status = ERROR;
        allowed.push_back(o);
      end
      if (parity != 1) begin
        o.status = (overlap == load.mask) ? FORWARD : PARTIAL;
        allowed.push_back(o);
      end
    end
  endfunction

  function automatic void allowed_results(ref outcome_t allowed[$], input load_t load);
    int found[$];
    int strength[$];
    bit alias_flag[$];
    int order[$];
    bit stopped;
    outcome_t o;
    logic [2:0] bank;
    logic [3:0] set;
    logic [7:0] ptag;
    bank = hash_bank(load.addr);
    set = hash_set(load.addr);
    ptag = hash_ptag(load.addr);

    // Candidates: same address, or a bank alias on the partial tag. A FLUSHED store has no handle and may have
    // taken a way of the set before the flush.
    foreach (active[k]) begin
      int id;
      int v;
      int o_state;
      bit is_alias;
      id = active[k];
      if ((stores[id].mask & load.mask) == 0) continue;
      if (stores[id].addr == load.addr) begin
        is_alias = 0;
      end else if ((stores[id].response == FLUSHED || (stores[id].response == ACCEPTED && !stores[id].handle[11])) &&
                   hash_bank(stores[id].addr) == bank && hash_set(stores[id].addr) == set &&
                   hash_ptag(stores[id].addr) == ptag) begin
        is_alias = 1;
      end else begin
        continue;
      end
      v = visible(id, load.query);
      if (v == NONE) continue;
      o_state = older_than_load(id, load.age, load.query);
      if (o_state == NONE) continue;
      if (o_state < v) v = o_state;
      found.push_back(id);
      strength.push_back(v);
      alias_flag.push_back(is_alias);
    end

    // Youngest first
    for (int i = 0; i < found.size(); i++) order.push_back(i);
    for (int i = 1; i < order.size(); i++) begin
      int j;
      int key;
      key = order[i];
      j = i - 1;
      while (j >= 0 && younger(found[key], found[order[j]], load.query)) begin
        order[j + 1] = order[j];
        j--;
      end
      order[j + 1] = key;
    end

    stopped = 0;
    foreach (order[n]) begin
      int i;
      i = order[n];
      if (alias_flag[i]) begin
        o.status = RETRY;
        o.mask = '0;
        o.data = '0;
        o.store = found[i];
        allowed.push_back(o);
        // The bank checks the full address only when it reads the data, so an alias without data answers NODATA
        if (stores[found[i]].write < 0 || stores[found[i]].write + 3 > load.query) begin
          o.status = NODATA;
          allowed.push_back(o);
        end
        continue;
      end
      add_store_outcomes(allowed, found[i], load);
      if (strength[i] == SURE) begin
        stopped = 1;
        break;
      end
    end
    if (!stopped) begin
      o.status = NOMATCH;
      o.mask = '0;
      o.data = '0;
      o.store = -1;
      allowed.push_back(o);
    end
  endfunction

  // Events

  task automatic do_insert();
    store_t s;
    s.addr = sti_addr;
    s.mask = sti_mask;
    s.age = sti_age;
    s.insert = cycle;
    s.response = PENDING;
    s.expect_flushed = 0;
    s.handle = '0;
    s.entry = -1;
    s.kill = -1;
    s.busy_until = -1;
    s.commit = -1;
    s.rank = -1;
    s.write = -1;
    s.data = '0;
    s.parity = 0;
    s.drain = -1;
    if (sti_mask == 0) fail("sti_mask is zero");
    stores.push_back(s);
    active.push_back(stores.size() - 1);
    inserts_in_flight.push_back(stores.size() - 1);
    last_sti_transfer = cycle;
  endtask

  task automatic do_commit();
    int entry;
    int id;
    entry = entry_of(commit_handle);
    id = (entry >= 0) ? occupant[entry] : -1;
    if (id >= 0 && live(id) && stores[id].handle == commit_handle && stores[id].commit < 0) begin
      stores[id].commit = cycle;
      stores[id].rank = commit_sequence;
      commit_sequence++;
      drain_queue.push_back(id);
    end else begin
      count_protocol++;
      bad_commits.push_back(cycle);
    end
  endtask

  task automatic do_flush();
    count_flushes++;

    // A later flush also defers the freeing of entries killed before
    for (int e = 0; e < ENTRIES; e++) begin
      int held;
      held = occupant[e];
      if (held >= 0 && stores[held].kill >= 0 && stores[held].busy_until >= cycle)
        stores[held].busy_until = cycle + FREE_CYCLES;
    end

    foreach (active[k]) begin
      int id;
      id = active[k];
      if (stores[id].kill >= 0) begin
        if (stores[id].busy_until >= cycle) stores[id].busy_until = cycle + FREE_CYCLES;
        continue;
      end
      if (stores[id].commit >= 0 || stores[id].drain >= 0) continue;
      if (stores[id].response == FULL || stores[id].response == FLUSHED) continue;
      if (!killed_by(stores[id].age, flush_age)) continue;
      stores[id].kill = cycle;
      stores[id].busy_until = cycle + FREE_CYCLES;
      if (stores[id].response == PENDING && cycle - stores[id].insert <= 2) stores[id].expect_flushed = 1;
    end
  endtask

  task automatic do_drain();
    int id;
    logic expected_error;
    if (drain_queue.size() == 0) begin
      fail($sformatf("drain transfer with no committed store waiting (addr %h mask %h data %h)",
                     drain_addr, drain_mask, drain_data));
      return;
    end
    id = drain_queue.pop_front();
    count_drains++;
    if (drain_error) count_parity++;
    if (drain_error) drain_errors_seen++;
    if (drain_error && !log_valid) begin
      log_valid = 1;
      log_handle = stores[id].handle;
    end
    if (stores[id].write < 0) fail($sformatf("store %h (handle %h) drained before its data write",
                                          stores[id].addr, stores[id].handle));
    if (drain_addr != stores[id].addr || drain_mask != stores[id].mask ||
        drain_data != (stores[id].data & byte_bits(stores[id].mask))) begin
      fail($sformatf("drain out of order or wrong: got addr %h mask %h data %h, expected addr %h mask %h data %h (handle %h, commit cycle %0d)",
                     drain_addr, drain_mask, drain_data, stores[id].addr, stores[id].mask,
                     stores[id].data & byte_bits(stores[id].mask), stores[id].handle, stores[id].commit));
    end
    expected_error = stores[id].mask[0] && stores[id].parity == 1;
    if (!(stores[id].mask[0] && stores[id].parity == 2) && drain_error != expected_error) begin
      fail($sformatf("drain_error %0b for store %h (handle %h), expected %0b", drain_error,
                     stores[id].addr, stores[id].handle, expected_error));
    end
    stores[id].drain = cycle;
  endtask

  task automatic check_insert_response();
    int id;
    int entry;
    int old;
    int status;
    logic [11:0] h;
    if (inserts_in_flight.size() != 0 && stores[inserts_in_flight[0]].insert < cycle - INSERT_LATENCY) begin
      fail("insert response missing");
      void'(inserts_in_flight.pop_front());
    end
    if (inserts_in_flight.size() == 0 || stores[inserts_in_flight[0]].insert != cycle - INSERT_LATENCY) begin
      if (sth_valid) fail($sformatf("sth_valid without an insert %0d cycles before", INSERT_LATENCY));
      return;
    end
    id = inserts_in_flight.pop_front();
    if (!sth_valid) begin
      fail($sformatf("no insert response %0d cycles after the insert of %h (age %0d)", INSERT_LATENCY,
                     stores[id].addr, stores[id].age));
      stores[id].response = FULL;
      return;
    end
    status = int'(sth_status);
    h = sth_handle;
    if (status > FLUSHED) begin
      fail($sformatf("sth_status %0d is not a code", status));
      status = FULL;
    end
    if (status < 3) insert_seen[status]++;
    if (stores[id].expect_flushed && status != FLUSHED) begin
      fail($sformatf("insert of %h (age %0d, cycle %0d) answered %s, expected FLUSHED (flush in cycle %0d)",
                     stores[id].addr, stores[id].age, stores[id].insert, insert_name(status), stores[id].kill));
    end
    if (!stores[id].expect_flushed && status == FLUSHED) begin
      fail($sformatf("insert of %h (age %0d, cycle %0d) answered FLUSHED without a flush that may kill it",
                     stores[id].addr, stores[id].age, stores[id].insert));
    end
    if (stores[id].expect_flushed || status != ACCEPTED) begin
      stores[id].response = stores[id].expect_flushed ? FLUSHED : status;
      if (status == FULL && !stores[id].expect_flushed) begin
        count_fulls++;
        if (!set_possibly_full(hash_bank(stores[id].addr), hash_set(stores[id].addr), stores[id].insert) ||
            !overflow_possibly_full(stores[id].insert)) begin
          fail($sformatf("insert of %h answered FULL although its set or the overflow buffer had space",
                         stores[id].addr));
        end
      end
      return;
    end

    // Accepted: the entry must fit the hash and be free
    count_inserts++;
    entry = entry_of(h);
    if (entry < 0) begin
      fail($sformatf("sth_handle %h is not a valid handle", h));
      stores[id].response = FULL;
      return;
    end
    if (!h[11] && (h[10:8] != hash_bank(stores[id].addr) || h[7:4] != hash_set(stores[id].addr))) begin
      fail($sformatf("sth_handle %h does not match the bank %0d and set %0d of %h", h,
                     hash_bank(stores[id].addr), hash_set(stores[id].addr), stores[id].addr));
    end
    if (h[11]) begin
      overflow_accepts++;
      if (!set_possibly_full(hash_bank(stores[id].addr), hash_set(stores[id].addr), stores[id].insert)) begin
        fail($sformatf("insert of %h went to the overflow buffer (handle %h) while its set had a free way",
                       stores[id].addr, h));
      end
    end
    old = occupant[entry];
    if (live(old)) begin
      fail($sformatf("handle %h given to %h while entry holds live store %h (handle %h)", h,
                     stores[id].addr, stores[old].addr, stores[old].handle));
    end
    if (generation_known[entry] && h[0] == generation[entry]) begin
      fail($sformatf("handle %h reuses an entry without toggling its generation bit", h));
    end
    generation_known[entry] = 1;
    generation[entry] = h[0];
    occupant[entry] = id;
    stores[id].response = ACCEPTED;
    stores[id].handle = h;
    stores[id].entry = entry;
  endtask

  task automatic do_data();
    int entry;
    int id;
    last_std_transfer = cycle;
    entry = entry_of(std_handle);
    id = (entry >= 0) ? occupant[entry] : -1;
    if (id < 0 || !live(id) || stores[id].handle != std_handle || stores[id].write >= 0) return;
    stores[id].write = cycle;
    stores[id].data = std_data & byte_bits(stores[id].mask);
    stores[id].parity = parity_at($realtime);
  endtask

  task automatic do_query(int port, logic [48:0] addr, logic [7:0] mask, logic [9:0] age, logic [6:0] tag);
    load_t l;
    l.addr = addr;
    l.mask = mask;
    l.age = age;
    l.tag = tag;
    l.query = cycle;
    if (mask == 0) fail($sformatf("ldq%0d_mask is zero", port));
    if (port == 0) loads_in_flight0.push_back(l);
    else loads_in_flight1.push_back(l);
  endtask

  task automatic check_result(int port, logic [63:0] data, logic [7:0] mask, logic [2:0] status, logic [6:0] tag);
    load_t l;
    outcome_t allowed[$];
    bit matched;
    int chosen;
    string text;
    if (outstanding(port) == 0) begin
      fail($sformatf("ldr%0d result without a query", port));
      return;
    end
    l = (port == 0) ? loads_in_flight0.pop_front() : loads_in_flight1.pop_front();
    results_checked++;
    if (cycle - l.query > worst_latency) worst_latency = cycle - l.query;
    count_loads++;
    if (status == 3'(FORWARD)) count_forwards++;
    if (status == 3'(ERROR)) count_parity++;
    if (int'(status) < 6) status_seen[int'(status)]++;
    if (tag != l.tag) fail($sformatf("ldr%0d tag %h, expected %h (query cycle %0d)", port, tag, l.tag, l.query));
    allowed_results(allowed, l);
    matched = 0;
    chosen = -1;
    foreach (allowed[i]) begin
      if (int'(status) == allowed[i].status && mask == allowed[i].mask && data == allowed[i].data) begin
        matched = 1;
        chosen = allowed[i].store;
      end
    end
    if (status == 3'(ERROR) && !log_valid && chosen >= 0) begin
      log_valid = 1;
      log_handle = stores[chosen].handle;
    end
    if (!matched) begin
      text = "";
      foreach (allowed[i]) text = {text, $sformatf(" {%s mask %h data %h}", status_name(allowed[i].status),
                                                  allowed[i].mask, allowed[i].data)};
      fail($sformatf("ldr%0d load %h mask %h age %0d (query cycle %0d): got %s mask %h data %h, allowed:%s",
                     port, l.addr, l.mask, l.age, l.query, status_name(int'(status)), mask, data, text));
    end
  endtask

  // Port rules

  task automatic check_reset_outputs();
    if (ldq0_ready || ldq1_ready || sti_ready || std_ready || commit_ready || flush_ready)
      fail("a ready output is high while core_rst_n is low");
    if (ldr0_valid || ldr1_valid || sth_valid || drain_valid)
      fail("a valid output is high while core_rst_n is low");
  endtask

  task automatic check_stability();
    logic ldr_valid[2];
    logic [63:0] ldr_data[2];
    logic [7:0] ldr_mask[2];
    logic [2:0] ldr_status[2];
    logic [6:0] ldr_tag[2];
    ldr_valid[0] = ldr0_valid;
    ldr_valid[1] = ldr1_valid;
    ldr_data[0] = ldr0_data;
    ldr_data[1] = ldr1_data;
    ldr_mask[0] = ldr0_mask;
    ldr_mask[1] = ldr1_mask;
    ldr_status[0] = ldr0_status;
    ldr_status[1] = ldr1_status;
    ldr_tag[0] = ldr0_tag;
    ldr_tag[1] = ldr1_tag;
    if (since_release < 2) return;
    for (int p = 0; p < 2; p++) begin
      if (prev_ldr_valid[p] && !prev_ldr_ready[p]) begin
        if (!ldr_valid[p]) fail($sformatf("ldr%0d_valid fell before its transfer", p));
        else if (ldr_data[p] != prev_ldr_data[p] || ldr_mask[p] != prev_ldr_mask[p] ||
                 ldr_status[p] != prev_ldr_status[p] || ldr_tag[p] != prev_ldr_tag[p])
          fail($sformatf("ldr%0d payload changed before its transfer", p));
      end
    end
    if (prev_drain_valid && !prev_drain_ready) begin
      if (!drain_valid) fail("drain_valid fell before its transfer");
      else if (drain_addr != prev_drain_addr || drain_mask != prev_drain_mask ||
               drain_data != prev_drain_data || drain_error != prev_drain_error)
        fail("drain payload changed before its transfer");
    end

    // The bench's own side of each handshake
    if (prev_ldq_valid[0] && !prev_ldq_ready[0] && (!ldq0_valid || ldq0_addr != prev_ldq_addr[0] ||
        ldq0_mask != prev_ldq_mask[0] || ldq0_age != prev_ldq_age[0] || ldq0_tag != prev_ldq_tag[0]))
      fail("bench changed ldq0 before its transfer");
    if (prev_ldq_valid[1] && !prev_ldq_ready[1] && (!ldq1_valid || ldq1_addr != prev_ldq_addr[1] ||
        ldq1_mask != prev_ldq_mask[1] || ldq1_age != prev_ldq_age[1] || ldq1_tag != prev_ldq_tag[1]))
      fail("bench changed ldq1 before its transfer");
    if (prev_sti_valid && !prev_sti_ready && (!sti_valid || sti_addr != prev_sti_addr ||
        sti_mask != prev_sti_mask || sti_age != prev_sti_age))
      fail("bench changed sti before its transfer");
    if (prev_std_valid && !prev_std_ready && (!std_valid || std_handle != prev_std_handle ||
        std_data != prev_std_data))
      fail("bench changed std before its transfer");
    if (prev_commit_valid && !prev_commit_ready && (!commit_valid || commit_handle != prev_commit_handle))
      fail("bench changed commit before its transfer");
    if (prev_flush_valid && !prev_flush_ready && (!flush_valid || flush_age != prev_flush_age))
      fail("bench changed flush before its transfer");
  endtask

  function automatic bit drain_busy_in(logic [2:0] bank);
    foreach (drain_queue[k]) begin
      if (hash_bank(stores[drain_queue[k]].addr) == bank) return 1;
    end
    return 0;
  endfunction

  int last_conflict[2] = '{-100, -100};

  task automatic check_readies();
    int queue_load;
    int out_now[2];
    logic ldq_valid[2];
    logic ldq_ready[2];
    logic [48:0] ldq_addr[2];
    ldq_valid[0] = ldq0_valid;
    ldq_valid[1] = ldq1_valid;
    ldq_ready[0] = ldq0_ready;
    ldq_ready[1] = ldq1_ready;
    ldq_addr[0] = ldq0_addr;
    ldq_addr[1] = ldq1_addr;

    // Bad commits hold a drain queue place until skipped
    while (bad_commits.size() != 0 && bad_commits[0] < cycle - 64) void'(bad_commits.pop_front());
    queue_load = drain_queue.size() + bad_commits.size();
    out_now[0] = loads_in_flight0.size();
    out_now[1] = loads_in_flight1.size();

    if (since_release == 5 && !moved_since_release) begin
      if (!(ldq0_ready && ldq1_ready && sti_ready && std_ready && commit_ready && flush_ready))
        fail($sformatf("readies not all high by the 4th edge after core reset: ldq %0b%0b sti %0b std %0b commit %0b flush %0b",
                       ldq0_ready, ldq1_ready, sti_ready, std_ready, commit_ready, flush_ready));
    end
    if (since_release >= 5) begin
      if (!flush_ready) fail("flush_ready low outside reset");
      if (!sti_ready && cycle - last_std_transfer > 8)
        fail("sti_ready low with no data write in the last 8 cycles");
      if (!std_ready && cycle - last_sti_transfer > 8)
        fail("std_ready low with no insert in the last 8 cycles");
      if (!commit_ready && queue_load < DRAIN_QUEUE && prev_queue_load < DRAIN_QUEUE)
        fail($sformatf("commit_ready low with %0d of %0d drain queue places taken", queue_load, DRAIN_QUEUE));
      for (int p = 0; p < 2; p++) begin
        int other;
        logic [2:0] bank;
        other = 1 - p;
        bank = hash_bank(ldq_addr[p]);
        if (ldq_valid[p] && ldq_ready[p] &&
            ((ldq_valid[other] && hash_bank(ldq_addr[other]) == bank) ||
             (prev_ldq_valid[other] && hash_bank(prev_ldq_addr[other]) == bank) || drain_busy_in(bank)))
          last_conflict[p] = cycle;
      end
      for (int p = 0; p < 2; p++) begin
        int other;
        logic [2:0] bank;
        other = 1 - p;
        bank = hash_bank(ldq_addr[p]);
        if (!ldq_valid[p] || ldq_ready[p]) continue;
        if (out_now[p] >= RESULT_PLACES || prev_outstanding[p] >= RESULT_PLACES) continue;
        if (ldq_valid[other] && hash_bank(ldq_addr[other]) == bank) continue;
        if (prev_ldq_valid[other] && hash_bank(prev_ldq_addr[other]) == bank) continue;
        if (drain_busy_in(bank)) continue;
        // An accepted query that lost its read port holds the input queue for a few cycles
        if (cycle - last_conflict[p] <= 4) continue;
        fail($sformatf("ldq%0d_ready low with %0d results out and no read port conflict in bank %0d",
                       p, out_now[p], bank));
      end
    end
    prev_queue_load = queue_load;
    prev_outstanding[0] = out_now[0];
    prev_outstanding[1] = out_now[1];
  endtask

  task automatic collect_garbage();
    int keep[$];
    int oldest;
    oldest = cycle + 1;
    for (int p = 0; p < 2; p++) begin
      if (p == 0 && loads_in_flight0.size() != 0 && loads_in_flight0[0].query < oldest) oldest = loads_in_flight0[0].query;
      if (p == 1 && loads_in_flight1.size() != 0 && loads_in_flight1[0].query < oldest) oldest = loads_in_flight1[0].query;
    end
    foreach (active[k]) begin
      int id;
      id = active[k];
      if (stores[id].response == PENDING) begin
        keep.push_back(id);
      end else if (stores[id].response != ACCEPTED) begin
        if (stores[id].insert + INSERT_LATENCY >= oldest) keep.push_back(id);
      end else if (stores[id].drain >= 0) begin
        if (stores[id].drain >= oldest) keep.push_back(id);
      end else if (stores[id].kill >= 0) begin
        if (stores[id].kill >= oldest) keep.push_back(id);
      end else begin
        keep.push_back(id);
      end
    end
    active = keep;
  endtask

  task automatic save_history();
    prev_ldr_valid[0] = ldr0_valid;
    prev_ldr_ready[0] = ldr0_ready;
    prev_ldr_data[0] = ldr0_data;
    prev_ldr_mask[0] = ldr0_mask;
    prev_ldr_status[0] = ldr0_status;
    prev_ldr_tag[0] = ldr0_tag;
    prev_ldr_valid[1] = ldr1_valid;
    prev_ldr_ready[1] = ldr1_ready;
    prev_ldr_data[1] = ldr1_data;
    prev_ldr_mask[1] = ldr1_mask;
    prev_ldr_status[1] = ldr1_status;
    prev_ldr_tag[1] = ldr1_tag;
    prev_drain_valid = drain_valid;
    prev_drain_ready = drain_ready;
    prev_drain_addr = drain_addr;
    prev_drain_mask = drain_mask;
    prev_drain_data = drain_data;
    prev_drain_error = drain_error;
    prev_ldq_valid[0] = ldq0_valid;
    prev_ldq_ready[0] = ldq0_ready;
    prev_ldq_addr[0] = ldq0_addr;
    prev_ldq_mask[0] = ldq0_mask;
    prev_ldq_age[0] = ldq0_age;
    prev_ldq_tag[0] = ldq0_tag;
    prev_ldq_valid[1] = ldq1_valid;
    prev_ldq_ready[1] = ldq1_ready;
    prev_ldq_addr[1] = ldq1_addr;
    prev_ldq_mask[1] = ldq1_mask;
    prev_ldq_age[1] = ldq1_age;
    prev_ldq_tag[1] = ldq1_tag;
    prev_sti_valid = sti_valid;
    prev_sti_ready = sti_ready;
    prev_sti_addr = sti_addr;
    prev_sti_mask = sti_mask;
    prev_sti_age = sti_age;
    prev_std_valid = std_valid;
    prev_std_ready = std_ready;
    prev_std_handle = std_handle;
    prev_std_data = std_data;
    prev_commit_valid = commit_valid;
    prev_commit_ready = commit_ready;
    prev_commit_handle = commit_handle;
    prev_flush_valid = flush_valid;
    prev_flush_ready = flush_ready;
    prev_flush_age = flush_age;
  endtask

  // Cycle step at each core clock edge, on the values sampled there

  always @(posedge core_clk) begin
    cycle++;
    if (last_edge > 0.0) core_period = $realtime - last_edge;
    last_edge = $realtime;
    if (!core_rst_n) begin
      armed = 1;
      since_release = 0;
      moved_since_release = 0;
      check_reset_outputs();
      clear_state();
      clear_history();
    end else if (armed) begin
      since_release++;
      check_stability();
      check_readies();
      if ((ldq0_valid && ldq0_ready) || (ldq1_valid && ldq1_ready) || (sti_valid && sti_ready) ||
          (std_valid && std_ready) || (commit_valid && commit_ready) || (flush_valid && flush_ready))
        moved_since_release = 1;
      if (sti_valid && sti_ready) do_insert();
      if (commit_valid && commit_ready) do_commit();
      if (flush_valid && flush_ready) do_flush();
      if (drain_valid && drain_ready) do_drain();
      check_insert_response();
      if (std_valid && std_ready) do_data();
      if (ldq0_valid && ldq0_ready) do_query(0, ldq0_addr, ldq0_mask, ldq0_age, ldq0_tag);
      if (ldq1_valid && ldq1_ready) do_query(1, ldq1_addr, ldq1_mask, ldq1_age, ldq1_tag);
      if (ldr0_valid && ldr0_ready) check_result(0, ldr0_data, ldr0_mask, ldr0_status, ldr0_tag);
      if (ldr1_valid && ldr1_ready) check_result(1, ldr1_data, ldr1_mask, ldr1_status, ldr1_tag);
      if (cycle % 64 == 0) collect_garbage();
      save_history();
    end
  end

endmodule
