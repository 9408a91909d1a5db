// Splice-table lookup engine
//
// Each requester owns a context that holds its one request. Contexts are admitted one at a time
// through a bucket hazard check, then search the table: the first bucket's header, the entries of
// its tag-matching ways, and the second bucket only where the specification allows, with the
// stash probed on chip. Reads return in order and carry their continuation in a tag queue, so the
// next read of a search leaves one cycle after its header arrives; every write goes through one
// slow issue stage, and inserts through a separate placement unit.
module splice_lookup
  import synproxy_pkg::*;
#(
  parameter bit IPV6_ENABLE = 1'b0
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic [REQUESTERS-1:0]             request_valid,
  output logic [REQUESTERS-1:0]             request_ready,
  input  splice_request_t [REQUESTERS-1:0]  request,
  output logic [REQUESTERS-1:0]             response_valid,
  output splice_response_t                  response,
  output logic                              sram_request_valid,
  input  logic                              sram_request_ready,
  output sram_request_t                     sram_request,
  input  logic                              sram_response_valid,
  input  sram_response_t                    sram_response,
  input  logic                              sram_in_reset,
  output logic [LOOKUP_COUNTERS-1:0]        events
);

  // Geometry
  localparam int BUCKET_BITS = IPV6_ENABLE ? 16 : 17;
  localparam int WORD_BITS = SPLICE_ADDR_W - BUCKET_BITS;
  localparam int ENTRY_WORDS = IPV6_ENABLE ? 5 : 2;
  localparam int KEY_W = IPV6_ENABLE ? 288 : 96;
  localparam int CONTEXTS = REQUESTERS;
  localparam int CONTEXT_W = REQUESTER_W;

  // The search below reads and compares an entry in one pair read.
  if (ENTRY_WORDS != 2) begin : g_entry_words
    $error("splice_lookup: the %0d-word entries of the dual-stack table are not built yet", ENTRY_WORDS);
  end

  // Read sources besides the contexts
  localparam logic [CONTEXT_W-1:0] SOURCE_INSERT = 4'd12;
  localparam logic [CONTEXT_W-1:0] SOURCE_MAINTAIN = 4'd13;

  // Queues and limits
  localparam int TAG_DEPTH_LOG2 = 5;
  localparam int LOG_ENTRIES = 8;
  localparam int UPDATE_CYCLES_PER_ACCESS = 18;   // 90 MHz over 5 M update accesses a second
  localparam int UPDATE_BURST = 32;
  localparam int UPDATE_CAP = UPDATE_CYCLES_PER_ACCESS * UPDATE_BURST;

  typedef logic [BUCKET_BITS-1:0] bucket_t;
  typedef logic [SPLICE_ADDR_W-1:0] address_t;

  // Continuation of a read, returned with its response
  typedef struct packed {
    logic [CONTEXT_W-1:0] source;
    logic                 entry;      // entry pair, else a header
    logic                 second;     // second bucket
    logic                 full;       // insert or delete: second bucket whenever the first misses
    logic                 plain;      // OP_LOOKUP, answered by the fast path
    bucket_t              bucket;
    logic [TAG_W-1:0]     tag;
    logic [WAYS-1:0]      mask;       // tag-matching ways still to read
    logic [2:0]           way;        // way of this entry read
  } read_tag_t;

  typedef enum logic [2:0] {
    RESULT_NEXT_HEADER,
    RESULT_NEXT_ENTRY,
    RESULT_FOUND,
    RESULT_NOT_FOUND,
    RESULT_ERROR
  } result_kind_t;

  typedef struct packed {
    result_kind_t     kind;
    logic             second;
    logic [2:0]       way;
    logic [WAYS-1:0]  mask;
    logic [11:0]      field;
    logic [31:0]      offset;
  } result_t;

  typedef enum logic [3:0] {
    CONTEXT_IDLE,
    CONTEXT_NEW,
    CONTEXT_CHECK,
    CONTEXT_WAIT,
    CONTEXT_SEARCH,
    CONTEXT_STASH,
    CONTEXT_UPGRADE,
    CONTEXT_WRITE,
    CONTEXT_INSERT,
    CONTEXT_ANSWER
  } context_state_t;

  typedef enum logic [1:0] {
    DESCRIPTOR_READ_HEADER,
    DESCRIPTOR_READ_ENTRY,
    DESCRIPTOR_WRITE_HEADER
  } descriptor_kind_t;

  typedef struct packed {
    logic             valid;
    descriptor_kind_t kind;
    logic             second;
    logic [2:0]       way;
    logic [WAYS-1:0]  mask;
    logic [11:0]      field;
  } descriptor_t;

  typedef enum logic [1:0] {
    CHECK_ADMIT,
    CHECK_UPGRADE,
    CHECK_RESERVE
  } check_kind_t;

  typedef enum logic [2:0] {
    MAINTAIN_SWEEP,
    MAINTAIN_LOG,
    MAINTAIN_FENCE,
    MAINTAIN_FENCE_WAIT,
    MAINTAIN_READY
  } maintain_state_t;

  // Helpers
  function automatic bucket_t alternate(input bucket_t bucket, input logic [TAG_W-1:0] tag);
    logic [BUCKET_W-1:0] wide;
    wide = alternate_bucket(BUCKET_W'(bucket), tag);
    return wide[BUCKET_BITS-1:0];
  endfunction

  function automatic address_t header_address(input bucket_t bucket);
    return {bucket, WORD_BITS'(0)};
  endfunction

  function automatic address_t entry_address(input bucket_t bucket, input logic [2:0] way);
    return {bucket, WORD_BITS'(1 + ENTRY_WORDS * int'(way))};
  endfunction

  function automatic logic [2:0] lowest_way(input logic [WAYS-1:0] mask);
    logic [2:0] way = 3'd0;
    for (int w = WAYS - 1; w >= 0; w--)
      if (mask[w]) way = 3'(w);
    return way;
  endfunction

  function automatic logic [KEY_W-1:0] request_key(input tuple_t tuple);
    if (IPV6_ENABLE) return KEY_W'(tuple);
    return KEY_W'({tuple.client_addr[31:0], tuple.server_addr[31:0], tuple.client_port, tuple.server_port});
  endfunction

  function automatic logic [1:0] close_bits(input splice_op_t op, input logic server);
    if (op == OP_LOOKUP_RST) return 2'b11;
    if (op == OP_LOOKUP_FIN) return server ? 2'b10 : 2'b01;
    return 2'b00;
  endfunction

  // One search step on a header or an entry pair
  function automatic result_t analyse(input logic entry, input logic second, input logic full,
                                      input logic [TAG_W-1:0] tag, input logic [WAYS-1:0] mask,
                                      input logic [2:0] way, input logic [63:0] word0, input logic [63:0] word1,
                                      input logic [KEY_W-1:0] key, input logic [63:0] header);
    result_t result;
    logic [WAYS-1:0] match;
    result = '0;
    result.second = second;
    result.way = way;
    result.field = header[12 * way +: 12];
    result.offset = word1[31:0];
    if (!entry) begin
      for (int w = 0; w < WAYS; w++)
        match[w] = word0[12 * w + 11] && word0[12 * w + 4 +: TAG_W] == tag;
      if (match != '0) begin
        result.kind = RESULT_NEXT_ENTRY;
        result.way = lowest_way(match);
        result.mask = match & ~(WAYS'(1) << lowest_way(match));
      end else if (!second) begin
        result.kind = RESULT_NEXT_HEADER;
        result.second = 1'b1;
      end else begin
        result.kind = RESULT_NOT_FOUND;
      end
    end else begin
      if (KEY_W'({word0, word1[63:32]}) == key) begin
        result.kind = RESULT_FOUND;
      end else if (mask != '0) begin
        result.kind = RESULT_NEXT_ENTRY;
        result.way = lowest_way(mask);
        result.mask = mask & ~(WAYS'(1) << lowest_way(mask));
      end else if (!second && full) begin
        result.kind = RESULT_NEXT_HEADER;
        result.second = 1'b1;
      end else begin
        result.kind = RESULT_NOT_FOUND;
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Context registers

  context_state_t state [CONTEXTS];
  splice_op_t context_op [CONTEXTS];
  logic [CONTEXTS-1:0] from_server;
  bucket_t first_bucket [CONTEXTS];
  bucket_t second_bucket [CONTEXTS];
  logic [TAG_W-1:0] context_tag [CONTEXTS];
  logic [31:0] context_offset [CONTEXTS];
  logic [KEY_W-1:0] context_key [CONTEXTS];
  descriptor_t descriptor [CONTEXTS];
  splice_status_t answer_status [CONTEXTS];
  logic [1:0] answer_close [CONTEXTS];
  logic [CONTEXTS-1:0] answer_zero;
  logic [CONTEXTS-1:0] admitted;
  logic [CONTEXTS-1:0] writer;
  logic [CONTEXTS-1:0] drop;
  logic [CONTEXTS-1:0] checking;
  logic [CONTEXTS-1:0] older [CONTEXTS];   // older[j][k]: request j arrived before request k

  logic engine_ready;
  logic [CONTEXTS-1:0] idle, waiting, is_writer_op, is_insert_op, is_update_op, accept;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      idle[k] = state[k] == CONTEXT_IDLE;
      waiting[k] = state[k] == CONTEXT_NEW || state[k] == CONTEXT_WAIT;
      is_writer_op[k] = context_op[k] != OP_LOOKUP;
      is_insert_op[k] = context_op[k] == OP_INSERT;
      is_update_op[k] = context_op[k] == OP_INSERT || context_op[k] == OP_DELETE;
    end
  end

  assign request_ready = engine_ready && !sram_in_reset && !reset ? idle : '0;
  assign accept = request_valid & request_ready;

  always_ff @(posedge clk) begin
    for (int k = 0; k < CONTEXTS; k++) begin
      if (accept[k]) begin
        context_op[k] <= request[k].op;
        from_server[k] <= request[k].from_server;
        first_bucket[k] <= request[k].bucket[BUCKET_BITS-1:0];
        second_bucket[k] <= alternate(request[k].bucket[BUCKET_BITS-1:0], request[k].tag);
        context_tag[k] <= request[k].tag;
        context_key[k] <= request_key(request[k].tuple);
      end
    end
  end

  // Arrival order, for fairness between conflicting requests
  always_ff @(posedge clk) begin
    for (int j = 0; j < CONTEXTS; j++)
      for (int k = 0; k < CONTEXTS; k++)
        if (accept[k]) older[j][k] <= !idle[j] && !accept[j];
        else if (accept[j]) older[j][k] <= 1'b0;
  end

  // ---------------------------------------------------------------------------------------------
  // Admission: pick (A1), compare against every context (A2), decide (A3)

  logic a2_valid;
  logic [CONTEXTS-1:0] a2_onehot;
  check_kind_t a2_kind;
  logic a2_spec;
  bucket_t a2_first, a2_second;
  logic [TAG_W-1:0] a2_tag;
  logic a2_writer, a2_insert, a2_update;
  logic [CONTEXT_W-1:0] a2_source;

  logic a3_valid;
  logic [CONTEXTS-1:0] a3_onehot;
  check_kind_t a3_kind;
  logic [CONTEXTS-1:0] a3_share;
  logic [CONTEXTS-1:0] a3_older;
  logic a3_reserve_share;
  logic a3_stash;
  logic a3_spec;
  logic a3_writer, a3_insert, a3_update;
  bucket_t a3_first, a3_second;
  logic [TAG_W-1:0] a3_tag;
  logic [CONTEXT_W-1:0] a3_source;
  logic a3_blocked;

  logic unit_reserve_request, unit_reserve_active, reserve_checking;
  bucket_t unit_reserve_bucket;
  logic token_negative;
  logic p2_load;
  logic stash_query_match;

  logic [CONTEXTS-1:0] pick_new_request, pick_other_request;
  logic [CONTEXTS:0] pick_other_grant;
  logic pick_allowed, pick_new, pick_other, pick_reserve;
  logic [CONTEXTS-1:0] pick_onehot;
  logic [CONTEXTS-1:0] pick_new_q;
  logic [CONTEXTS-1:0] new_pointer, new_candidates, new_masked, new_grant;
  bucket_t pick_first, pick_second;
  logic [TAG_W-1:0] pick_tag;
  logic pick_writer, pick_insert, pick_update, pick_plain, pick_drop;
  logic [CONTEXT_W-1:0] pick_source;
  logic p2_want;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      pick_new_request[k] = state[k] == CONTEXT_NEW;
      pick_other_request[k] = state[k] == CONTEXT_WAIT || (state[k] == CONTEXT_UPGRADE && !checking[k]);
    end
  end

  assign pick_allowed = !a2_valid && !sram_in_reset && !reset;

  // New requests are arbitrated one edge ahead, among those just accepted and those still new,
  // so the header read of the request picked can leave in the pick cycle itself.
  assign new_candidates = (pick_new_request & ~pick_onehot) | accept;
  assign new_masked = new_candidates & new_pointer;
  assign new_grant = new_masked != '0 ? new_masked & (~new_masked + 1'b1)
                                      : new_candidates & (~new_candidates + 1'b1);

  always_ff @(posedge clk) begin
    if (reset || sram_in_reset) begin
      pick_new_q <= '0;
      new_pointer <= '1;
    end else begin
      pick_new_q <= pick_new || pick_other ? '0 : new_grant;
      if (pick_new) new_pointer <= ~((pick_onehot << 1) - 1'b1);
    end
  end

  splice_round_robin #(.N(CONTEXTS + 1)) other_arbiter (
    .clk, .reset,
    .request({unit_reserve_request && !reserve_checking, pick_other_request}),
    .advance(pick_other),
    .grant(pick_other_grant)
  );

  assign pick_new = pick_allowed && (pick_new_q & pick_new_request) != '0;
  assign pick_other = pick_allowed && !pick_new && pick_other_grant != '0;
  assign pick_reserve = pick_other && pick_other_grant[CONTEXTS];
  assign pick_onehot = pick_new ? pick_new_q & pick_new_request : pick_other ? pick_other_grant[CONTEXTS-1:0] : '0;

  always_comb begin
    pick_first = pick_reserve ? unit_reserve_bucket : '0;
    pick_second = pick_reserve ? unit_reserve_bucket : '0;
    pick_tag = '0;
    pick_writer = pick_reserve;
    pick_insert = 1'b0;
    pick_update = 1'b0;
    pick_plain = 1'b0;
    pick_drop = 1'b0;
    pick_source = SOURCE_INSERT;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (pick_onehot[k]) begin
        pick_first = first_bucket[k];
        pick_second = second_bucket[k];
        pick_tag = context_tag[k];
        pick_writer = is_writer_op[k] || state[k] == CONTEXT_UPGRADE;
        pick_insert = is_insert_op[k];
        pick_update = is_update_op[k];
        pick_plain = context_op[k] == OP_LOOKUP;
        pick_drop = drop[k];
        pick_source = CONTEXT_W'(k);
      end
    end
  end

  // The header read of a new request leaves before its admission is decided, and its response
  // is dropped if the admission refuses it. A context with a dropped read still out does not
  // speculate again, so a context never has two dropped reads outstanding.
  assign p2_want = pick_new && !pick_drop;

  always_ff @(posedge clk) begin
    if (reset || sram_in_reset) begin
      a2_valid <= 1'b0;
      reserve_checking <= 1'b0;
    end else begin
      a2_valid <= pick_new || pick_other;
      if (pick_reserve) reserve_checking <= 1'b1;
      else if (a3_valid && a3_kind == CHECK_RESERVE) reserve_checking <= 1'b0;
    end

    a2_onehot <= pick_onehot;
    a2_spec <= p2_load;
    a2_kind <= CHECK_ADMIT;
    if (pick_reserve) begin
      a2_kind <= CHECK_RESERVE;
    end else begin
      for (int k = 0; k < CONTEXTS; k++)
        if (pick_onehot[k] && state[k] == CONTEXT_UPGRADE) a2_kind <= CHECK_UPGRADE;
    end
    a2_first <= pick_first;
    a2_second <= pick_second;
    a2_tag <= pick_tag;
    a2_writer <= pick_writer;
    a2_insert <= pick_insert;
    a2_update <= pick_update;
    a2_source <= pick_source;
  end

  // A2: shared buckets with every context, the relocation target and the stash
  always_ff @(posedge clk) begin
    if (reset || sram_in_reset) begin
      a3_valid <= 1'b0;
    end else begin
      a3_valid <= a2_valid;
    end
    a3_onehot <= a2_onehot;
    a3_kind <= a2_kind;
    for (int j = 0; j < CONTEXTS; j++) begin
      a3_share[j] <= a2_first == first_bucket[j] || a2_first == second_bucket[j] ||
                     a2_second == first_bucket[j] || a2_second == second_bucket[j];
      a3_older[j] <= |(older[j] & a2_onehot);
    end
    a3_reserve_share <= unit_reserve_active && (a2_first == unit_reserve_bucket || a2_second == unit_reserve_bucket);
    a3_stash <= stash_query_match;
    a3_spec <= a2_spec;
    a3_writer <= a2_writer;
    a3_insert <= a2_insert;
    a3_update <= a2_update;
    a3_first <= a2_first;
    a3_second <= a2_second;
    a3_tag <= a2_tag;
    a3_source <= a2_source;
  end

  // A3: a writer excludes every holder of its buckets, and a request waits behind an older
  // conflicting one. Only one insert runs at a time, and updates wait for the update cap.
  logic [CONTEXTS-1:0] blocked_by;

  always_comb begin
    for (int j = 0; j < CONTEXTS; j++) begin
      unique case (a3_kind)
        CHECK_ADMIT:
          blocked_by[j] = !a3_onehot[j] &&
                          ((a3_share[j] && (a3_writer || (admitted[j] ? writer[j] : is_writer_op[j]))) ||
                           (a3_insert && is_insert_op[j])) &&
                          (admitted[j] || (waiting[j] && a3_older[j]));
        CHECK_UPGRADE:
          blocked_by[j] = !a3_onehot[j] && a3_share[j] && admitted[j];
        default:
          blocked_by[j] = a3_share[j] && admitted[j];
      endcase
    end
    a3_blocked = blocked_by != '0 ||
                 (a3_kind != CHECK_RESERVE && a3_reserve_share) ||
                 (a3_kind == CHECK_ADMIT && a3_update && token_negative);
  end

  // ---------------------------------------------------------------------------------------------
  // Update cap: a token bucket in core cycles, charged for every access of an insert or delete

  logic signed [12:0] token_balance;
  logic [1:0] token_charge_words;

  assign token_negative = token_balance < 0;

  logic signed [12:0] token_next;
  assign token_next = token_balance + 13'sd1 - 13'(UPDATE_CYCLES_PER_ACCESS * int'(token_charge_words));

  always_ff @(posedge clk) begin
    if (reset) token_balance <= 13'(UPDATE_CAP);
    else token_balance <= token_next > 13'(UPDATE_CAP) ? 13'(UPDATE_CAP) : token_next;
  end

  // ---------------------------------------------------------------------------------------------
  // Stash and port B, the shared read of a context's tuple

  logic stash_active;
  logic [CONTEXT_W-1:0] stash_context;
  logic stash_probe_start, stash_probe_busy, stash_probe_done, stash_probe_hit;
  logic [31:0] stash_answer_offset;
  logic [1:0] stash_answer_close;
  logic stash_key_request;
  logic unit_key_request;
  logic key_grant_unit, key_grant_stash;
  logic [CONTEXT_W-1:0] insert_context;
  logic [CONTEXT_W-1:0] key_select;
  logic [KEY_W-1:0] key_selected;
  read_tag_t tag_head;
  logic head_update;
  read_tag_t tag_head_next;

  logic unit_stash_valid, unit_stash_done, unit_stash_placed;
  bucket_t unit_stash_bucket;
  logic [TAG_W-1:0] unit_stash_tag;
  logic [KEY_W-1:0] unit_stash_key;
  logic [31:0] unit_stash_offset;

  // The tuple read serves the head of the tag queue whenever the head changes, port B otherwise.
  assign key_grant_unit = !head_update && unit_key_request;
  assign key_grant_stash = !head_update && !unit_key_request && stash_key_request;
  assign key_select = head_update ? tag_head_next.source : unit_key_request ? insert_context : stash_context;

  always_comb begin
    key_selected = '0;
    for (int k = 0; k < CONTEXTS; k++)
      if (key_select == CONTEXT_W'(k)) key_selected = context_key[k];
  end

  logic [CONTEXTS-1:0] stash_waiting;
  logic [CONTEXT_W-1:0] stash_next;

  always_comb begin
    stash_next = '0;
    for (int k = CONTEXTS - 1; k >= 0; k--) begin
      stash_waiting[k] = state[k] == CONTEXT_STASH;
      if (stash_waiting[k]) stash_next = CONTEXT_W'(k);
    end
  end

  logic stash_probe_start_sent;
  assign stash_key_request = stash_active && !stash_probe_busy && !stash_probe_start_sent;

  always_ff @(posedge clk) begin
    stash_probe_start <= 1'b0;
    if (reset || sram_in_reset) begin
      stash_active <= 1'b0;
      stash_probe_start_sent <= 1'b0;
    end else if (!stash_active) begin
      if (stash_waiting != '0) begin
        stash_active <= 1'b1;
        stash_context <= stash_next;
        stash_probe_start_sent <= 1'b0;
      end
    end else if (key_grant_stash) begin
      stash_probe_start <= 1'b1;
      stash_probe_start_sent <= 1'b1;
    end else if (stash_probe_done) begin
      stash_active <= 1'b0;
    end
  end

  logic [KEY_W-1:0] stash_probe_key;
  splice_op_t stash_probe_op;
  logic stash_probe_from_server;
  bucket_t stash_probe_bucket;
  logic [TAG_W-1:0] stash_probe_tag;
  logic [31:0] stash_probe_offset;

  always_ff @(posedge clk) begin
    if (key_grant_stash) begin
      stash_probe_key <= key_selected;
      stash_probe_op <= context_op[stash_context];
      stash_probe_from_server <= from_server[stash_context];
      stash_probe_bucket <= first_bucket[stash_context];
      stash_probe_tag <= context_tag[stash_context];
      stash_probe_offset <= context_offset[stash_context];
    end
  end

  splice_stash #(.BUCKET_BITS(BUCKET_BITS), .KEY_W(KEY_W)) stash (
    .clk, .reset, .flush(sram_in_reset),
    .query_bucket(a2_first), .query_tag(a2_tag), .query_match(stash_query_match),
    .probe_start(stash_probe_start), .probe_op(stash_probe_op), .probe_from_server(stash_probe_from_server),
    .probe_bucket(stash_probe_bucket), .probe_tag(stash_probe_tag), .probe_key(stash_probe_key),
    .probe_offset(stash_probe_offset),
    .probe_busy(stash_probe_busy), .probe_done(stash_probe_done), .probe_hit(stash_probe_hit),
    .probe_answer_offset(stash_answer_offset), .probe_answer_close(stash_answer_close),
    .insert_valid(unit_stash_valid), .insert_bucket(unit_stash_bucket), .insert_tag(unit_stash_tag),
    .insert_key(unit_stash_key), .insert_offset(unit_stash_offset),
    .insert_done(unit_stash_done), .insert_placed(unit_stash_placed)
  );

  // ---------------------------------------------------------------------------------------------
  // Insert placement unit

  logic insert_active;
  bucket_t insert_first, insert_second;
  logic [TAG_W-1:0] insert_tag;
  logic unit_claim, unit_start, unit_start_found, unit_start_second;
  logic [2:0] unit_start_way;
  logic unit_header_valid, unit_header_second;
  logic [63:0] unit_header;
  logic unit_response_valid, unit_response_uncorrectable;
  logic [127:0] unit_response_data;
  logic unit_issue_valid, unit_issue_write, unit_issue_pair, unit_issue_first, unit_issue_last;
  logic unit_issue_other_valid, unit_issue_taken, unit_written;
  address_t unit_issue_address;
  logic [127:0] unit_issue_data;
  bucket_t unit_issue_bucket, unit_issue_other_bucket;
  logic unit_done, unit_relocated, unit_stashed;
  splice_status_t unit_done_status;
  logic reserve_granted;

  assign insert_active = (admitted & is_insert_op) != '0;
  assign unit_claim = a3_valid && a3_kind == CHECK_ADMIT && !a3_blocked && a3_insert;
  assign reserve_granted = a3_valid && a3_kind == CHECK_RESERVE && !a3_blocked;

  always_ff @(posedge clk) begin
    if (unit_claim) begin
      insert_context <= a3_source;
      insert_first <= a3_first;
      insert_second <= a3_second;
      insert_tag <= a3_tag;
    end
  end

  splice_insert #(
    .BUCKET_BITS(BUCKET_BITS), .WORD_BITS(WORD_BITS), .ENTRY_WORDS(ENTRY_WORDS), .KEY_W(KEY_W)
  ) insert_unit (
    .clk, .reset, .flush(sram_in_reset),
    .claim(unit_claim), .start(unit_start), .start_found(unit_start_found),
    .start_second(unit_start_second), .start_way(unit_start_way),
    .first_bucket(insert_first), .second_bucket(insert_second), .tag(insert_tag),
    .header_valid(unit_header_valid), .header_second(unit_header_second), .header(unit_header),
    .key_request(unit_key_request), .key_grant(key_grant_unit), .key(key_selected),
    .offset(context_offset[insert_context]),
    .reserve_request(unit_reserve_request), .reserve_active(unit_reserve_active),
    .reserve_bucket(unit_reserve_bucket), .reserve_granted(reserve_granted),
    .issue_valid(unit_issue_valid), .issue_write(unit_issue_write), .issue_pair(unit_issue_pair),
    .issue_address(unit_issue_address), .issue_data(unit_issue_data), .issue_first(unit_issue_first),
    .issue_last(unit_issue_last), .issue_other_valid(unit_issue_other_valid),
    .issue_bucket(unit_issue_bucket), .issue_other_bucket(unit_issue_other_bucket),
    .issue_taken(unit_issue_taken), .written(unit_written),
    .response_valid(unit_response_valid), .response_data(unit_response_data),
    .response_uncorrectable(unit_response_uncorrectable),
    .stash_valid(unit_stash_valid), .stash_bucket(unit_stash_bucket), .stash_tag(unit_stash_tag),
    .stash_key(unit_stash_key), .stash_offset(unit_stash_offset),
    .stash_done(unit_stash_done), .stash_placed(unit_stash_placed),
    .done(unit_done), .done_status(unit_done_status), .relocated(unit_relocated), .stashed(unit_stashed)
  );

  // ---------------------------------------------------------------------------------------------
  // Write log: buckets written and not yet known to be in the SRAM, invalidated after an sram reset

  logic [LOG_ENTRIES-1:0] log_valid, log_pinned, log_cleaned;
  logic [CONTEXT_W-1:0] log_owner [LOG_ENTRIES];
  bucket_t log_bucket [LOG_ENTRIES];
  logic [6:0] log_sequence [LOG_ENTRIES];
  logic [6:0] reads_issued, reads_returned;
  logic [6:0] reads_in_flight;
  logic log_room;
  logic [2:0] log_free_first, log_free_second;
  logic [3:0] log_free_count;

  assign reads_in_flight = reads_issued - reads_returned;

  always_comb begin
    log_free_first = '0;
    log_free_second = '0;
    log_free_count = '0;
    for (int e = LOG_ENTRIES - 1; e >= 0; e--) begin
      if (!log_valid[e]) begin
        log_free_second = log_free_first;
        log_free_first = 3'(e);
        log_free_count = log_free_count + 4'd1;
      end
    end
    log_room = log_free_count >= 4'd2;
  end

  // ---------------------------------------------------------------------------------------------
  // Slow issue stage (I1): context descriptors, the insert unit and maintenance

  logic i1_valid;
  logic i1_write, i1_pair, i1_last, i1_update;
  address_t i1_address;
  logic [127:0] i1_data;
  read_tag_t i1_tag;
  logic [CONTEXT_W-1:0] i1_source;
  logic i1_ready;
  logic p3_load;

  logic maintain_request_valid, maintain_request_write;
  bucket_t maintain_request_bucket;
  logic maintain_taken;

  logic [CONTEXTS-1:0] slow_request;
  logic [CONTEXTS+1:0] slow_grant;
  logic slow_take;
  logic [CONTEXTS-1:0] slow_take_context;
  logic [CONTEXT_W-1:0] slow_index;
  logic [63:0] header_copy_b;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++)
      slow_request[k] = descriptor[k].valid &&
                        (descriptor[k].kind != DESCRIPTOR_WRITE_HEADER || log_room);
  end

  assign i1_ready = !i1_valid || p3_load;

  splice_round_robin #(.N(CONTEXTS + 2)) slow_arbiter (
    .clk, .reset,
    .request({maintain_request_valid, unit_issue_valid && (!unit_issue_first || log_room), slow_request}),
    .advance(slow_take),
    .grant(slow_grant)
  );

  assign slow_take = i1_ready && slow_grant != '0 && !sram_in_reset;
  assign slow_take_context = slow_take ? slow_grant[CONTEXTS-1:0] : '0;
  assign unit_issue_taken = slow_take && slow_grant[CONTEXTS];
  assign maintain_taken = slow_take && slow_grant[CONTEXTS+1];

  always_comb begin
    slow_index = '0;
    for (int k = 0; k < CONTEXTS; k++)
      if (slow_grant[k]) slow_index = CONTEXT_W'(k);
  end

  // Header copies: A for the response path, B for the slow issue stage
  logic [63:0] header_copy_a [16];
  logic [63:0] header_copy_b_ram [16];
  logic header_write;
  logic [CONTEXT_W-1:0] header_write_index;
  logic [63:0] header_write_data;

  always_ff @(posedge clk) begin
    if (header_write) begin
      header_copy_a[header_write_index] <= header_write_data;
      header_copy_b_ram[header_write_index] <= header_write_data;
    end
  end

  assign header_copy_b = header_copy_b_ram[slow_index];

  always_ff @(posedge clk) begin
    if (reset || sram_in_reset) begin
      i1_valid <= 1'b0;
    end else if (slow_take) begin
      i1_valid <= 1'b1;
      i1_data <= '0;
      i1_pair <= 1'b0;
      i1_last <= 1'b0;
      i1_update <= 1'b0;
      i1_tag <= '0;
      if (slow_grant[CONTEXTS+1]) begin
        i1_source <= SOURCE_MAINTAIN;
        i1_write <= maintain_request_write;
        i1_address <= header_address(maintain_request_bucket);
        i1_tag.source <= SOURCE_MAINTAIN;
      end else if (slow_grant[CONTEXTS]) begin
        i1_source <= SOURCE_INSERT;
        i1_write <= unit_issue_write;
        i1_pair <= unit_issue_pair;
        i1_address <= unit_issue_address;
        i1_data <= unit_issue_data;
        i1_last <= unit_issue_last;
        i1_update <= 1'b1;
        i1_tag.source <= SOURCE_INSERT;
      end else begin
        i1_source <= slow_index;
        i1_update <= is_update_op[slow_index];
        for (int k = 0; k < CONTEXTS; k++) begin
          if (slow_grant[k]) begin
            i1_tag.source <= CONTEXT_W'(k);
            i1_tag.entry <= descriptor[k].kind == DESCRIPTOR_READ_ENTRY;
            i1_tag.second <= descriptor[k].second;
            i1_tag.full <= is_update_op[k];
            i1_tag.plain <= context_op[k] == OP_LOOKUP;
            i1_tag.bucket <= descriptor[k].second ? second_bucket[k] : first_bucket[k];
            i1_tag.tag <= context_tag[k];
            i1_tag.mask <= descriptor[k].mask;
            i1_tag.way <= descriptor[k].way;
            i1_write <= descriptor[k].kind == DESCRIPTOR_WRITE_HEADER;
            i1_last <= descriptor[k].kind == DESCRIPTOR_WRITE_HEADER;
            unique case (descriptor[k].kind)
              DESCRIPTOR_READ_ENTRY: begin
                i1_pair <= 1'b1;
                i1_address <= entry_address(descriptor[k].second ? second_bucket[k] : first_bucket[k],
                                            descriptor[k].way);
              end
              DESCRIPTOR_WRITE_HEADER: begin
                i1_address <= header_address(descriptor[k].second ? second_bucket[k] : first_bucket[k]);
                i1_data[63:0] <= header_copy_b;
                i1_data[12 * descriptor[k].way +: 12] <= descriptor[k].field;
              end
              default: begin
                i1_address <= header_address(descriptor[k].second ? second_bucket[k] : first_bucket[k]);
              end
            endcase
          end
        end
      end
    end else if (p3_load) begin
      i1_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Output register and read tag queue. The output register is the single point that orders
  // every access: a writer releases its buckets in the cycle its last write is loaded here.

  logic out_valid;
  sram_request_t out_request;
  logic out_free;
  logic p1_possible, p1_want, p1_load;
  address_t p1_address;
  logic p1_pair;
  read_tag_t p1_tag;
  logic push_read;
  read_tag_t push_tag;
  logic [71:0] encoded_word0, encoded_word1;

  // Priority: the next read of a search, the slow stage, then a new request's header read
  assign out_free = !out_valid || sram_request_ready;
  assign p1_load = p1_want && out_free;
  assign p3_load = i1_valid && out_free && !p1_possible && !sram_in_reset;
  assign p2_load = p2_want && out_free && !p1_possible && !i1_valid && !sram_in_reset;

  assign sram_request_valid = out_valid;
  assign sram_request = out_request;

  always_ff @(posedge clk) begin
    if (reset || sram_in_reset) begin
      out_valid <= 1'b0;
    end else if (p1_load) begin
      out_valid <= 1'b1;
      out_request <= '{write: 1'b0, pair: p1_pair, address: p1_address, data: '0};
    end else if (p3_load) begin
      out_valid <= 1'b1;
      out_request <= '{write: i1_write, pair: i1_pair, address: i1_address,
                       data: {encoded_word1, encoded_word0}};
    end else if (p2_load) begin
      out_valid <= 1'b1;
      out_request <= '{write: 1'b0, pair: 1'b0, address: header_address(pick_first), data: '0};
    end else if (sram_request_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_comb begin
    push_read = 1'b0;
    push_tag = p1_tag;
    token_charge_words = 2'd0;
    if (p1_load) begin
      push_read = 1'b1;
      if (p1_tag.full) token_charge_words = p1_pair ? 2'd2 : 2'd1;
    end else if (p3_load) begin
      push_read = !i1_write;
      push_tag = i1_tag;
      if (i1_update) token_charge_words = i1_pair ? 2'd2 : 2'd1;
    end else if (p2_load) begin
      push_read = 1'b1;
      push_tag = '{source: pick_source, entry: 1'b0, second: 1'b0, full: pick_update, plain: pick_plain,
                   bucket: pick_first, tag: pick_tag, mask: '0, way: '0};
      if (pick_update) token_charge_words = 2'd1;
    end
  end

  // Tag queue, with the head held in a register, and the tuple of the head's context fetched
  // whenever the head changes
  read_tag_t tag_memory [2 ** TAG_DEPTH_LOG2];
  logic [TAG_DEPTH_LOG2-1:0] tag_write_pointer, tag_read_pointer, tag_next_read;
  logic tag_pop;
  logic [KEY_W-1:0] head_key;

  assign tag_pop = sram_response_valid && reads_in_flight != '0 && !sram_in_reset;
  assign tag_next_read = tag_read_pointer + TAG_DEPTH_LOG2'(tag_pop);
  assign tag_head_next = push_read && tag_write_pointer == tag_next_read ? push_tag : tag_memory[tag_next_read];
  assign head_update = tag_pop || (push_read && reads_in_flight == '0);

  always_ff @(posedge clk) begin
    if (push_read) tag_memory[tag_write_pointer] <= push_tag;
  end

  always_ff @(posedge clk) begin
    if (reset || sram_in_reset) begin
      tag_write_pointer <= '0;
      tag_read_pointer <= '0;
      reads_issued <= '0;
      reads_returned <= '0;
    end else begin
      if (push_read) begin
        tag_write_pointer <= tag_write_pointer + 1'b1;
        reads_issued <= reads_issued + 1'b1;
      end
      if (tag_pop) begin
        tag_read_pointer <= tag_next_read;
        reads_returned <= reads_returned + 1'b1;
      end
    end
    tag_head <= tag_head_next;
    if (head_update) head_key <= key_selected;
  end

  // ---------------------------------------------------------------------------------------------
  // Response path. The fast path works on the controller's response register directly: the next
  // read of a search and the answer of a plain lookup leave in the cycle the response arrives.
  // The registered stages behind it correct single-bit errors (R1) and hand every result the
  // fast path did not finish to its context (R2).

  logic [CONTEXTS-1:0] drop_clear_now;
  logic [CONTEXTS-1:0] searching;
  logic response_context, response_drop, response_live;
  logic [63:0] response_header;
  logic clean0, clean1, response_clean;
  logic [63:0] corrected0, corrected1;
  logic corrected_flag0, corrected_flag1, uncorrectable0, uncorrectable1;
  result_t result_now;
  logic fast_answer;
  splice_response_t fast_response;

  always_comb begin
    drop_clear_now = '0;
    if (tag_pop && tag_head.source < CONTEXT_W'(CONTEXTS)) drop_clear_now[tag_head.source] = 1'b1;
    for (int k = 0; k < CONTEXTS; k++) searching[k] = state[k] == CONTEXT_SEARCH;
  end

  assign response_context = tag_head.source < CONTEXT_W'(CONTEXTS);
  assign response_drop = (drop & drop_clear_now) != '0;
  assign response_live = tag_pop && response_context && !response_drop && (searching & drop_clear_now) != '0;
  assign response_header = header_copy_a[tag_head.source];

  secded_72_64 #(.REGISTERED(1'b1)) code0 (
    .clk, .encode_data(i1_data[63:0]), .encode_word(encoded_word0),
    .decode_word(sram_response.data[71:0]), .decode_clean(clean0), .decode_data(corrected0),
    .decode_corrected(corrected_flag0), .decode_uncorrectable(uncorrectable0)
  );

  secded_72_64 #(.REGISTERED(1'b1)) code1 (
    .clk, .encode_data(i1_data[127:64]), .encode_word(encoded_word1),
    .decode_word(sram_response.data[143:72]), .decode_clean(clean1), .decode_data(corrected1),
    .decode_corrected(corrected_flag1), .decode_uncorrectable(uncorrectable1)
  );

  assign response_clean = clean0 && (clean1 || !tag_head.entry) && !sram_response.error;
  assign result_now = analyse(tag_head.entry, tag_head.second, tag_head.full, tag_head.tag, tag_head.mask,
                              tag_head.way, sram_response.data[63:0], sram_response.data[135:72], head_key,
                              response_header);

  // The next read leaves from a header before its check bits are known; it is dropped when they
  // were not clean.
  assign p1_possible = sram_response_valid && !tag_head.entry && response_context;
  assign p1_want = response_live && !tag_head.entry &&
                   (result_now.kind == RESULT_NEXT_HEADER || result_now.kind == RESULT_NEXT_ENTRY);
  assign p1_address = result_now.kind == RESULT_NEXT_HEADER ? header_address(alternate(tag_head.bucket, tag_head.tag))
                                                            : entry_address(tag_head.bucket, result_now.way);
  assign p1_pair = result_now.kind == RESULT_NEXT_ENTRY;
  assign p1_tag = '{source: tag_head.source, entry: result_now.kind == RESULT_NEXT_ENTRY,
                    second: result_now.second, full: tag_head.full, plain: tag_head.plain,
                    bucket: result_now.kind == RESULT_NEXT_HEADER ? alternate(tag_head.bucket, tag_head.tag)
                                                                  : tag_head.bucket,
                    tag: tag_head.tag, mask: result_now.mask, way: result_now.way};

  // A plain lookup that ends without a write is answered here.
  assign fast_answer = response_live && response_clean && tag_head.plain &&
                       (result_now.kind == RESULT_NOT_FOUND ||
                        (result_now.kind == RESULT_FOUND && result_now.field[3:2] == 2'b00));
  assign fast_response = result_now.kind == RESULT_FOUND ?
                         '{status: STATUS_HIT, offset: result_now.offset, close: result_now.field[1:0]} :
                         '{status: STATUS_MISS, offset: 32'd0, close: 2'b00};

  // R1: corrected words
  logic r1_valid, r1_context, r1_unit, r1_maintain, r1_clean, r1_handled, r1_p1_loaded, r1_error;
  /* verilator lint_off UNUSEDSIGNAL */
  read_tag_t r1_tag;  // the bucket is no longer needed after the fast path
  /* verilator lint_on UNUSEDSIGNAL */
  result_t r1_result;
  logic [KEY_W-1:0] r1_key;
  logic [63:0] r1_header;
  logic r1_uncorrectable;
  logic [1:0] r1_corrected_words;

  always_ff @(posedge clk) begin
    r1_valid <= tag_pop && !response_drop;
    r1_context <= response_live;
    r1_unit <= tag_pop && tag_head.source == SOURCE_INSERT;
    r1_maintain <= tag_pop && tag_head.source == SOURCE_MAINTAIN;
    r1_tag <= tag_head;
    r1_result <= result_now;
    r1_clean <= response_clean;
    r1_handled <= response_clean && (fast_answer || p1_load);
    r1_p1_loaded <= p1_load;
    r1_error <= sram_response.error;
    r1_key <= head_key;
    r1_header <= response_header;
  end

  assign r1_uncorrectable = r1_error || uncorrectable0 || (r1_tag.entry && uncorrectable1);
  assign r1_corrected_words = r1_valid && !r1_maintain ?
                              2'(corrected_flag0) + 2'(r1_tag.entry && corrected_flag1) : 2'd0;

  assign header_write = r1_context && !r1_tag.entry;
  assign header_write_index = r1_tag.source;
  assign header_write_data = corrected0;

  assign unit_response_valid = r1_unit;
  assign unit_response_data = {corrected1, corrected0};
  assign unit_response_uncorrectable = r1_uncorrectable;
  assign unit_header_valid = r1_context && !r1_tag.entry && insert_active && r1_tag.source == insert_context;
  assign unit_header_second = r1_tag.second;
  assign unit_header = corrected0;

  // R2: results that the fast path did not finish go to their context
  logic r2_post;
  logic [CONTEXTS-1:0] r2_onehot;
  result_t r2_result;
  logic [CONTEXTS-1:0] drop_set_r1;

  always_comb begin
    drop_set_r1 = '0;
    if (r1_context && r1_p1_loaded && !r1_clean) drop_set_r1[r1_tag.source] = 1'b1;
  end

  always_ff @(posedge clk) begin
    r2_post <= r1_context && !r1_handled && !sram_in_reset;
    for (int k = 0; k < CONTEXTS; k++) r2_onehot[k] <= r1_tag.source == CONTEXT_W'(k);
    if (r1_uncorrectable) begin
      r2_result <= '0;
      r2_result.kind <= RESULT_ERROR;
    end else if (r1_clean) begin
      r2_result <= r1_result;
    end else begin
      r2_result <= analyse(r1_tag.entry, r1_tag.second, r1_tag.full, r1_tag.tag, r1_tag.mask, r1_tag.way,
                           corrected0, corrected1, r1_key, r1_header);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Contexts

  logic [CONTEXTS-1:0] fast_answer_onehot;
  logic [CONTEXTS-1:0] answer_grant;
  logic [CONTEXTS-1:0] written_context;

  always_comb begin
    fast_answer_onehot = '0;
    if (fast_answer) fast_answer_onehot[tag_head.source] = 1'b1;
    written_context = '0;
    if (p3_load && i1_write && i1_last && i1_source < CONTEXT_W'(CONTEXTS)) written_context[i1_source] = 1'b1;
  end

  assign unit_written = p3_load && i1_write && i1_last && i1_source == SOURCE_INSERT;

  // Insert unit start: the search of the insert has ended
  always_comb begin
    unit_start = 1'b0;
    unit_start_found = r2_result.kind == RESULT_FOUND;
    unit_start_second = r2_result.second;
    unit_start_way = r2_result.way;
    for (int k = 0; k < CONTEXTS; k++)
      if (r2_post && r2_onehot[k] && state[k] == CONTEXT_SEARCH && is_insert_op[k] &&
          (r2_result.kind == RESULT_FOUND || r2_result.kind == RESULT_NOT_FOUND))
        unit_start = 1'b1;
  end

  for (genvar k = 0; k < CONTEXTS; k++) begin : g_context
    context_state_t state_q;
    descriptor_t descriptor_q;
    splice_status_t answer_status_q;
    logic [1:0] answer_close_q;
    logic answer_zero_q, admitted_q, writer_q, checking_q, drop_q;
    logic [31:0] offset_q;

    assign state[k] = state_q;
    assign descriptor[k] = descriptor_q;
    assign answer_status[k] = answer_status_q;
    assign answer_close[k] = answer_close_q;
    assign answer_zero[k] = answer_zero_q;
    assign admitted[k] = admitted_q;
    assign writer[k] = writer_q;
    assign checking[k] = checking_q;
    assign drop[k] = drop_q;
    assign context_offset[k] = offset_q;

    logic a3_here, post_here;
    logic [1:0] found_close;
    logic [11:0] found_field;

    assign a3_here = a3_valid && a3_onehot[k];
    assign post_here = r2_post && r2_onehot[k];
    assign found_close = r2_result.field[1:0] | close_bits(context_op[k], from_server[k]);
    assign found_field = {r2_result.field[11:4], 2'b00, found_close};

    always_ff @(posedge clk) begin
      if (reset) begin
        state_q <= CONTEXT_IDLE;
        admitted_q <= 1'b0;
        writer_q <= 1'b0;
        checking_q <= 1'b0;
        descriptor_q <= '0;
        answer_status_q <= STATUS_MISS;
        answer_close_q <= 2'b00;
        answer_zero_q <= 1'b1;
      end else if (sram_in_reset) begin
        // Every request not yet answered is retired as an error.
        if (state_q != CONTEXT_IDLE && !(state_q == CONTEXT_ANSWER && answer_grant[k])) begin
          state_q <= CONTEXT_ANSWER;
          answer_status_q <= STATUS_ERROR;
          answer_close_q <= 2'b00;
          answer_zero_q <= 1'b1;
        end else if (answer_grant[k]) begin
          state_q <= CONTEXT_IDLE;
        end
        admitted_q <= 1'b0;
        writer_q <= 1'b0;
        checking_q <= 1'b0;
        descriptor_q.valid <= 1'b0;
      end else begin
        if (slow_take_context[k]) descriptor_q.valid <= 1'b0;

        unique case (state_q)
          CONTEXT_IDLE: begin
            if (accept[k]) begin
              state_q <= CONTEXT_NEW;
              offset_q <= request[k].offset;
            end
          end

          CONTEXT_NEW, CONTEXT_WAIT: begin
            if (pick_onehot[k]) state_q <= CONTEXT_CHECK;
          end

          CONTEXT_CHECK: begin
            if (a3_here) begin
              if (a3_blocked) begin
                state_q <= CONTEXT_WAIT;
              end else begin
                admitted_q <= 1'b1;
                writer_q <= is_writer_op[k];
                if (a3_stash) begin
                  state_q <= CONTEXT_STASH;
                end else begin
                  state_q <= CONTEXT_SEARCH;
                  if (!a3_spec) descriptor_q <= '{valid: 1'b1, kind: DESCRIPTOR_READ_HEADER, default: '0};
                end
              end
            end
          end

          CONTEXT_SEARCH: begin
            if (fast_answer_onehot[k]) begin
              state_q <= CONTEXT_IDLE;
              admitted_q <= 1'b0;
            end else if (post_here) begin
              unique case (r2_result.kind)
                RESULT_NEXT_HEADER:
                  descriptor_q <= '{valid: 1'b1, kind: DESCRIPTOR_READ_HEADER, second: 1'b1, default: '0};
                RESULT_NEXT_ENTRY:
                  descriptor_q <= '{valid: 1'b1, kind: DESCRIPTOR_READ_ENTRY, second: r2_result.second,
                                     way: r2_result.way, mask: r2_result.mask, field: '0};
                RESULT_FOUND: begin
                  answer_status_q <= STATUS_HIT;
                  if (is_insert_op[k]) begin
                    state_q <= CONTEXT_INSERT;
                  end else if (context_op[k] == OP_DELETE) begin
                    state_q <= CONTEXT_WRITE;
                    answer_zero_q <= 1'b1;
                    answer_close_q <= 2'b00;
                    descriptor_q <= '{valid: 1'b1, kind: DESCRIPTOR_WRITE_HEADER, second: r2_result.second,
                                       way: r2_result.way, mask: '0, field: '0};
                  end else begin
                    offset_q <= r2_result.offset;
                    answer_zero_q <= 1'b0;
                    answer_close_q <= found_close;
                    if (found_field == r2_result.field) begin
                      state_q <= CONTEXT_ANSWER;
                      admitted_q <= 1'b0;
                    end else if (context_op[k] == OP_LOOKUP) begin
                      // Age bits of a plain lookup are cleared only if it can take the bucket alone.
                      state_q <= CONTEXT_UPGRADE;
                      descriptor_q <= '{valid: 1'b0, kind: DESCRIPTOR_WRITE_HEADER, second: r2_result.second,
                                         way: r2_result.way, mask: '0, field: found_field};
                    end else begin
                      state_q <= CONTEXT_WRITE;
                      descriptor_q <= '{valid: 1'b1, kind: DESCRIPTOR_WRITE_HEADER, second: r2_result.second,
                                         way: r2_result.way, mask: '0, field: found_field};
                    end
                  end
                end
                RESULT_NOT_FOUND: begin
                  if (is_insert_op[k]) begin
                    state_q <= CONTEXT_INSERT;
                  end else begin
                    state_q <= CONTEXT_ANSWER;
                    admitted_q <= 1'b0;
                    answer_status_q <= STATUS_MISS;
                    answer_zero_q <= 1'b1;
                    answer_close_q <= 2'b00;
                  end
                end
                default: begin
                  state_q <= CONTEXT_ANSWER;
                  admitted_q <= 1'b0;
                  answer_status_q <= STATUS_ERROR;
                  answer_zero_q <= 1'b1;
                  answer_close_q <= 2'b00;
                end
              endcase
            end
          end

          CONTEXT_STASH: begin
            if (stash_probe_done && stash_context == CONTEXT_W'(k)) begin
              if (stash_probe_hit) begin
                state_q <= CONTEXT_ANSWER;
                admitted_q <= 1'b0;
                answer_status_q <= STATUS_HIT;
                answer_close_q <= stash_answer_close;
                answer_zero_q <= context_op[k] == OP_DELETE;
                if (!is_insert_op[k]) offset_q <= stash_answer_offset;
              end else begin
                state_q <= CONTEXT_SEARCH;
                descriptor_q <= '{valid: 1'b1, kind: DESCRIPTOR_READ_HEADER, default: '0};
              end
            end
          end

          CONTEXT_UPGRADE: begin
            if (pick_onehot[k]) checking_q <= 1'b1;
            if (a3_here) begin
              checking_q <= 1'b0;
              if (a3_blocked) begin
                state_q <= CONTEXT_ANSWER;
                admitted_q <= 1'b0;
              end else begin
                state_q <= CONTEXT_WRITE;
                writer_q <= 1'b1;
                descriptor_q.valid <= 1'b1;
              end
            end
          end

          CONTEXT_WRITE: begin
            if (written_context[k]) begin
              state_q <= CONTEXT_ANSWER;
              admitted_q <= 1'b0;
              writer_q <= 1'b0;
            end
          end

          CONTEXT_INSERT: begin
            if (unit_done && insert_context == CONTEXT_W'(k)) begin
              state_q <= CONTEXT_ANSWER;
              admitted_q <= 1'b0;
              writer_q <= 1'b0;
              answer_status_q <= unit_done_status;
              answer_zero_q <= unit_done_status != STATUS_HIT;
              answer_close_q <= 2'b00;
            end
          end

          CONTEXT_ANSWER: begin
            if (answer_grant[k]) state_q <= CONTEXT_IDLE;
          end

          default: state_q <= CONTEXT_IDLE;
        endcase
      end
    end

    // A read to drop: a speculative header read that the admission refused, or a read issued
    // from a header whose check bits were not clean.
    always_ff @(posedge clk) begin
      if (reset || sram_in_reset) begin
        drop_q <= 1'b0;
      end else if ((a3_here && a3_kind == CHECK_ADMIT && a3_spec && (a3_blocked || a3_stash)) || drop_set_r1[k]) begin
        drop_q <= 1'b1;
      end else if (drop_clear_now[k]) begin
        drop_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Answers: the fast path has the response register in any cycle where it may answer.

  logic [CONTEXTS-1:0] answer_request;
  logic [CONTEXTS-1:0] answer_arbiter_grant;
  logic answer_allowed;
  logic [CONTEXT_W-1:0] answer_index;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) answer_request[k] = state[k] == CONTEXT_ANSWER;
  end

  assign answer_allowed = !sram_response_valid;

  splice_round_robin #(.N(CONTEXTS)) answer_arbiter (
    .clk, .reset, .request(answer_request), .advance(answer_allowed), .grant(answer_arbiter_grant)
  );

  assign answer_grant = answer_allowed ? answer_arbiter_grant : '0;

  always_comb begin
    answer_index = '0;
    for (int k = 0; k < CONTEXTS; k++)
      if (answer_arbiter_grant[k]) answer_index = CONTEXT_W'(k);
  end

  logic event_lookup, event_hit, event_insert, event_refused, event_error;
  splice_op_t answer_op;

  assign answer_op = fast_answer ? OP_LOOKUP : context_op[answer_index];

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= '0;
      response <= '0;
      event_lookup <= 1'b0;
      event_hit <= 1'b0;
      event_insert <= 1'b0;
      event_refused <= 1'b0;
      event_error <= 1'b0;
    end else begin
      response_valid <= fast_answer_onehot | answer_grant;
      if (fast_answer) begin
        response <= fast_response;
      end else begin
        response <= '{status: answer_status[answer_index],
                      offset: answer_zero[answer_index] ? 32'd0 : context_offset[answer_index],
                      close: answer_close[answer_index]};
      end
      event_lookup <= (fast_answer || answer_grant != '0) &&
                      (answer_op == OP_LOOKUP || answer_op == OP_LOOKUP_FIN || answer_op == OP_LOOKUP_RST);
      event_hit <= (fast_answer && fast_response.status == STATUS_HIT) ||
                   (answer_grant != '0 && answer_status[answer_index] == STATUS_HIT &&
                    (answer_op == OP_LOOKUP || answer_op == OP_LOOKUP_FIN || answer_op == OP_LOOKUP_RST));
      event_insert <= answer_grant != '0 && answer_op == OP_INSERT && answer_status[answer_index] == STATUS_HIT;
      event_refused <= answer_grant != '0 && answer_op == OP_INSERT &&
                       answer_status[answer_index] == STATUS_REFUSED;
      event_error <= answer_grant != '0 && answer_status[answer_index] == STATUS_ERROR;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Maintenance: clear the table after a core reset, invalidate the logged buckets after an sram
  // reset, and fence reads that prove earlier writes done.

  maintain_state_t maintain_state;
  bucket_t sweep_bucket;
  logic sweep_done;
  logic [2:0] clean_index;
  logic clean_pending;
  logic fence_outstanding;
  logic progress_fence;

  always_comb begin
    clean_index = '0;
    clean_pending = 1'b0;
    for (int e = LOG_ENTRIES - 1; e >= 0; e--) begin
      if (log_valid[e] && !log_cleaned[e]) begin
        clean_index = 3'(e);
        clean_pending = 1'b1;
      end
    end
  end

  assign progress_fence = maintain_state == MAINTAIN_READY && !log_room && reads_in_flight == '0 &&
                          !fence_outstanding;

  always_comb begin
    maintain_request_valid = 1'b0;
    maintain_request_write = 1'b0;
    maintain_request_bucket = '0;
    unique case (maintain_state)
      MAINTAIN_SWEEP: begin
        maintain_request_valid = !sram_in_reset;
        maintain_request_write = 1'b1;
        maintain_request_bucket = sweep_bucket;
      end
      MAINTAIN_LOG: begin
        maintain_request_valid = clean_pending && !sram_in_reset;
        maintain_request_write = 1'b1;
        maintain_request_bucket = log_bucket[clean_index];
      end
      MAINTAIN_FENCE: begin
        maintain_request_valid = !sram_in_reset;
      end
      MAINTAIN_READY: begin
        maintain_request_valid = progress_fence;
      end
      default: ;
    endcase
  end

  logic fence_returned;
  assign fence_returned = r1_maintain;

  always_ff @(posedge clk) begin
    if (reset) begin
      maintain_state <= MAINTAIN_SWEEP;
      sweep_bucket <= '0;
      sweep_done <= 1'b0;
      fence_outstanding <= 1'b0;
      engine_ready <= 1'b0;
    end else if (sram_in_reset) begin
      engine_ready <= 1'b0;
      fence_outstanding <= 1'b0;
      sweep_bucket <= '0;
      maintain_state <= sweep_done ? MAINTAIN_LOG : MAINTAIN_SWEEP;
    end else begin
      engine_ready <= maintain_state == MAINTAIN_READY;
      unique case (maintain_state)
        MAINTAIN_SWEEP: begin
          if (maintain_taken) begin
            sweep_bucket <= sweep_bucket + 1'b1;
            if (sweep_bucket == '1) maintain_state <= MAINTAIN_FENCE;
          end
        end
        MAINTAIN_LOG: begin
          if (!clean_pending) maintain_state <= log_cleaned != '0 ? MAINTAIN_FENCE : MAINTAIN_READY;
        end
        MAINTAIN_FENCE: begin
          if (maintain_taken) maintain_state <= MAINTAIN_FENCE_WAIT;
        end
        MAINTAIN_FENCE_WAIT: begin
          if (fence_returned) begin
            sweep_done <= 1'b1;
            maintain_state <= MAINTAIN_READY;
          end
        end
        MAINTAIN_READY: begin
          if (maintain_taken) fence_outstanding <= 1'b1;
          else if (fence_returned) fence_outstanding <= 1'b0;
        end
        default: maintain_state <= MAINTAIN_READY;
      endcase
    end
  end

  // Log entries: allocated when a first write enters the slow stage, pinned until the owner's last
  // write is loaded, confirmed once a read loaded after it has returned.
  logic log_allocate, log_allocate_other;
  bucket_t log_allocate_bucket, log_allocate_other_bucket;
  logic [CONTEXT_W-1:0] log_allocate_owner;

  always_comb begin
    log_allocate = 1'b0;
    log_allocate_other = 1'b0;
    log_allocate_bucket = '0;
    log_allocate_other_bucket = '0;
    log_allocate_owner = slow_index;
    if (slow_take && slow_grant[CONTEXTS] && unit_issue_first) begin
      log_allocate = 1'b1;
      log_allocate_other = unit_issue_other_valid;
      log_allocate_bucket = unit_issue_bucket;
      log_allocate_other_bucket = unit_issue_other_bucket;
      log_allocate_owner = SOURCE_INSERT;
    end else if (slow_take && slow_grant[CONTEXTS-1:0] != '0 &&
                 descriptor[slow_index].kind == DESCRIPTOR_WRITE_HEADER) begin
      log_allocate = 1'b1;
      log_allocate_bucket = descriptor[slow_index].second ? second_bucket[slow_index] : first_bucket[slow_index];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      log_valid <= '0;
      log_pinned <= '0;
      log_cleaned <= '0;
    end else if (sram_in_reset) begin
      log_cleaned <= '0;
    end else if (maintain_state == MAINTAIN_LOG || maintain_state == MAINTAIN_FENCE ||
                 maintain_state == MAINTAIN_FENCE_WAIT) begin
      if (maintain_taken && maintain_state == MAINTAIN_LOG) log_cleaned[clean_index] <= 1'b1;
      if (fence_returned && maintain_state == MAINTAIN_FENCE_WAIT) begin
        log_valid <= '0;
        log_pinned <= '0;
        log_cleaned <= '0;
      end
    end else begin
      for (int e = 0; e < LOG_ENTRIES; e++) begin
        if (log_valid[e] && !log_pinned[e] && reads_returned - log_sequence[e] != '0 &&
            !(reads_returned - log_sequence[e] >= 7'd64))
          log_valid[e] <= 1'b0;
        if (log_valid[e] && log_pinned[e] && p3_load && i1_write && i1_last && log_owner[e] == i1_source) begin
          log_pinned[e] <= 1'b0;
          log_sequence[e] <= reads_issued;
        end
      end
      if (log_allocate) begin
        log_valid[log_free_first] <= 1'b1;
        log_pinned[log_free_first] <= 1'b1;
        log_owner[log_free_first] <= log_allocate_owner;
        log_bucket[log_free_first] <= log_allocate_bucket;
        if (log_allocate_other) begin
          log_valid[log_free_second] <= 1'b1;
          log_pinned[log_free_second] <= 1'b1;
          log_owner[log_free_second] <= log_allocate_owner;
          log_bucket[log_free_second] <= log_allocate_other_bucket;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Events

  logic [3:0] corrected_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_pending <= '0;
      events <= '0;
    end else begin
      corrected_pending <= corrected_pending + 4'(r1_corrected_words) - 4'(corrected_pending != '0);
      events <= '0;
      events[KC_LOOKUPS] <= event_lookup;
      events[KC_HITS] <= event_hit;
      events[KC_INSERTS] <= event_insert;
      events[KC_INSERT_REFUSED] <= event_refused;
      events[KC_RELOCATIONS] <= unit_relocated;
      events[KC_STASH_INSERTS] <= unit_stashed;
      events[KC_ECC_CORRECTED] <= corrected_pending != '0;
      events[KC_ERRORS] <= event_error;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Checks for simulation

`ifdef ASSERTIONS
  function automatic logic holds(input logic [CONTEXT_W-1:0] k, input bucket_t bucket);
    return first_bucket[k] == bucket || second_bucket[k] == bucket;
  endfunction

  bucket_t write_bucket;
  logic reserve_held;
  logic [CONTEXTS-1:0] outstanding;
  int busy_cycles [CONTEXTS];

  assign write_bucket = i1_address[SPLICE_ADDR_W-1:WORD_BITS];

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      reserve_held <= 1'b0;
      for (int k = 0; k < CONTEXTS; k++) busy_cycles[k] <= 0;
    end else begin
      if (reserve_granted) reserve_held <= 1'b1;
      else if (!unit_reserve_active) reserve_held <= 1'b0;

      // A write leaves only from the bucket's one owner, while no other request holds the bucket.
      if (p3_load && i1_write && i1_source != SOURCE_MAINTAIN) begin
        if (i1_source == SOURCE_INSERT) begin
          assert (insert_active && (write_bucket == insert_first || write_bucket == insert_second ||
                                    (reserve_held && write_bucket == unit_reserve_bucket)))
            else $error("splice_lookup: insert writes bucket %h that it does not own", write_bucket);
        end else begin
          assert (admitted[i1_source] && writer[i1_source] && holds(i1_source, write_bucket))
            else $error("splice_lookup: context %0d writes bucket %h that it does not own", i1_source, write_bucket);
        end
        for (int j = 0; j < CONTEXTS; j++) begin
          if (CONTEXT_W'(j) != i1_source && !(i1_source == SOURCE_INSERT && CONTEXT_W'(j) == insert_context))
            assert (!(admitted[j] && holds(CONTEXT_W'(j), write_bucket)))
              else $error("splice_lookup: bucket %h written while context %0d holds it", write_bucket, j);
        end
      end

      // Two writers never share a bucket.
      for (int j = 0; j < CONTEXTS; j++)
        for (int k = j + 1; k < CONTEXTS; k++)
          assert (!(admitted[j] && writer[j] && admitted[k] && writer[k] &&
                    (holds(CONTEXT_W'(k), first_bucket[j]) || holds(CONTEXT_W'(k), second_bucket[j]))))
            else $error("splice_lookup: writers %0d and %0d share a bucket", j, k);

      // One response per request, in order per requester
      assert ($onehot0(response_valid)) else $error("splice_lookup: two responses in one cycle");
      for (int k = 0; k < CONTEXTS; k++) begin
        assert (!(accept[k] && outstanding[k] && !response_valid[k]))
          else $error("splice_lookup: requester %0d issued a second request", k);
        assert (!(response_valid[k] && !outstanding[k]))
          else $error("splice_lookup: response to requester %0d without a request", k);
      end
      outstanding <= (outstanding & ~response_valid) | accept;

      // No request waits for ever outside an sram reset.
      for (int k = 0; k < CONTEXTS; k++) begin
        busy_cycles[k] <= idle[k] || sram_in_reset ? 0 : busy_cycles[k] + 1;
        assert (busy_cycles[k] < 20000) else $error("splice_lookup: context %0d stuck in state %0d", k, state[k]);
      end

      // Tag queue bounds
      assert (!(push_read && reads_in_flight >= 7'(2 ** TAG_DEPTH_LOG2)))
        else $error("splice_lookup: read tag queue overflow");
      assert (!(sram_response_valid && reads_in_flight == '0 && !sram_in_reset))
        else $error("splice_lookup: response without a read");
    end
  end
`endif

endmodule
