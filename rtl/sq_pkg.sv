// Widths, hash and age order shared by the top and the banks

package sq_pkg;

  localparam int ADDR_W = 49;
  localparam int AGE_W = 10;
  localparam int SEQ_W = 7;
  localparam int HANDLE_W = 12;
  localparam int PTAG_W = 8;
  localparam int FIDX_W = 5;
  localparam int SETS = 16;
  // ways a set; 3 to 6 are accepted, and 5 or 6 add a third macro row
  localparam int BANK_WAYS = 4;
  localparam int BANKS = 8;
  localparam int OVERFLOW_ENTRIES = 8;
  localparam int RESULT_CREDITS = 8;
  localparam int DRAIN_QUEUE_DEPTH = 32;
  localparam int DRAIN_SLOTS = 8;

  // load status codes
  localparam logic [2:0] ST_NOMATCH = 3'd0;
  localparam logic [2:0] ST_FORWARD = 3'd1;
  localparam logic [2:0] ST_PARTIAL = 3'd2;
  localparam logic [2:0] ST_NODATA = 3'd3;
  localparam logic [2:0] ST_RETRY = 3'd4;
  localparam logic [2:0] ST_ERROR = 3'd5;

  // insert status codes
  localparam logic [1:0] INS_ACCEPTED = 2'd0;
  localparam logic [1:0] INS_FULL = 2'd1;
  localparam logic [1:0] INS_FLUSHED = 2'd2;

  // drain read status codes
  localparam logic [2:0] DR_OK = 3'd0;
  localparam logic [2:0] DR_REPLAY = 3'd1;
  localparam logic [2:0] DR_STALE = 3'd2;
  localparam logic [2:0] DR_PARITY = 3'd3;

  // hash
  function automatic logic [2:0] hash_bank(input logic [ADDR_W-1:0] addr);
    return addr[2:0] ^ addr[9:7] ^ addr[16:14];
  endfunction

  function automatic logic [3:0] hash_set(input logic [ADDR_W-1:0] addr);
    return addr[6:3] ^ addr[13:10] ^ addr[20:17];
  endfunction

  function automatic logic [FIDX_W-1:0] hash_fidx(input logic [ADDR_W-1:0] addr);
    return addr[25:21] ^ addr[30:26];
  endfunction

  function automatic logic [PTAG_W-1:0] hash_ptag(input logic [ADDR_W-1:0] addr);
    return addr[38:31] ^ addr[46:39] ^ {6'b0, addr[48:47]};
  endfunction

  // store age older than the load age, modulo 1024 within a window of 511
  function automatic logic age_older(input logic [AGE_W-1:0] store_age, input logic [AGE_W-1:0] load_age);
    logic [AGE_W-1:0] distance;
    distance = load_age - store_age;
    return (distance != '0) && !distance[AGE_W-1];
  endfunction

  // killed by a flush: distance from the flush age of 1 to 512
  function automatic logic flush_kills(input logic [AGE_W-1:0] store_age, input logic [AGE_W-1:0] flush_age);
    logic [AGE_W-1:0] distance;
    distance = store_age - flush_age;
    return (distance != '0) && (!distance[AGE_W-1] || (distance[AGE_W-2:0] == '0));
  endfunction

  // first store younger than the second
  function automatic logic store_younger(input logic x_committed, input logic [SEQ_W-1:0] x_sequence,
                                         input logic [AGE_W-1:0] x_age, input logic y_committed,
                                         input logic [SEQ_W-1:0] y_sequence, input logic [AGE_W-1:0] y_age);
    logic [SEQ_W-1:0] sequence_distance;
    logic [AGE_W-1:0] age_distance;
    sequence_distance = x_sequence - y_sequence;
    age_distance = x_age - y_age;
    if (x_committed && y_committed) begin
      return (sequence_distance != '0) && !sequence_distance[SEQ_W-1];
    end
    if (x_committed != y_committed) begin
      return y_committed;
    end
    return (age_distance != '0) && !age_distance[AGE_W-1];
  endfunction

endpackage
