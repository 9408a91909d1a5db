// Splice-table lookup engine
//
// Each requester owns a context that holds its one request. Contexts are admitted one at a time
// through a bucket hazard check, then search the table: the first bucket's header, the entries of
// its tag-matching ways, and the second bucket the same way when the first did not hold the
// tuple, with the stash probed on chip. Reads return in order and carry their continuation in a
// tag queue, so the next read of a search leaves in the cycle its header arrives; writes go
// through a registered slow issue stage, and inserts through a separate placement unit. The aging
// sweep visits one bucket header at a time, paced by ticks, under a reservation of its bucket.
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
  input  logic                              tick,
  input  aging_config_t                     aging_config,
  output logic [LOOKUP_COUNTERS-1:0]        events
);

  // Geometry
  localparam int BUCKET_BITS = IPV6_ENABLE ? 16 : 17;
  localparam int WORD_BITS = SPLICE_ADDR_W - BUCKET_BITS;
  localparam int ENTRY_WORDS = IPV6_ENABLE ? 5 : 2;
  localparam int KEY_W = IPV6_ENABLE ? 288 : 96;
  localparam int CONTEXTS = REQUESTERS;
  localparam int CONTEXT_W = REQUESTER_W;

  // Entry compare: the last answer of an entry carries the low 96 key bits, and a dual-stack
  // entry's first two answers carry the 192 bits above them.
  localparam int LAST_KEY_W = 96;
  localparam int TOKEN_W = IPV6_ENABLE ? 16 : 13;

  // Read sources besides the contexts
  localparam logic [CONTEXT_W-1:0] SOURCE_INSERT = 4'd12;
  localparam logic [CONTEXT_W-1:0] SOURCE_MAINTAIN = 4'd13;
  localparam logic [CONTEXT_W-1:0] SOURCE_VISIT = 4'd14;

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
    logic                 update;     // insert or delete, charged to the update cap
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

  // What a context is told: a search step, or the result of the stash or the insert unit
  typedef enum logic [2:0] {
    POST_SEARCH,
    POST_STASH_HIT,
    POST_STASH_MISS,
    POST_INSERTED
  } post_kind_t;

  // One-hot, so a state test is one bit
  typedef enum logic [9:0] {
    CONTEXT_IDLE    = 10'b00_0000_0001,
    CONTEXT_NEW     = 10'b00_0000_0010,
    CONTEXT_CHECK   = 10'b00_0000_0100,
    CONTEXT_WAIT    = 10'b00_0000_1000,
    CONTEXT_SEARCH  = 10'b00_0001_0000,
    CONTEXT_STASH   = 10'b00_0010_0000,
    CONTEXT_UPGRADE = 10'b00_0100_0000,
    CONTEXT_WRITE   = 10'b00_1000_0000,
    CONTEXT_INSERT  = 10'b01_0000_0000,
    CONTEXT_ANSWER  = 10'b10_0000_0000
  } context_state_t;

  function automatic logic in_state(input context_state_t state, input context_state_t value);
    return (state & value) != '0;
  endfunction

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
    CHECK_RESERVE,
    CHECK_VISIT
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
    return BUCKET_BITS'(alternate_bucket(BUCKET_W'(bucket), tag));
  endfunction

  function automatic address_t header_address(input bucket_t bucket);
    return {bucket, WORD_BITS'(0)};
  endfunction

  function automatic address_t entry_address(input bucket_t bucket, input logic [2:0] way);
    logic [WORD_BITS-1:0] word = '0;
    for (int w = 0; w < WAYS; w++)
      word |= way == 3'(w) ? WORD_BITS'(1 + ENTRY_WORDS * w) : '0;
    return {bucket, word};
  endfunction

  function automatic logic [2:0] lowest_way(input logic [WAYS-1:0] mask);
    logic [2:0] way = 3'd0;
    logic below = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      way |= mask[w] && !below ? 3'(w) : 3'd0;
      below = below || mask[w];
    end
    return way;
  endfunction

  function automatic logic [WAYS-1:0] lowest_bit(input logic [WAYS-1:0] mask);
    logic [WAYS-1:0] bit_mask = '0;
    logic below = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      bit_mask[w] = mask[w] && !below;
      below = below || mask[w];
    end
    return bit_mask;
  endfunction

  function automatic logic [63:0] with_field(input logic [63:0] header, input logic [2:0] way,
                                             input logic [11:0] field);
    logic [63:0] result = header;
    for (int w = 0; w < WAYS; w++)
      if (way == 3'(w)) result[12 * w +: 12] = field;
    return result;
  endfunction

  function automatic logic [KEY_W-1:0] request_key(input tuple_t tuple);
    if (IPV6_ENABLE) return KEY_W'(tuple);
    return KEY_W'({tuple.client_addr[31:0], tuple.server_addr[31:0], tuple.client_port, tuple.server_port});
  endfunction

  // A search's entry read in the dual-stack variant takes three answers; the insert unit reads an
  // entry a request at a time.
  function automatic logic burst(input logic entry, input logic [CONTEXT_W-1:0] source);
    return IPV6_ENABLE && entry && source != SOURCE_INSERT;
  endfunction

  // A server RST sets the server bit alone, so a stale one cannot make an entry reopenable.
  function automatic logic [1:0] close_bits(input splice_op_t op, input logic server);
    if (op == OP_LOOKUP_RST) return server ? 2'b10 : 2'b11;
    if (op == OP_LOOKUP_FIN) return server ? 2'b10 : 2'b01;
    return 2'b00;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Context registers

  context_state_t state [CONTEXTS];
  splice_op_t context_op [CONTEXTS];
  logic [CONTEXTS-1:0] from_server;
  bucket_t first_bucket [CONTEXTS];
  /* verilator lint_off UNUSEDSIGNAL */
  bucket_t second_bucket [CONTEXTS];   // for the checks only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TAG_W-1:0] context_tag [CONTEXTS];
  logic [KEY_W+31:0] context_entry [CONTEXTS];   // {tuple key, offset of the request}

  // A requester's request lines hold from the edge that accepts the request until its response
  // leaves (the request slices in front of the engine keep them), so a context reads its request
  // from them and keeps no copy.
  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      context_op[k] = request[k].op;
      from_server[k] = request[k].from_server;
      first_bucket[k] = request[k].bucket[BUCKET_BITS-1:0];
      second_bucket[k] = alternate(first_bucket[k], request[k].tag);
      context_tag[k] = request[k].tag;
      context_entry[k] = {request_key(request[k].tuple), request[k].offset};
    end
  end
  descriptor_t descriptor [CONTEXTS];     // way, mask and field are read from the descriptor memory
  logic [CONTEXTS-1:0] descriptor_fresh;    // fields are the first header read, not the memory's
  splice_status_t answer_status [CONTEXTS];
  logic [1:0] answer_close [CONTEXTS];
  logic [CONTEXTS-1:0] answer_zero;
  logic [CONTEXTS-1:0] admitted;
  logic [CONTEXTS-1:0] writer;
  logic [CONTEXTS-1:0] drop;
  logic [CONTEXTS-1:0] checking;
  logic [CONTEXTS-1:0] older [CONTEXTS];   // older[j][k]: request j arrived before request k

  logic [CONTEXTS-1:0] idle, waiting, is_writer_op, is_insert_op, is_update_op, accept;
  logic [CONTEXTS-1:0] fast_answered;      // answered by the fast path in the previous cycle
  logic r1_fast;                           // the fast path answered in the previous cycle
  logic [CONTEXTS-1:0] head_source_onehot; // source of the tag queue's head
  logic [CONTEXTS-1:0] fast_onehot_q;      // requester that the fast path may answer

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      idle[k] = in_state(state[k], CONTEXT_IDLE);
      waiting[k] = in_state(state[k], CONTEXT_NEW) || in_state(state[k], CONTEXT_WAIT);
      is_writer_op[k] = context_op[k] != OP_LOOKUP;
      is_insert_op[k] = context_op[k] == OP_INSERT;
      is_update_op[k] = context_op[k] == OP_INSERT || context_op[k] == OP_DELETE;
    end
  end

  // A context is free from the edge its answer leaves. One answered by the fast path takes its
  // requester's next request in the same edge as it returns to idle, so the requester loses no
  // cycle. That readiness comes from the response strobe itself, which keeps the fast path's
  // decision off the free and ready registers. The ready mask folds in the engine's readiness
  // of the next cycle.
  logic [CONTEXTS-1:0] free, free_next, ready_mask;
  logic [CONTEXTS-1:0] answer_emit;
  logic engine_ready_next;
  logic [CONTEXTS-1:0] fast_ready;   // the head's context, if the engine takes requests

  assign free_next = ((free | fast_answered) & ~accept) | answer_emit;

  always_ff @(posedge clk) begin
    if (reset) begin
      free <= '1;
      ready_mask <= '0;
      fast_ready <= '0;
    end else begin
      free <= free_next;
      ready_mask <= engine_ready_next ? free_next : '0;
      fast_ready <= engine_ready_next ? head_source_onehot : '0;
    end
  end

  assign request_ready = !sram_in_reset && !reset ? ready_mask | (r1_fast ? fast_ready : '0) : '0;
  assign accept = request_valid & request_ready;

  // Arrival order, for fairness between conflicting requests
  always_ff @(posedge clk) begin
    for (int j = 0; j < CONTEXTS; j++)
      for (int k = 0; k < CONTEXTS; k++)
        if (accept[k]) older[j][k] <= !idle[j] && !fast_answered[j] && !accept[j];
        else if (accept[j]) older[j][k] <= 1'b0;
  end

  // ---------------------------------------------------------------------------------------------
  // Admission: pick (A1), compare against every context (A2), decide (A3), apply (A4)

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
  logic [CONTEXTS-1:0] a3_condition, a3_insert_conflict;
  logic [CONTEXTS-1:0] contends, holds_against, blocked_by;
  logic a3_reserve_share, a3_visit_share;
  logic a3_stash;
  logic [STASH_ENTRIES-1:0] a3_stash_match;
  logic a3_spec;
  logic a3_insert, a3_update;
  bucket_t a3_first, a3_second;
  logic [TAG_W-1:0] a3_tag;
  logic [CONTEXT_W-1:0] a3_source;
  logic a3_blocked;

  logic a4_valid;
  logic [CONTEXTS-1:0] a4_onehot, a4_entering, a4_upgrading;
  check_kind_t a4_kind;
  logic a4_blocked, a4_stash, a4_spec, a4_insert;
  bucket_t a4_first, a4_second;
  logic [TAG_W-1:0] a4_tag;
  logic [CONTEXT_W-1:0] a4_source;

  logic unit_reserve_request, reserve_checking, reserve_granted_q;
  bucket_t unit_reserve_bucket;
  logic reserve_a_active, reserve_b_active;
  bucket_t reserve_a_bucket, reserve_b_bucket;
  logic token_negative;
  logic p2_load;
  logic [STASH_ENTRIES-1:0] stash_query_match;

  logic [CONTEXTS-1:0] pick_new_request;
  logic [CONTEXTS+1:0] pick_other_request;
  logic pick_allowed, pick_new, pick_other, pick_reserve, pick_visit, pick_any, pick_new_any, pick_other_any;
  logic [CONTEXTS-1:0] pick_onehot;
  logic [CONTEXTS-1:0] pick_new_q, new_pointer, new_candidates, new_grant;
  logic [CONTEXTS+1:0] pick_other_q, other_pointer, other_grant;
  logic visit_reserve_request, visit_checking, visit_active, visit_holding_seen;
  bucket_t visit_bucket;

  // Aging visit
  typedef enum logic [2:0] {
    VISIT_IDLE,
    VISIT_RESERVE,
    VISIT_READ,
    VISIT_WAIT,
    VISIT_DECIDE,
    VISIT_STASH,
    VISIT_WRITE,
    VISIT_WRITTEN
  } visit_state_t;

  visit_state_t visit_state;
  aging_config_t aging;
  logic tick_q, tick_q2;
  logic [18:0] credit;
  logic credit_enough;
  logic visit_start, visit_granted, visit_written;
  bucket_t visit_position;
  logic sweep_starting;
  logic [15:0] since_closed, since_server, since_open;
  logic [2:0] visit_step;               // {open, server close, close linger}
  logic [63:0] visit_header, visit_header_next;
  logic visit_uncorrectable, visit_changed;
  logic [WAYS-1:0] way_stepped, way_deleted_closed, way_deleted_idle;
  logic [WAYS-1:0] visit_closed_ways, visit_idle_ways;
  logic [2:0] visit_deleted_closed, visit_deleted_idle;
  logic visit_error, visit_sweep_done;
  logic stash_age_valid, stash_aged_valid;
  logic [4:0] stash_aged_closed, stash_aged_idle;

  bucket_t pick_first, spec_bucket;
  logic [TAG_W-1:0] pick_tag, spec_tag;
  logic pick_writer, pick_insert, pick_update, pick_upgrade, pick_plain;
  logic spec_update, spec_plain;
  logic [CONTEXT_W-1:0] pick_source, spec_source;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      pick_new_request[k] = in_state(state[k], CONTEXT_NEW);
      pick_other_request[k] = in_state(state[k], CONTEXT_WAIT) || (in_state(state[k], CONTEXT_UPGRADE) && !checking[k]);
    end
    pick_other_request[CONTEXTS] = unit_reserve_request && !reserve_checking;
    pick_other_request[CONTEXTS+1] = visit_reserve_request && !visit_checking;
  end

  // Candidates are arbitrated one edge ahead, so a pick is a register: new requests first, then
  // retries, age-bit upgrades, the insert unit's relocation target and the aging visit. A pick is made at most
  // every other cycle, and the cycle after a pick both registers are empty. A new request whose
  // context still has a dropped read out waits for that read, so the header read of a new
  // request can always leave at the pick.
  logic [CONTEXTS-1:0] new_requests, new_arrivals, new_waiting_grant, new_arrival_grant;

  // An arrival at a context answered by the fast path in the previous cycle is taken first: the
  // fast answer is a late signal, and at most one context has one.
  logic [CONTEXTS-1:0] ready_arrivals, fast_arrivals, ready_arrival_grant;

  assign new_requests = pick_new_request & ~drop;
  assign ready_arrivals = !sram_in_reset && !reset ? request_valid & ready_mask & ~drop : '0;
  assign fast_arrivals = !sram_in_reset && !reset && r1_fast ? request_valid & fast_ready & ~drop : '0;
  assign new_arrivals = ready_arrivals | fast_arrivals;
  assign new_candidates = new_requests | new_arrivals;

  // Round-robin over the waiting requests; arrivals of this cycle are searched apart and come last.
  splice_pointer_pick #(.N(CONTEXTS)) new_search (.request(new_requests), .above(new_pointer), .grant(new_waiting_grant));
  splice_first_one #(.N(CONTEXTS)) arrival_search (.vector(ready_arrivals), .first(ready_arrival_grant));

  assign new_arrival_grant = fast_arrivals != '0 ? fast_arrivals : ready_arrival_grant;

  assign new_grant = new_requests != '0 ? new_waiting_grant : new_arrival_grant;
  splice_pointer_pick #(.N(CONTEXTS + 2)) other_search (.request(pick_other_request), .above(other_pointer), .grant(other_grant));

  // New requests win. A request that arrives in the cycle the other register is loaded is
  // picked over it, and the other candidate is dropped, to be picked again later; this keeps the
  // arrivals out of the other register's logic.
  logic [CONTEXTS+1:0] pick_other_held;

  assign pick_other_held = pick_new_any ? '0 : pick_other_q;
  assign pick_allowed = !a2_valid && !sram_in_reset && !reset;
  assign pick_new = pick_allowed && pick_new_any;
  assign pick_other = pick_allowed && pick_other_any && !pick_new_any;
  assign pick_any = pick_allowed && (pick_new_any || pick_other_any);
  assign pick_reserve = pick_other && pick_other_q[CONTEXTS];
  assign pick_visit = pick_other && pick_other_q[CONTEXTS+1];
  assign pick_onehot = pick_new_q | pick_other_held[CONTEXTS-1:0];

  always_ff @(posedge clk) begin
    if (reset || sram_in_reset) begin
      pick_new_q <= '0;
      pick_other_q <= '0;
      pick_new_any <= 1'b0;
      pick_other_any <= 1'b0;
      new_pointer <= '1;
      other_pointer <= '1;
    end else begin
      pick_new_q <= pick_any ? '0 : new_grant;
      pick_other_q <= pick_any || new_requests != '0 ? '0 : other_grant;
      pick_new_any <= !pick_any && new_candidates != '0;
      pick_other_any <= !pick_any && new_requests == '0 && pick_other_request != '0;
      if (pick_new) new_pointer <= ~((pick_new_q << 1) - 1'b1);
      if (pick_other) other_pointer <= ~((pick_other_q << 1) - 1'b1);
    end
  end

  // One-hot selections are written as an OR of masked terms, which maps to a balanced tree. A
  // relocation target or a visit names one bucket, and a context's second bucket follows from
  // its first and its tag.
  logic pick_writer_held;

  assign pick_writer_held = pick_other_held[CONTEXTS] || pick_other_held[CONTEXTS+1];

  always_comb begin
    pick_first = (pick_other_held[CONTEXTS] ? unit_reserve_bucket : '0) |
                 (pick_other_held[CONTEXTS+1] ? visit_bucket : '0);
    pick_tag = '0;
    pick_writer = pick_other_held[CONTEXTS] || pick_other_held[CONTEXTS+1];
    pick_insert = 1'b0;
    pick_update = 1'b0;
    pick_upgrade = 1'b0;
    pick_plain = 1'b0;
    pick_source = (pick_other_held[CONTEXTS] ? SOURCE_INSERT : '0) |
                  (pick_other_held[CONTEXTS+1] ? SOURCE_VISIT : '0);
    for (int k = 0; k < CONTEXTS; k++) begin
      pick_first |= pick_onehot[k] ? first_bucket[k] : '0;
      pick_tag |= pick_onehot[k] ? context_tag[k] : '0;
      pick_writer |= pick_onehot[k] && (is_writer_op[k] || in_state(state[k], CONTEXT_UPGRADE));
      pick_insert |= pick_onehot[k] && is_insert_op[k];
      pick_update |= pick_onehot[k] && is_update_op[k];
      pick_upgrade |= pick_onehot[k] && in_state(state[k], CONTEXT_UPGRADE);
      pick_plain |= pick_onehot[k] && context_op[k] == OP_LOOKUP;
      pick_source |= pick_onehot[k] ? CONTEXT_W'(k) : '0;
    end
  end

  // The header read of a new request leaves before its admission is decided, and its response
  // is dropped if the admission refuses it. A context never has two dropped reads outstanding,
  // since it is not picked as new while one is out. It leaves only in a cycle that picks a new
  // request, where the pick's selection holds nothing but that request, so its fields are the
  // pick's. The bucket has its own selection from the new pick alone, which keeps the other
  // candidates' gating off the path into the output register.
  always_comb begin
    spec_bucket = '0;
    for (int k = 0; k < CONTEXTS; k++) spec_bucket |= pick_new_q[k] ? first_bucket[k] : '0;
  end

  assign spec_tag = pick_tag;
  assign spec_update = pick_update;
  assign spec_plain = pick_plain;
  assign spec_source = pick_source;

  always_ff @(posedge clk) begin
    if (reset || sram_in_reset) begin
      a2_valid <= 1'b0;
      reserve_checking <= 1'b0;
      visit_checking <= 1'b0;
    end else begin
      a2_valid <= pick_any;
      if (pick_reserve) reserve_checking <= 1'b1;
      else if ((a4_valid && a4_kind == CHECK_RESERVE && a4_blocked) || reserve_granted_q) reserve_checking <= 1'b0;
      if (pick_visit) visit_checking <= 1'b1;
      else if (a4_valid && a4_kind == CHECK_VISIT) visit_checking <= 1'b0;
    end

    a2_onehot <= pick_onehot;
    a2_spec <= p2_load;
    a2_kind <= pick_other_held[CONTEXTS] ? CHECK_RESERVE : pick_other_held[CONTEXTS+1] ? CHECK_VISIT :
               pick_upgrade ? CHECK_UPGRADE : CHECK_ADMIT;
    a2_first <= pick_first;
    a2_second <= pick_writer_held ? pick_first : alternate(pick_first, pick_tag);
    a2_tag <= pick_tag;
    a2_writer <= pick_writer;
    a2_insert <= pick_insert;
    a2_update <= pick_update;
    a2_source <= pick_source;
  end

  // A2: shared buckets with every context, the relocation target and the stash.
  //
  // A context's buckets are compared through its first bucket and tag. With D the XOR of the two
  // first buckets, two requests share a bucket when D is zero, the mix of either tag, or the mix
  // of the XOR of both tags without its inversions. Each bit of the mix is a tag bit, bits 3 to 9
  // inverted, so D is one of these exactly when every other bit equals the bit 3 to 9 of its tag
  // bit (zero or the tags' XOR there) or differs from it (either tag inverted there). A
  // relocation target or a visit names a single bucket and leaves out its own tag.
  logic [BUCKET_BITS-1:0] a2_group;    // bits 3 to 9 of A2's first bucket, at each bit's tag bit
  logic [TAG_W-1:0] a2_middle, a2_middle_tagged;
  logic a2_single;
  logic [CONTEXTS-1:0] bucket_share;

  function automatic int group_of(input int i);
    return i < 3 ? 7 + i : i < 10 ? i : i - 7;
  endfunction

  assign a2_single = a2_kind == CHECK_RESERVE || a2_kind == CHECK_VISIT;
  assign a2_middle = a2_first[9:3];
  assign a2_middle_tagged = a2_first[9:3] ^ a2_tag;

  // The parts of each compare are kept as nets: every outer bit's difference from the pattern, the
  // middle bits XOR the tag, and the four middle compares as pairs of bits. This holds LUT mapping
  // to two bits a LUT where it can and to short trees.
  localparam int OUTER_BITS = BUCKET_BITS - TAG_W;
  localparam int MIDDLE_PAIRS = (TAG_W + 1) / 2;

  function automatic int outer_bit(input int o);
    return o < 3 ? o : o + TAG_W;
  endfunction

  (* keep *) logic [CONTEXTS*OUTER_BITS-1:0] share_outer;
  (* keep *) logic [CONTEXTS*TAG_W-1:0] share_tagged;
  (* keep *) logic [CONTEXTS*4*MIDDLE_PAIRS-1:0] share_pairs;

  always_comb begin
    logic [2*MIDDLE_PAIRS-1:0] a2_middle_wide, a2_middle_tagged_wide;
    for (int i = 0; i < BUCKET_BITS; i++) a2_group[i] = a2_first[i] ^ a2_first[group_of(i)];
    a2_middle_wide = (2 * MIDDLE_PAIRS)'(a2_middle);
    a2_middle_tagged_wide = (2 * MIDDLE_PAIRS)'(a2_middle_tagged);
    for (int j = 0; j < CONTEXTS; j++) begin
      logic same, inverse;
      logic [2*MIDDLE_PAIRS-1:0] middle, middle_tagged;
      logic [MIDDLE_PAIRS-1:0] middle_equal, tagged_equal, tagged_inverse, middle_inverse;
      for (int o = 0; o < OUTER_BITS; o++)
        share_outer[j * OUTER_BITS + o] = a2_group[outer_bit(o)] ^ first_bucket[j][outer_bit(o)] ^
                                          first_bucket[j][group_of(outer_bit(o))];
      same = share_outer[j * OUTER_BITS +: OUTER_BITS] == '0;
      inverse = &share_outer[j * OUTER_BITS +: OUTER_BITS];
      share_tagged[j * TAG_W +: TAG_W] = first_bucket[j][9:3] ^ context_tag[j];
      // The pad bit above the seven middle bits is equal in both operands of each compare.
      middle = (2 * MIDDLE_PAIRS)'(first_bucket[j][9:3]);
      middle_tagged = (2 * MIDDLE_PAIRS)'(share_tagged[j * TAG_W +: TAG_W]);
      for (int q = 0; q < MIDDLE_PAIRS; q++) begin
        logic [1:0] pad;
        pad = 2 * q + 1 < TAG_W ? 2'b00 : 2'b10;
        share_pairs[(4 * j + 0) * MIDDLE_PAIRS + q] = middle[2 * q +: 2] == a2_middle_wide[2 * q +: 2];
        share_pairs[(4 * j + 1) * MIDDLE_PAIRS + q] = middle_tagged[2 * q +: 2] == a2_middle_tagged_wide[2 * q +: 2];
        share_pairs[(4 * j + 2) * MIDDLE_PAIRS + q] = middle_tagged[2 * q +: 2] == (~a2_middle_wide[2 * q +: 2] ^ pad);
        share_pairs[(4 * j + 3) * MIDDLE_PAIRS + q] = middle[2 * q +: 2] == (~a2_middle_tagged_wide[2 * q +: 2] ^ pad);
      end
      middle_equal = share_pairs[(4 * j + 0) * MIDDLE_PAIRS +: MIDDLE_PAIRS];
      tagged_equal = share_pairs[(4 * j + 1) * MIDDLE_PAIRS +: MIDDLE_PAIRS];
      tagged_inverse = share_pairs[(4 * j + 2) * MIDDLE_PAIRS +: MIDDLE_PAIRS];
      middle_inverse = share_pairs[(4 * j + 3) * MIDDLE_PAIRS +: MIDDLE_PAIRS];
      bucket_share[j] = (same && (&middle_equal || (!a2_single && &tagged_equal))) ||
                        (inverse && (&tagged_inverse || (!a2_single && &middle_inverse)));
    end
  end

  // Compares with the relocation targets and the visited bucket, kept as pairs of bits
  localparam int BUCKET_PAIRS = (BUCKET_BITS + 1) / 2;

  (* keep *) logic [6*BUCKET_PAIRS-1:0] single_pairs;

  always_comb begin
    bucket_t held_buckets [6];
    held_buckets = '{reserve_a_bucket, reserve_a_bucket, reserve_b_bucket, reserve_b_bucket, visit_bucket, visit_bucket};
    for (int c = 0; c < 6; c++) begin
      logic [2*BUCKET_PAIRS-1:0] ours, theirs;
      ours = (2 * BUCKET_PAIRS)'(c % 2 == 0 ? a2_first : a2_second);
      theirs = (2 * BUCKET_PAIRS)'(held_buckets[c]);
      for (int q = 0; q < BUCKET_PAIRS; q++) single_pairs[c * BUCKET_PAIRS + q] = ours[2 * q +: 2] == theirs[2 * q +: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || sram_in_reset) begin
      a3_valid <= 1'b0;
    end else begin
      a3_valid <= a2_valid;
    end
    a3_onehot <= a2_onehot;
    a3_kind <= a2_kind;
    for (int j = 0; j < CONTEXTS; j++) begin
      a3_share[j] <= bucket_share[j];
      a3_condition[j] <= holds_against[j];
      a3_insert_conflict[j] <= a2_kind == CHECK_ADMIT && a2_insert && is_insert_op[j] && contends[j];
    end
    a3_reserve_share <= (reserve_a_active && (&single_pairs[0 +: BUCKET_PAIRS] || &single_pairs[BUCKET_PAIRS +: BUCKET_PAIRS])) ||
                        (reserve_b_active && (&single_pairs[2 * BUCKET_PAIRS +: BUCKET_PAIRS] ||
                                              &single_pairs[3 * BUCKET_PAIRS +: BUCKET_PAIRS]));
    // A waiting visit keeps new requests off its bucket, but yields to an insert's reservation
    // and to an age clear of a request that holds the bucket, which wait only for a visit that
    // holds it; so nothing waits for a visit that waits for it in turn.
    a3_visit_share <= (&single_pairs[4 * BUCKET_PAIRS +: BUCKET_PAIRS] || &single_pairs[5 * BUCKET_PAIRS +: BUCKET_PAIRS]) &&
                      (a2_kind == CHECK_ADMIT ? visit_active : a2_kind != CHECK_VISIT && visit_holding_seen);
    a3_stash_match <= stash_query_match;
    a3_spec <= a2_spec;
    a3_insert <= a2_insert;
    a3_update <= a2_update;
    a3_first <= a2_first;
    a3_second <= a2_second;
    a3_tag <= a2_tag;
    a3_source <= a2_source;
  end

  // A3: a writer excludes every holder of its buckets, and a request waits behind an older
  // conflicting one. Only one insert runs at a time, and updates wait for the update cap. The
  // conditions on each other context are taken in A2, where the request in A4 counts as already
  // admitted if A3 let it in. Between A2 and A4 a context can otherwise only release its
  // buckets, so the decision errs on the side of waiting. A4 registers the decision and applies
  // it to the context.
  //
  // No wait is circular. A request waits only here, before it holds anything, for admitted
  // requests and older waiting ones, and arrival order has no cycle. An admitted request waits
  // for nothing but the SRAM and the shared stages, except the one insert, whose reservations
  // wait only for admitted requests, and those never wait. The assertions below also bound
  // every request's time.

  logic [CONTEXTS-1:0] admitted_seen, writer_seen;

  always_comb begin
    for (int j = 0; j < CONTEXTS; j++) begin
      admitted_seen[j] = admitted[j] || a4_entering[j];
      writer_seen[j] = admitted[j] ? writer[j] || a4_upgrading[j] : is_writer_op[j];
      contends[j] = !a2_onehot[j] && (admitted_seen[j] || (waiting[j] && (older[j] & a2_onehot) != '0));
      unique case (a2_kind)
        CHECK_ADMIT:
          holds_against[j] = contends[j] && (a2_writer || writer_seen[j]);
        CHECK_UPGRADE:
          holds_against[j] = !a2_onehot[j] && admitted_seen[j];
        default:
          holds_against[j] = admitted_seen[j];
      endcase
    end
    a3_stash = a3_stash_match != '0;
    blocked_by = (a3_share & a3_condition) | a3_insert_conflict;
    a3_blocked = blocked_by != '0 ||
                 (a3_kind != CHECK_RESERVE && a3_reserve_share) || a3_visit_share ||
                 (((a3_kind == CHECK_ADMIT && a3_update) || a3_kind == CHECK_VISIT) && token_negative);
  end

  always_ff @(posedge clk) begin
    if (reset || sram_in_reset) begin
      a4_valid <= 1'b0;
      a4_entering <= '0;
      a4_upgrading <= '0;
    end else begin
      a4_valid <= a3_valid;
      a4_entering <= a3_valid && !a3_blocked && a3_kind == CHECK_ADMIT ? a3_onehot : '0;
      a4_upgrading <= a3_valid && !a3_blocked && a3_kind == CHECK_UPGRADE ? a3_onehot : '0;
    end
    a4_onehot <= a3_onehot;
    a4_kind <= a3_kind;
    a4_blocked <= a3_blocked;
    a4_stash <= a3_stash;
    a4_spec <= a3_spec;
    a4_insert <= a3_insert;
    a4_first <= a3_first;
    a4_second <= a3_second;
    a4_tag <= a3_tag;
    a4_source <= a3_source;
  end

  // ---------------------------------------------------------------------------------------------
  // Update cap: a token bucket in core cycles, charged for every access of an insert or delete.
  // A charge of 3 stands for the five words of a dual-stack entry.

  logic signed [TOKEN_W-1:0] token_balance;
  logic [1:0] token_charge_words;

  assign token_negative = token_balance[TOKEN_W-1];

  always_ff @(posedge clk) begin
    if (reset) token_balance <= TOKEN_W'(UPDATE_CAP);
    else if (IPV6_ENABLE && token_charge_words == 2'd3)
      token_balance <= token_balance - TOKEN_W'(5 * UPDATE_CYCLES_PER_ACCESS - 1);
    else if (token_charge_words == 2'd2) token_balance <= token_balance - TOKEN_W'(2 * UPDATE_CYCLES_PER_ACCESS - 1);
    else if (token_charge_words == 2'd1) token_balance <= token_balance - TOKEN_W'(UPDATE_CYCLES_PER_ACCESS - 1);
    else if (token_balance != TOKEN_W'(UPDATE_CAP)) token_balance <= token_balance + TOKEN_W'(1);
  end

  // ---------------------------------------------------------------------------------------------
  // Tuple read: refreshes the tuple of the tag queue's head every cycle, except when port B is
  // served in a cycle without a response

  logic head_refresh;
  logic tag_pop;
  logic [1:0] response_beat, beat_next;
  logic head_final, head_final_q, beat_arrives;
  read_tag_t tag_head;
  logic [KEY_W+31:0] key_selected;
  logic stash_key_request, unit_key_request;
  logic key_grant_unit, key_grant_stash;
  logic [CONTEXT_W-1:0] insert_context, stash_context;

  // Port B's request and context are registered, so the select depends on the response strobe
  // and registers only. A request is granted only while it is still raised.
  logic port_b_pending, port_b_unit;

  // The sources are kept one-hot in registers, so the select needs no decoder. The choice
  // between port B and the head, made in a cycle without a response, is a register as well, so
  // the select is one level behind the response strobe. (During an sram reset the choice may
  // name port B in a cycle with a response; the queue is being emptied then, and nothing is
  // granted.)
  logic [CONTEXTS-1:0] behind_source_onehot;
  logic port_b_pending_next;
  logic [CONTEXTS-1:0] port_b_onehot_next, head_source_next;

  assign port_b_pending_next = (unit_key_request || stash_key_request) && !reset && !sram_in_reset;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++)
      port_b_onehot_next[k] = (unit_key_request ? insert_context : stash_context) == CONTEXT_W'(k);
  end

  // Each quarter of the tuple bits has its own copy of the select registers, which the flow
  // keeps apart by their name. One select bit would otherwise drive 320 LUTs in the dual-stack
  // engine over a net that crossed the engine. The dual-stack head's last-answer flag, which
  // decides a pop, is copied likewise, so each quarter forms its own pop.
  localparam int KEY_GROUPS = 4;
  localparam int KEY_GROUP_W = (KEY_W + 32) / KEY_GROUPS;

  logic [KEY_GROUPS-1:0][CONTEXTS-1:0] behind_select_copies, head_select_copies;
  logic [KEY_GROUPS-1:0] final_select_copies;   // copies of head_final_q, for each group's pop
  logic [CONTEXTS-1:0] behind_next;
  logic [CONTEXTS-1:0] key_onehot [KEY_GROUPS];

  always_ff @(posedge clk) begin
    port_b_pending <= port_b_pending_next;
    port_b_unit <= unit_key_request;
    behind_select_copies <= {KEY_GROUPS{behind_next}};
    head_select_copies <= {KEY_GROUPS{port_b_pending_next ? port_b_onehot_next : head_source_next}};
  end

  assign head_refresh = (sram_response_valid && head_final) || !port_b_pending;
  assign key_grant_unit = !head_refresh && port_b_unit && unit_key_request;
  assign key_grant_stash = !head_refresh && !port_b_unit && stash_key_request;
  always_comb begin
    key_selected = '0;
    for (int g = 0; g < KEY_GROUPS; g++) begin
      key_onehot[g] = sram_response_valid && (!IPV6_ENABLE || final_select_copies[g]) && !sram_in_reset ?
                      behind_select_copies[g] : head_select_copies[g];
      for (int k = 0; k < CONTEXTS; k++)
        key_selected[KEY_GROUP_W * g +: KEY_GROUP_W] |=
          key_onehot[g][k] ? context_entry[k][KEY_GROUP_W * g +: KEY_GROUP_W] : '0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Stash

  logic stash_active, stash_probe_sent, stash_finishing;
  logic stash_probe_start, stash_probe_done, stash_probe_hit;
  logic [31:0] stash_answer_offset;
  logic [1:0] stash_answer_close;
  logic stash_result_valid, stash_result_hit, stash_result_zero;
  logic stash_result_taken;
  logic [CONTEXT_W-1:0] stash_next;
  logic stash_any_waiting;

  logic unit_stash_valid, unit_stash_done, unit_stash_placed;
  bucket_t unit_stash_bucket;
  logic [TAG_W-1:0] unit_stash_tag;
  logic [KEY_W-1:0] unit_stash_key;
  logic [31:0] unit_stash_offset;

  always_comb begin
    stash_next = '0;
    stash_any_waiting = 1'b0;
    for (int k = CONTEXTS - 1; k >= 0; k--) begin
      if (in_state(state[k], CONTEXT_STASH)) begin
        stash_next = CONTEXT_W'(k);
        stash_any_waiting = 1'b1;
      end
    end
  end

  assign stash_key_request = stash_active && !stash_probe_sent;

  // One probe at a time: fetch the tuple, walk the stash, hold the result until its context
  // has taken it. The stash registers the tuple as port B selects it.
  assign stash_probe_start = key_grant_stash && !reset && !sram_in_reset;

  always_ff @(posedge clk) begin
    if (reset || sram_in_reset) begin
      stash_active <= 1'b0;
      stash_probe_sent <= 1'b0;
      stash_result_valid <= 1'b0;
      stash_finishing <= 1'b0;
    end else if (!stash_active) begin
      if (stash_any_waiting) begin
        stash_active <= 1'b1;
        stash_context <= stash_next;
        stash_probe_sent <= 1'b0;
      end
    end else if (key_grant_stash) begin
      stash_probe_sent <= 1'b1;
    end else if (stash_probe_done) begin
      stash_result_valid <= 1'b1;
      stash_result_hit <= stash_probe_hit;
      stash_result_zero <= context_op[stash_context] == OP_DELETE;
    end else if (stash_result_taken) begin
      stash_result_valid <= 1'b0;
      stash_finishing <= 1'b1;
    end else if (stash_finishing) begin
      // The context leaves CONTEXT_STASH at this edge, when its post is applied.
      stash_finishing <= 1'b0;
      stash_active <= 1'b0;
    end
  end

  splice_stash #(.BUCKET_BITS(BUCKET_BITS), .KEY_W(KEY_W)) stash (
    .clk, .reset, .flush(sram_in_reset),
    .query_bucket(a2_first), .query_tag(a2_tag), .query_match(stash_query_match),
    .probe_start(stash_probe_start), .probe_op(context_op[stash_context]),
    .probe_from_server(from_server[stash_context]),
    .probe_key(key_selected[KEY_W+31:32]),
    .probe_offset(key_selected[31:0]),
    .probe_done(stash_probe_done), .probe_hit(stash_probe_hit),
    .probe_answer_offset(stash_answer_offset), .probe_answer_close(stash_answer_close),
    .insert_valid(unit_stash_valid), .insert_bucket(unit_stash_bucket), .insert_tag(unit_stash_tag),
    .insert_key(unit_stash_key), .insert_offset(unit_stash_offset),
    .insert_done(unit_stash_done), .insert_placed(unit_stash_placed),
    .age_start(visit_granted), .age_bucket(visit_bucket), .age_valid(stash_age_valid), .age_step(visit_step),
    .aged_valid(stash_aged_valid), .aged_closed(stash_aged_closed), .aged_idle(stash_aged_idle)
  );

  // ---------------------------------------------------------------------------------------------
  // Insert placement unit

  logic insert_active;
  bucket_t insert_first, insert_second;
  logic [TAG_W-1:0] insert_tag;
  logic unit_claim, unit_start, unit_start_found, unit_start_second;
  logic unit_start_q, unit_start_found_q, unit_start_second_q;
  logic [2:0] unit_start_way_q;
  logic [2:0] unit_start_way;
  logic [3:0] unit_start_ages, unit_start_ages_q;
  logic unit_header_wanted;
  logic [1:0] unit_header_copy;
  logic unit_issue_header;
  logic [1:0] unit_issue_header_copy;
  logic [2:0] unit_issue_way;
  logic [11:0] unit_issue_field;
  logic unit_header_valid, unit_header_second;
  logic [63:0] unit_header;
  logic unit_response_valid, unit_response_uncorrectable;
  logic [127:0] unit_response_data;
  logic unit_issue_valid, unit_issue_write, unit_issue_pair, unit_issue_first, unit_issue_last;
  logic unit_issue_taken, unit_taken_q, unit_written;
  logic [2:0] unit_issue_buckets;
  address_t unit_issue_address;
  logic [127:0] unit_issue_data;
  bucket_t unit_issue_bucket_0, unit_issue_bucket_1, unit_issue_bucket_2;
  logic unit_done, unit_relocated, unit_stashed;
  splice_status_t unit_done_status;
  logic reserve_granted;
  logic unit_result_valid, unit_result_taken;
  splice_status_t unit_result_status;
  logic [31:0] unit_done_offset;

  always_ff @(posedge clk) begin
    insert_active <= (admitted & is_insert_op) != '0;
  end
  assign unit_claim = a4_valid && a4_kind == CHECK_ADMIT && !a4_blocked && a4_insert;
  assign reserve_granted = a4_valid && a4_kind == CHECK_RESERVE && !a4_blocked;

  // The unit hears of its claim and of a granted reservation one cycle late, which keeps the
  // admission decision off its wide registers. Its first header comes many cycles later.
  logic unit_claim_q;

  always_ff @(posedge clk) begin
    unit_claim_q <= unit_claim && !reset && !sram_in_reset;
    reserve_granted_q <= reserve_granted && !reset && !sram_in_reset;
  end

  always_ff @(posedge clk) begin
    if (unit_claim) begin
      insert_context <= a4_source;
      insert_first <= a4_first;
      insert_second <= a4_second;
      insert_tag <= a4_tag;
    end
    if (reset || sram_in_reset) begin
      unit_result_valid <= 1'b0;
    end else if (unit_done) begin
      unit_result_valid <= 1'b1;
      unit_result_status <= unit_done_status;
    end else if (unit_result_taken) begin
      unit_result_valid <= 1'b0;
    end
  end

  splice_insert #(
    .BUCKET_BITS(BUCKET_BITS), .WORD_BITS(WORD_BITS), .ENTRY_WORDS(ENTRY_WORDS), .KEY_W(KEY_W)
  ) insert_unit (
    .clk, .reset, .flush(sram_in_reset),
    .claim(unit_claim_q), .start(unit_start_q), .start_found(unit_start_found_q),
    .start_second(unit_start_second_q), .start_way(unit_start_way_q), .start_ages(unit_start_ages_q),
    .first_bucket(insert_first), .second_bucket(insert_second), .tag(insert_tag),
    .header_valid(unit_header_valid), .header_second(unit_header_second), .header(unit_header),
    .header_wanted(unit_header_wanted), .header_copy(unit_header_copy),
    .key_request(unit_key_request), .key_grant(key_grant_unit), .key(key_selected[KEY_W+31:32]),
    .offset(key_selected[31:0]),
    .reserve_request(unit_reserve_request), .reserve_bucket(unit_reserve_bucket),
    .reserve_granted(reserve_granted_q),
    .reserve_a_active(reserve_a_active), .reserve_a_bucket(reserve_a_bucket),
    .reserve_b_active(reserve_b_active), .reserve_b_bucket(reserve_b_bucket),
    .issue_valid(unit_issue_valid), .issue_write(unit_issue_write), .issue_pair(unit_issue_pair),
    .issue_address(unit_issue_address), .issue_data(unit_issue_data),
    .issue_header(unit_issue_header), .issue_header_copy(unit_issue_header_copy),
    .issue_way(unit_issue_way), .issue_field(unit_issue_field), .issue_first(unit_issue_first),
    .issue_last(unit_issue_last), .issue_buckets(unit_issue_buckets),
    .issue_bucket_0(unit_issue_bucket_0), .issue_bucket_1(unit_issue_bucket_1),
    .issue_bucket_2(unit_issue_bucket_2),
    .issue_taken(unit_taken_q), .written(unit_written),
    .response_valid(unit_response_valid), .response_data(unit_response_data),
    .response_uncorrectable(unit_response_uncorrectable),
    .stash_valid(unit_stash_valid), .stash_bucket(unit_stash_bucket), .stash_tag(unit_stash_tag),
    .stash_key(unit_stash_key), .stash_offset(unit_stash_offset),
    .stash_done(unit_stash_done), .stash_placed(unit_stash_placed),
    .done(unit_done), .done_status(unit_done_status), .done_offset(unit_done_offset),
    .relocated(unit_relocated), .stashed(unit_stashed)
  );

  // ---------------------------------------------------------------------------------------------
  // Write log: buckets written and not yet known to be in the SRAM, invalidated after an sram reset

  logic [LOG_ENTRIES-1:0] log_valid, log_pinned, log_cleaned;
  logic [CONTEXT_W-1:0] log_owner [LOG_ENTRIES];
  logic [1:0] log_lane [LOG_ENTRIES];      // which of the three bucket memories holds its bucket
  bucket_t log_lane_bucket [3];
  logic [LOG_ENTRIES-1:0] log_waiting;     // written, and no read queued behind the write yet
  logic [LOG_ENTRIES-1:0] log_unpinned;
  logic [LOG_ENTRIES-1:0] confirm_head;     // entries that the head's read confirms when it returns
  logic [5:0] reads_in_flight;
  logic log_room;
  logic [LOG_ENTRIES-1:0] log_free [3];     // one-hot: the three lowest free entries
  logic [LOG_ENTRIES-1:0] free_after;
  logic [LOG_ENTRIES-1:0] free_pick [3];
  logic [2:0] free_below, used_below;
  logic log_allocate;
  logic [2:0] log_allocate_mask;

  // Free entries after this cycle's allocation, picked and registered for the next one. Entries
  // confirmed in this cycle show up a cycle later. A first write allocates up to three entries
  // (the buckets of a two-step relocation), one cycle after its grant, so room means three
  // entries for a grant now and three for the grant of the cycle before.
  always_comb begin
    free_after = ~log_valid;
    for (int i = 0; i < 3; i++)
      if (log_allocate && log_allocate_mask[i]) free_after &= ~log_free[i];
    // Counted with saturating flags rather than adders, so the logic maps as a shallow tree
    free_below = 3'b001;
    used_below = 3'b001;
    for (int e = 0; e < LOG_ENTRIES; e++) begin
      for (int i = 0; i < 3; i++) free_pick[i][e] = free_after[e] && free_below[i];
      if (free_after[e]) free_below = {free_below[1:0], 1'b0};
      else used_below = {used_below[1:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) log_free[i] <= free_pick[i];
    log_room <= used_below != '0;
  end

  // ---------------------------------------------------------------------------------------------
  // Slow issue: arbitration (S0), request build (I1). Context descriptors, the insert unit,
  // maintenance and the aging visit share it.

  logic s0_valid;
  logic [CONTEXTS+2:0] s0_onehot;
  logic s0_unit_write, s0_unit_pair, s0_unit_last;
  address_t s0_unit_address;
  logic [127:0] s0_unit_data;
  logic s0_maintain_write;
  bucket_t s0_maintain_bucket;
  logic s0_load, s0_advance;
  logic s0_fresh, s0_first;
  logic [2:0] s0_unit_buckets;
  bucket_t s0_unit_bucket_1, s0_unit_bucket_2;
  logic s0_unit_header;
  logic [2:0] s0_unit_way;
  logic [11:0] s0_unit_field;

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
  logic [CONTEXTS+2:0] slow_grant;
  logic [CONTEXTS-1:0] slow_take_context;
  logic visit_issue_valid, visit_issue_write, visit_taken, s0_visit_write;
  logic [63:0] visit_write_header;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++)
      slow_request[k] = descriptor[k].valid && (descriptor[k].kind != DESCRIPTOR_WRITE_HEADER || log_room);
  end

  assign i1_ready = !i1_valid || p3_load;
  assign s0_advance = s0_valid && i1_ready;
  // The grant is a register, chosen one cycle ahead among the requesters other than the one it
  // holds, and kept until S0 takes it.
  logic [CONTEXTS+2:0] slow_requests, slow_pointer, slow_candidates, slow_next;
  maintain_state_t maintain_state;

  logic slow_grant_valid;
  logic sweeping;

  // The requester just taken is not a candidate for the next grant, so its request has a cycle
  // to move on; every request then stays until it is taken. Maintenance is the exception while
  // it clears the table, where its request never changes.
  assign sweeping = maintain_state == MAINTAIN_SWEEP;
  // The insert unit's request is registered for the arbiter and dropped when it is taken; the
  // unit holds a request until it is taken, so a grant made on the register is still good. The
  // unit hears that its request was taken a cycle later, which keeps the S0 load off its state,
  // and its request stays dropped in that cycle.
  logic unit_request_q;

  always_ff @(posedge clk) begin
    if (reset || sram_in_reset) begin
      unit_request_q <= 1'b0;
      unit_taken_q <= 1'b0;
    end else begin
      unit_request_q <= unit_issue_valid && (!unit_issue_first || log_room) && !unit_issue_taken && !unit_taken_q;
      unit_taken_q <= unit_issue_taken;
    end
  end

  // Maintenance likewise, except while it clears the table, where its request stays.
  logic maintain_request_q;

  always_ff @(posedge clk) begin
    if (reset || sram_in_reset) maintain_request_q <= 1'b0;
    else maintain_request_q <= maintain_request_valid && (!maintain_taken || sweeping);
  end

  // The aging visit likewise: it raises one read, then at most one write.
  logic visit_request_q;

  always_ff @(posedge clk) begin
    if (reset || sram_in_reset) visit_request_q <= 1'b0;
    else visit_request_q <= visit_issue_valid && !visit_taken;
  end

  logic s0_unit_held;

  assign s0_unit_held = s0_valid && s0_onehot[CONTEXTS];
  assign slow_requests = {visit_request_q, maintain_request_q, unit_request_q && !(IPV6_ENABLE && s0_unit_held),
                          slow_request};
  assign slow_candidates = slow_requests & ~(slow_grant & {1'b1, !sweeping, {(CONTEXTS + 1){1'b1}}});
  splice_pointer_pick #(.N(CONTEXTS + 3)) slow_search (.request(slow_candidates), .above(slow_pointer), .grant(slow_next));
  assign s0_load = (!s0_valid || s0_advance) && slow_grant_valid && !sram_in_reset;

  // Whether a grant is held is kept in its own flip-flop, which keeps the wide OR off the load.
  always_ff @(posedge clk) begin
    if (reset || sram_in_reset) begin
      slow_grant <= '0;
      slow_grant_valid <= 1'b0;
      slow_pointer <= '1;
    end else begin
      if (!slow_grant_valid || s0_load) begin
        slow_grant <= slow_next;
        slow_grant_valid <= slow_next != '0;
      end
      if (s0_load) slow_pointer <= ~((slow_grant << 1) - 1'b1);
    end
  end

  assign slow_take_context = s0_load ? slow_grant[CONTEXTS-1:0] : '0;
  assign unit_issue_taken = s0_load && slow_grant[CONTEXTS];
  assign maintain_taken = s0_load && slow_grant[CONTEXTS+1];
  assign visit_taken = s0_load && slow_grant[CONTEXTS+2];

  logic grant_write;
  logic [CONTEXT_W-1:0] grant_index;
  logic [CONTEXT_W-1:0] s0_index;

  bucket_t grant_bucket, s0_other_bucket;

  always_comb begin
    grant_write = 1'b0;
    grant_index = '0;
    grant_bucket = (slow_grant[CONTEXTS] ? unit_issue_bucket_0 : '0) |
                   (slow_grant[CONTEXTS+2] ? visit_bucket : '0);
    for (int k = 0; k < CONTEXTS; k++) begin
      grant_write |= slow_grant[k] && descriptor[k].kind == DESCRIPTOR_WRITE_HEADER;
      grant_index |= slow_grant[k] ? CONTEXT_W'(k) : '0;
    end
    // The insert unit's header writes read its copies, rows 12 to 15 of copy B.
    grant_index |= slow_grant[CONTEXTS] ? {2'b11, unit_issue_header_copy} : '0;
    grant_write |= slow_grant[CONTEXTS] && unit_issue_first;
    grant_write |= slow_grant[CONTEXTS+2] && visit_issue_write;
  end

  always_ff @(posedge clk) begin
    if (reset || sram_in_reset) begin
      s0_valid <= 1'b0;
      s0_fresh <= 1'b0;
    end else begin
      if (s0_load) s0_valid <= 1'b1;
      else if (s0_advance) s0_valid <= 1'b0;
      s0_fresh <= s0_load;
    end
    if (s0_load) begin
      s0_onehot <= slow_grant;
      s0_index <= grant_index;
      s0_other_bucket <= grant_bucket;
      s0_first <= grant_write;
      s0_maintain_write <= maintain_request_write;
      s0_maintain_bucket <= maintain_request_bucket;
      s0_visit_write <= visit_issue_write;
    end
  end

  // In the dual-stack variant the insert unit's fields follow the unit while S0 holds none of its
  // requests, so their enable is a register and not the load. The unit keeps a request until it is
  // taken, and is not granted while S0 holds its previous one, so they hold the granted request
  // when S0 takes it.
  always_ff @(posedge clk) begin
    if (IPV6_ENABLE ? !s0_unit_held : s0_load) begin
      s0_unit_buckets <= unit_issue_buckets;
      s0_unit_bucket_1 <= unit_issue_bucket_1;
      s0_unit_bucket_2 <= unit_issue_bucket_2;
      s0_unit_write <= unit_issue_write;
      s0_unit_pair <= unit_issue_pair;
      s0_unit_last <= unit_issue_last;
      s0_unit_address <= unit_issue_address;
      s0_unit_data <= unit_issue_data;
      s0_unit_header <= unit_issue_header;
      s0_unit_way <= unit_issue_way;
      s0_unit_field <= unit_issue_field;
    end
  end

  // Header copies: A for the response path, B for the slow issue stage. Copy A keeps only the
  // age and close bits of each way, since an entry is read only for a valid way of its own tag.
  // Copy B keeps the insert unit's four headers in rows 12 to 15, the first and second headers of
  // its search in place of its context's row, which an insert never writes from.
  logic [4*WAYS-1:0] header_copy_a [16];
  logic [4*WAYS-1:0] header_write_ages;
  logic [63:0] header_copy_b [16];
  logic header_write, copy_b_write;
  logic [CONTEXT_W-1:0] header_write_index, copy_b_index;
  logic [63:0] header_write_data;
  logic [63:0] s0_header;
  logic [2:0] s0_merge_way;
  logic [11:0] s0_merge_field;

  always_ff @(posedge clk) begin
    if (header_write) header_copy_a[header_write_index] <= header_write_ages;
    if (copy_b_write) header_copy_b[copy_b_index] <= header_write_data;
  end

  // Maintenance writes an empty header: its header is cleared here, where the clear joins the
  // field merge's LUTs, and its way and field are zero.
  assign s0_header = s0_onehot[CONTEXTS+1] ? '0 : header_copy_b[s0_index];
  always_comb begin
    for (int w = 0; w < WAYS; w++) header_write_ages[4 * w +: 4] = header_write_data[12 * w +: 4];
  end

  // Build the request of the context granted in S0 from its registers, which hold still until
  // the request has been issued. Its bucket is the one registered with the grant for the log,
  // and its descriptor comes from the descriptor memory unless the context's is the first header
  // read, which admission sets without a post.
  descriptor_t descriptor_memory [16];
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t s0_descriptor;   // the valid bit is the context's own
  /* verilator lint_on UNUSEDSIGNAL */
  logic s0_descriptor_zero;
  descriptor_kind_t s0_kind;
  logic s0_second;
  logic [2:0] s0_way;
  logic [WAYS-1:0] s0_mask;
  logic [11:0] s0_field;
  bucket_t s0_bucket;
  logic [TAG_W-1:0] s0_tag;
  logic s0_full, s0_plain;

  // The first bucket and tag of an admitted request, written as A4 decides its admission and read
  // by the slow issue stage, whose grants come later.
  logic [BUCKET_BITS+TAG_W-1:0] admitted_memory [16];
  bucket_t s0_admitted_first;
  logic [TAG_W-1:0] s0_admitted_tag;

  always_ff @(posedge clk) begin
    if (a4_valid && a4_kind == CHECK_ADMIT) admitted_memory[a4_source] <= {a4_first, a4_tag};
  end

  assign {s0_admitted_first, s0_admitted_tag} = admitted_memory[s0_index];
  assign s0_bucket = s0_onehot[CONTEXTS-1:0] == '0 ? s0_other_bucket :
                     s0_second ? alternate(s0_admitted_first, s0_admitted_tag) : s0_admitted_first;

  assign s0_descriptor = descriptor_memory[s0_index];
  // Whether the descriptor is the memory's is registered with the grant. The context's fresh flag
  // cannot change while S0 holds its request, since only its admission and its posts change it.
  always_ff @(posedge clk) begin
    if (s0_load) s0_descriptor_zero <= (slow_grant[CONTEXTS-1:0] & ~descriptor_fresh) == '0;
  end
  assign s0_kind = s0_descriptor_zero ? DESCRIPTOR_READ_HEADER : s0_descriptor.kind;
  assign s0_second = !s0_descriptor_zero && s0_descriptor.second;
  assign s0_way = s0_descriptor_zero ? '0 : s0_descriptor.way;
  assign s0_mask = s0_descriptor_zero ? '0 : s0_descriptor.mask;
  assign s0_field = s0_descriptor_zero ? '0 : s0_descriptor.field;

  // A unit's request has no descriptor, so its way and field are merged into the empty ones.
  assign s0_merge_way = s0_way | (s0_onehot[CONTEXTS] ? s0_unit_way : '0);
  assign s0_merge_field = s0_field | (s0_onehot[CONTEXTS] ? s0_unit_field : '0);

  always_comb begin
    s0_tag = s0_onehot[CONTEXTS-1:0] != '0 ? s0_admitted_tag : '0;
    s0_full = 1'b0;
    s0_plain = 1'b0;
    for (int k = 0; k < CONTEXTS; k++) begin
      s0_full |= s0_onehot[k] && is_update_op[k];
      s0_plain |= s0_onehot[k] && context_op[k] == OP_LOOKUP;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || sram_in_reset) begin
      i1_valid <= 1'b0;
    end else if (s0_advance) begin
      i1_valid <= 1'b1;
    end else if (p3_load) begin
      i1_valid <= 1'b0;
    end
  end

  // Fields a source does not use are left as S0 gives them, so the stage needs no clear.
  always_ff @(posedge clk) begin
    if (s0_advance) begin
      i1_tag <= '{source: s0_index, entry: s0_kind == DESCRIPTOR_READ_ENTRY,
                  second: s0_second, update: s0_full, plain: s0_plain, bucket: s0_bucket,
                  tag: s0_tag, mask: s0_mask, way: s0_way};
      if (s0_onehot[CONTEXTS+2]) begin
        i1_source <= SOURCE_VISIT;
        i1_write <= s0_visit_write;
        i1_pair <= 1'b0;
        i1_last <= 1'b1;
        i1_update <= 1'b1;
        i1_address <= header_address(s0_other_bucket);
        i1_tag.source <= SOURCE_VISIT;
        i1_tag.entry <= 1'b0;
      end else if (s0_onehot[CONTEXTS+1]) begin
        i1_source <= SOURCE_MAINTAIN;
        i1_write <= s0_maintain_write;
        i1_pair <= 1'b0;
        i1_last <= 1'b0;
        i1_update <= 1'b0;
        i1_address <= header_address(s0_maintain_bucket);
        i1_tag.source <= SOURCE_MAINTAIN;
        i1_tag.entry <= 1'b0;
      end else if (s0_onehot[CONTEXTS]) begin
        i1_source <= SOURCE_INSERT;
        i1_write <= s0_unit_write;
        i1_pair <= s0_unit_pair;
        i1_last <= s0_unit_last;
        i1_update <= 1'b1;
        i1_address <= s0_unit_address;
        i1_tag.source <= SOURCE_INSERT;
        i1_tag.entry <= s0_unit_pair;
      end else begin
        i1_source <= s0_index;
        i1_write <= s0_kind == DESCRIPTOR_WRITE_HEADER;
        i1_pair <= s0_kind == DESCRIPTOR_READ_ENTRY;
        i1_last <= s0_kind == DESCRIPTOR_WRITE_HEADER;
        i1_update <= s0_full;
        i1_address <= s0_kind == DESCRIPTOR_READ_ENTRY ? entry_address(s0_bucket, s0_way)
                                                      : header_address(s0_bucket);
      end
      // Only the insert unit writes word pairs, so the second word is its own in every request.
      // The aging visit's header holds until its write has left, so it is taken without a copy.
      i1_data[127:64] <= s0_unit_data[127:64];
      i1_data[63:0] <= s0_onehot[CONTEXTS] && !s0_unit_header ? s0_unit_data[63:0] :
                       s0_onehot[CONTEXTS+2] ? visit_write_header : with_field(s0_header, s0_merge_way, s0_merge_field);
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
  logic push_read, push_q;
  read_tag_t push_tag_q;
  logic [71:0] encoded_word0, encoded_word1;
  sram_request_t slow_request_word;
  read_tag_t spec_read_tag;

  // A dual-stack entry read leaves as word 0, words 1 and 2, then words 3 and 4, with nothing
  // between them, so its three answers arrive together under one tag.
  logic [1:0] burst_left;   // requests of the entry still to follow the one in the register
  logic burst_more, load_burst;

  assign burst_more = IPV6_ENABLE && burst_left != 2'd0;
  assign load_burst = IPV6_ENABLE && (p1_load ? p1_pair : (p3_load && burst(i1_tag.entry, i1_tag.source)));

  // Priority: the next read of a search, the slow stage, then a new request's header read
  assign out_free = !out_valid || (sram_request_ready && !burst_more);
  assign p1_load = p1_want && out_free;
  assign p3_load = i1_valid && out_free && !p1_possible && !sram_in_reset;
  assign p2_load = pick_new && out_free && !p1_possible && !i1_valid && !sram_in_reset;

  assign sram_request_valid = out_valid;
  assign sram_request = out_request;

  // A read's data bits are left as they come.
  assign slow_request_word = i1_valid ? '{write: i1_write, pair: i1_pair, address: i1_address,
                                          data: {encoded_word1, encoded_word0}}
                                      : '{write: 1'b0, pair: 1'b0, address: header_address(spec_bucket),
                                          data: {encoded_word1, encoded_word0}};
  assign spec_read_tag = '{source: spec_source, entry: 1'b0, second: 1'b0, update: spec_update, plain: spec_plain,
                           bucket: spec_bucket, tag: spec_tag, mask: '0, way: '0};

  always_ff @(posedge clk) begin
    if (reset || sram_in_reset) begin
      out_valid <= 1'b0;
      burst_left <= '0;
    end else if (p1_load || p3_load || p2_load) begin
      out_valid <= 1'b1;
      burst_left <= load_burst ? 2'd2 : 2'd0;
    end else if (sram_request_ready) begin
      if (burst_more) burst_left <= burst_left - 2'd1;
      else out_valid <= 1'b0;
    end
    if (p1_load) begin
      out_request.write <= 1'b0;
      out_request.pair <= p1_pair && !IPV6_ENABLE;
      out_request.address <= p1_address;
    end else if (p3_load || p2_load) begin
      out_request.write <= slow_request_word.write;
      out_request.pair <= slow_request_word.pair && !(p3_load && burst(i1_tag.entry, i1_tag.source));
      out_request.address <= slow_request_word.address;
    end else if (sram_request_ready && burst_more) begin
      out_request.pair <= 1'b1;
      out_request.address[WORD_BITS-1:0] <= out_request.address[WORD_BITS-1:0] +
                                            (burst_left == 2'd2 ? WORD_BITS'(1) : WORD_BITS'(2));
    end
    if (p3_load || p2_load) out_request.data <= slow_request_word.data;
  end

  // Reads enter the tag queue one cycle after they are loaded, and updates are charged then. The
  // choice between the fast and the slow source is made after the register.
  logic [1:0] p1_charge, slow_charge, p1_charge_q, slow_charge_q;
  logic push_fast_q, loaded_q;
  read_tag_t p1_tag_q, slow_tag_q;

  assign p1_charge = !p1_tag.update ? 2'd0 : IPV6_ENABLE && p1_pair ? 2'd3 : p1_pair ? 2'd2 : 2'd1;
  assign slow_charge = i1_valid ? (!i1_update ? 2'd0 : burst(i1_tag.entry, i1_tag.source) ? 2'd3 : i1_pair ? 2'd2 : 2'd1)
                                : {1'b0, spec_update};
  assign push_read = p1_load || (p3_load && !i1_write) || p2_load;

  always_ff @(posedge clk) begin
    push_q <= push_read && !reset && !sram_in_reset;
    loaded_q <= (p1_load || p3_load || p2_load) && !reset && !sram_in_reset;
    push_fast_q <= p1_load;
    p1_tag_q <= p1_tag;
    slow_tag_q <= i1_valid ? i1_tag : spec_read_tag;
    p1_charge_q <= p1_charge;
    slow_charge_q <= slow_charge;
  end

  assign push_tag_q = push_fast_q ? p1_tag_q : slow_tag_q;
  assign token_charge_words = !loaded_q ? 2'd0 : push_fast_q ? p1_charge_q : slow_charge_q;

  // Tag queue. The head and the source of the entry behind it are registers read from the queue
  // every cycle, so the tuple of the next head is fetched through one multiplexer. A response
  // comes at least a dozen cycles after its read was queued, long after both registers and the
  // tuple have settled. The read pointer is kept with its next two values, and the sources are
  // read at both, so no adder lies before a read.
  read_tag_t tag_memory [2 ** TAG_DEPTH_LOG2];
  logic [CONTEXT_W-1:0] source_memory [2 ** TAG_DEPTH_LOG2];   // sources again, for the entry behind the head
  logic [CONTEXT_W-1:0] source_memory_ahead [2 ** TAG_DEPTH_LOG2];
  logic [CONTEXT_W-1:0] source_memory_head [2 ** TAG_DEPTH_LOG2];
  logic [TAG_DEPTH_LOG2-1:0] tag_write_pointer, tag_read_pointer, tag_read_plus1, tag_read_plus2, tag_next_read;
  logic [CONTEXT_W-1:0] source_at_head, source_at_plus1, source_at_plus2;
  logic [KEY_W-1:0] head_key;

  // The first two answers of a dual-stack entry leave the tag at the head. Whether the next
  // answer is the head's last is a register, set up with the head, so that the pop is as short a
  // path as in the IPv4 variant.
  assign head_final = !IPV6_ENABLE || head_final_q;
  assign tag_pop = sram_response_valid && head_final && !sram_in_reset;
  assign beat_arrives = sram_response_valid && !head_final && !sram_in_reset;
  assign beat_next = reset || sram_in_reset || !IPV6_ENABLE || tag_pop ? 2'd0 :
                     beat_arrives ? response_beat + 2'd1 : response_beat;

  always_ff @(posedge clk) begin
    response_beat <= beat_next;
    head_final_q <= !burst(tag_memory[tag_next_read].entry, tag_memory[tag_next_read].source) || beat_next == 2'd2;
    final_select_copies <= {KEY_GROUPS{!burst(tag_memory[tag_next_read].entry, tag_memory[tag_next_read].source) ||
                                       beat_next == 2'd2}};
  end

  // The source of the next head is decoded at both candidate pointers, and the pop only chooses.
  logic [CONTEXTS-1:0] source_staying, source_popped;

  assign tag_next_read = tag_pop ? tag_read_plus1 : tag_read_pointer;
  assign source_at_head = source_memory_head[tag_read_pointer];
  assign source_at_plus1 = source_memory[tag_read_plus1];
  assign source_at_plus2 = source_memory_ahead[tag_read_plus2];

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      source_staying[k] = source_at_head == CONTEXT_W'(k);
      source_popped[k] = source_at_plus1 == CONTEXT_W'(k);
    end
  end

  assign head_source_next = tag_pop ? source_popped : source_staying;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++)
      behind_next[k] = (tag_pop ? source_at_plus2 : source_at_plus1) == CONTEXT_W'(k);
  end

  always_ff @(posedge clk) begin
    if (push_q) begin
      tag_memory[tag_write_pointer] <= push_tag_q;
      source_memory[tag_write_pointer] <= push_tag_q.source;
      source_memory_ahead[tag_write_pointer] <= push_tag_q.source;
      source_memory_head[tag_write_pointer] <= push_tag_q.source;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || sram_in_reset) begin
      tag_write_pointer <= '0;
      tag_read_pointer <= '0;
      tag_read_plus1 <= TAG_DEPTH_LOG2'(1);
      tag_read_plus2 <= TAG_DEPTH_LOG2'(2);
      reads_in_flight <= '0;
    end else begin
      if (push_q) tag_write_pointer <= tag_write_pointer + 1'b1;
      if (tag_pop) begin
        tag_read_pointer <= tag_read_plus1;
        tag_read_plus1 <= tag_read_plus2;
        tag_read_plus2 <= tag_read_plus2 + 1'b1;
      end
      reads_in_flight <= reads_in_flight + 6'(push_q) - 6'(tag_pop);
    end
    tag_head <= tag_memory[tag_next_read];
    head_source_onehot <= head_source_next;
    behind_source_onehot <= behind_next;
    if (head_refresh) head_key <= key_selected[KEY_W+31:32];
  end

  // ---------------------------------------------------------------------------------------------
  // Response path. The fast path works on the controller's response register directly: the next
  // read of a search and the answer of a plain lookup leave in the cycle the response arrives.
  // The registered stages behind it correct single-bit errors (R1, R2), search again the
  // responses the fast path did not finish (R3, R4) and hand the result to its context.

  logic [CONTEXTS-1:0] head_onehot;
  logic [CONTEXTS-1:0] searching;
  logic response_context, response_drop, response_live;
  logic [4*WAYS-1:0] response_ages;
  logic clean0, clean1, response_clean;
  logic prefix_equal, prefix_clean;   // first two answers of a dual-stack entry, raw
  logic [63:0] corrected0, corrected1;
  logic corrected_flag0, corrected_flag1, uncorrectable0, uncorrectable1;
  (* keep *) logic fast_answer;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      head_onehot[k] = tag_head.source == CONTEXT_W'(k);
      searching[k] = in_state(state[k], CONTEXT_SEARCH);
    end
  end

  // Whether the head's response is dropped, and whether its context is searching, are registered
  // for the head of the next cycle. Both settle within a few cycles of the read, and a response
  // comes a dozen or more cycles later. A pop clears the drop of its own context.
  logic head_drop, head_searching, head_context;
  logic [CONTEXTS-1:0] next_head_onehot;

  assign next_head_onehot = tag_pop ? behind_source_onehot : head_source_onehot;

  always_ff @(posedge clk) begin
    head_drop <= (drop & next_head_onehot & ~(tag_pop ? head_source_onehot : '0)) != '0;
    head_searching <= (searching & next_head_onehot) != '0;
    head_context <= next_head_onehot != '0;
  end

  assign response_context = head_context;
  assign response_drop = head_drop;
  assign response_live = tag_pop && !head_drop && head_searching;
  assign response_ages = header_copy_a[tag_head.source];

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

  assign response_clean = clean0 && (clean1 || !tag_head.entry) && !sram_response.error &&
                          (prefix_clean || !burst(tag_head.entry, tag_head.source));

  // Fast-path decisions. The compares and the decision's parts are kept as separate nets, which
  // holds LUT mapping to a balanced tree instead of one long chain.
  (* keep *) logic [WAYS-1:0] head_match;
  (* keep *) logic [LAST_KEY_W/2-1:0] entry_equal_pair;
  (* keep *) logic [LAST_KEY_W/8-1:0] entry_equal_part;
  logic head_any_match;
  (* keep *) logic entry_equal;
  logic [LAST_KEY_W-1:0] entry_key;
  logic [3:0] entry_field;       // age and close bits of the way in the context's last header
  bucket_t head_alternate;

  always_comb begin
    for (int w = 0; w < WAYS; w++)
      head_match[w] = sram_response.data[12 * w + 11] && sram_response.data[12 * w + 4 +: TAG_W] == tag_head.tag;
  end

  assign head_any_match = head_match != '0;
  assign entry_key = {sram_response.data[63:0], sram_response.data[135:104]};

  always_comb begin
    for (int i = 0; i < LAST_KEY_W / 2; i++) entry_equal_pair[i] = entry_key[2 * i +: 2] == head_key[2 * i +: 2];
    for (int i = 0; i < LAST_KEY_W / 8; i++) entry_equal_part[i] = &entry_equal_pair[4 * i +: 4];
  end

  assign entry_equal = &entry_equal_part && (prefix_equal || !burst(tag_head.entry, tag_head.source));

  // Dual-stack prefix: client address bits [127:64] in word 0, then client address bits [63:0]
  // and server address bits [127:64] in words 1 and 2
  if (IPV6_ENABLE) begin : g_prefix
    // The three compares are kept as pairs of bits and parts of eight, as the last answer's is.
    (* keep *) logic [31:0] client_high_pair, client_low_pair, server_high_pair;
    (* keep *) logic [7:0] client_high_part, client_low_part, server_high_part;

    always_comb begin
      for (int i = 0; i < 32; i++) begin
        client_high_pair[i] = sram_response.data[2 * i +: 2] == head_key[KEY_W - 64 + 2 * i +: 2];
        client_low_pair[i] = sram_response.data[2 * i +: 2] == head_key[KEY_W - 128 + 2 * i +: 2];
        server_high_pair[i] = sram_response.data[72 + 2 * i +: 2] == head_key[KEY_W - 192 + 2 * i +: 2];
      end
      for (int i = 0; i < 8; i++) begin
        client_high_part[i] = &client_high_pair[4 * i +: 4];
        client_low_part[i] = &client_low_pair[4 * i +: 4];
        server_high_part[i] = &server_high_pair[4 * i +: 4];
      end
    end

    always_ff @(posedge clk) begin
      if (beat_arrives && response_beat == 2'd0) begin
        prefix_equal <= &client_high_part;
        prefix_clean <= clean0 && !sram_response.error;
      end else if (beat_arrives) begin
        prefix_equal <= prefix_equal && &client_low_part && &server_high_part;
        prefix_clean <= prefix_clean && clean0 && clean1 && !sram_response.error;
      end
    end
  end else begin : g_no_prefix
    assign prefix_equal = 1'b1;
    assign prefix_clean = 1'b1;
  end
  always_comb begin
    entry_field = '0;
    for (int w = 0; w < WAYS; w++) entry_field |= tag_head.way == 3'(w) ? response_ages[4 * w +: 4] : '0;
  end
  assign head_alternate = alternate(tag_head.bucket, tag_head.tag);

  // The next read leaves from a header before its check bits are known; it is dropped when they
  // were not clean.
  // A header's answer is always its tag's last, so these take the answer strobe without the pop.
  logic header_arrives;

  assign header_arrives = sram_response_valid && !sram_in_reset && !tag_head.entry;
  assign p1_possible = header_arrives && response_context;
  assign p1_want = header_arrives && !head_drop && head_searching && (head_any_match || !tag_head.second);
  assign p1_address = head_any_match ? entry_address(tag_head.bucket, lowest_way(head_match))
                                     : header_address(head_alternate);
  assign p1_pair = head_any_match;
  assign p1_tag = '{source: tag_head.source, entry: head_any_match, second: head_any_match ? tag_head.second : 1'b1,
                    update: tag_head.update, plain: tag_head.plain,
                    bucket: head_any_match ? tag_head.bucket : head_alternate, tag: tag_head.tag,
                    mask: head_match & ~lowest_bit(head_match), way: lowest_way(head_match)};

  // A plain lookup that ends without a write is answered here: a hit whose age is clear, or a
  // miss after the second bucket. The parts that need only registers are prepared beside the
  // compares, and the check bits come last.
  logic fast_hit_ready, fast_miss_ready, fast_header_ready;
  (* keep *) logic fast_found;
  (* keep *) logic clean_first, clean_second;

  assign fast_hit_ready = !head_drop && head_searching && tag_head.plain && tag_head.entry && entry_field[3:2] == 2'b00;
  assign fast_miss_ready = !head_drop && head_searching && tag_head.plain && tag_head.entry &&
                           tag_head.mask == '0 && tag_head.second;
  assign fast_header_ready = !head_drop && head_searching && tag_head.plain && !tag_head.entry && tag_head.second;
  assign fast_found = (entry_equal ? fast_hit_ready : fast_miss_ready) || (fast_header_ready && !head_any_match);
  assign clean_first = clean0 && (prefix_clean || !burst(tag_head.entry, tag_head.source));
  assign clean_second = clean1 || !tag_head.entry;
  assign fast_answer = fast_found && clean_first && clean_second && tag_pop && !sram_response.error;

  // R1: correction, registered into R2
  logic r1_valid, r1_context, r1_unit, r1_maintain, r1_visit, r1_clean, r1_p1_loaded, r1_error;
  logic r1_beat, r1_beat_second;
  /* verilator lint_off UNUSEDSIGNAL */
  read_tag_t r1_tag;  // the bucket is no longer needed after the fast path
  /* verilator lint_on UNUSEDSIGNAL */
  logic [KEY_W-1:0] r1_key;
  logic [3:0] r1_field;

  always_ff @(posedge clk) begin
    r1_valid <= tag_pop && !response_drop;
    r1_beat <= beat_arrives && !response_drop;
    r1_beat_second <= response_beat == 2'd1;
    r1_context <= response_live;
    r1_unit <= tag_pop && tag_head.source == SOURCE_INSERT;
    r1_maintain <= tag_pop && tag_head.source == SOURCE_MAINTAIN;
    r1_visit <= tag_pop && tag_head.source == SOURCE_VISIT;
    r1_tag <= tag_head;
    r1_clean <= response_clean;
    r1_fast <= fast_answer && !reset;
    r1_p1_loaded <= p1_load;
    r1_error <= sram_response.error;
    r1_key <= head_key;
    r1_field <= entry_field;
  end

  logic r2_context, r2_unit, r2_visit, r2_post_wanted, r2_uncorrectable;
  /* verilator lint_off UNUSEDSIGNAL */
  read_tag_t r2_tag;  // the bucket is no longer needed after the fast path
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LAST_KEY_W-1:0] r2_key;
  logic [3:0] r2_field;
  logic [63:0] r2_word0, r2_word1;
  logic [1:0] r2_corrected_words;
  logic [CONTEXTS-1:0] drop_set_r1;
  logic slow_prefix_equal, slow_prefix_uncorrectable;

  // Dual-stack prefix again, on the corrected words. Their compare is made on the words registered
  // for R2, a cycle after the correction, with the head's key of that cycle, which is still the
  // entry's since its last answer comes later. The last answer's R3 compare then finds it ready.
  if (IPV6_ENABLE) begin : g_slow_prefix
    logic r2_beat, r2_beat_second;
    (* keep *) logic [31:0] client_high_pair, client_low_pair, server_high_pair;
    (* keep *) logic [7:0] client_high_part, client_low_part, server_high_part;

    always_comb begin
      for (int i = 0; i < 32; i++) begin
        client_high_pair[i] = r2_word0[2 * i +: 2] == r1_key[KEY_W - 64 + 2 * i +: 2];
        client_low_pair[i] = r2_word0[2 * i +: 2] == r1_key[KEY_W - 128 + 2 * i +: 2];
        server_high_pair[i] = r2_word1[2 * i +: 2] == r1_key[KEY_W - 192 + 2 * i +: 2];
      end
      for (int i = 0; i < 8; i++) begin
        client_high_part[i] = &client_high_pair[4 * i +: 4];
        client_low_part[i] = &client_low_pair[4 * i +: 4];
        server_high_part[i] = &server_high_pair[4 * i +: 4];
      end
    end

    always_ff @(posedge clk) begin
      r2_beat <= r1_beat;
      r2_beat_second <= r1_beat_second;
      if (r1_beat && !r1_beat_second) begin
        slow_prefix_uncorrectable <= r1_error || uncorrectable0;
      end else if (r1_beat) begin
        slow_prefix_uncorrectable <= slow_prefix_uncorrectable || r1_error || uncorrectable0 || uncorrectable1;
      end
      if (r2_beat && !r2_beat_second) begin
        slow_prefix_equal <= &client_high_part;
      end else if (r2_beat) begin
        slow_prefix_equal <= slow_prefix_equal && &client_low_part && &server_high_part;
      end
    end
  end else begin : g_no_slow_prefix
    assign slow_prefix_equal = 1'b1;
    assign slow_prefix_uncorrectable = 1'b0;
  end

  always_comb begin
    drop_set_r1 = '0;
    if (r1_context && r1_p1_loaded && !r1_clean) drop_set_r1[r1_tag.source] = 1'b1;
  end

  always_ff @(posedge clk) begin
    r2_context <= r1_context && !sram_in_reset;
    r2_unit <= r1_unit && !sram_in_reset;
    r2_visit <= r1_visit && !sram_in_reset;
    r2_post_wanted <= r1_context && !(r1_clean && (r1_fast || r1_p1_loaded)) && !sram_in_reset;
    r2_uncorrectable <= r1_error || uncorrectable0 || (r1_tag.entry && uncorrectable1) ||
                        (burst(r1_tag.entry, r1_tag.source) && slow_prefix_uncorrectable);
    r2_corrected_words <= (r1_valid && !r1_maintain) || r1_beat ?
                          2'(corrected_flag0) + 2'(r1_tag.entry && (r1_beat_second || !r1_beat) && corrected_flag1) :
                          2'd0;
    r2_tag <= r1_tag;
    r2_key <= r1_key[LAST_KEY_W-1:0];
    r2_field <= r1_field;
    r2_word0 <= corrected0;
    r2_word1 <= corrected1;
  end

  assign header_write = r2_context && !r2_tag.entry;
  assign header_write_index = r2_tag.source;
  assign header_write_data = r2_word0;

  // Copy B: the insert search's headers go to rows 12 and 13, the unit's own to 13 to 15.
  logic r2_insert_search, r2_unit_header;

  assign r2_insert_search = insert_active && r2_tag.source == insert_context;
  assign r2_unit_header = r2_unit && unit_header_wanted;
  assign copy_b_write = header_write || r2_unit_header;
  assign copy_b_index = r2_unit_header ? {2'b11, unit_header_copy} :
                        r2_insert_search ? {3'b110, r2_tag.second} : r2_tag.source;

  assign unit_response_valid = r2_unit;
  assign unit_response_data = {r2_word1, r2_word0};
  assign unit_response_uncorrectable = r2_uncorrectable;
  // Headers of the insert's search, one cycle behind R2; the insert unit starts two cycles later.
  // Every R2 word passes here, and the unit takes its own second header read from it as well.
  always_ff @(posedge clk) begin
    unit_header_valid <= r2_context && !r2_tag.entry && insert_active && r2_tag.source == insert_context;
    unit_header_second <= r2_tag.second;
    unit_header <= r2_word0;
  end

  // R3: results that the fast path did not finish, with the operation of their context, searched
  // on the corrected words over two stages.
  logic r3_post, r3_uncorrectable;
  logic [CONTEXTS-1:0] r3_onehot;
  logic [CONTEXT_W-1:0] r3_index;
  /* verilator lint_off UNUSEDSIGNAL */
  read_tag_t r3_tag;  // the bucket is no longer needed after the fast path
  /* verilator lint_on UNUSEDSIGNAL */
  splice_op_t r3_op;
  logic r3_from_server;
  logic [WAYS-1:0] r3_match;
  logic r3_equal;
  (* keep *) logic [LAST_KEY_W/2-1:0] slow_equal_pair;
  (* keep *) logic [LAST_KEY_W/8-1:0] slow_equal_part;

  always_comb begin
    logic [LAST_KEY_W-1:0] slow_entry_key;
    slow_entry_key = {r2_word0, r2_word1[63:32]};
    for (int i = 0; i < LAST_KEY_W / 2; i++) slow_equal_pair[i] = slow_entry_key[2 * i +: 2] == r2_key[2 * i +: 2];
    for (int i = 0; i < LAST_KEY_W / 8; i++) slow_equal_part[i] = &slow_equal_pair[4 * i +: 4];
  end
  logic [3:0] r3_field;
  logic [31:0] r3_offset;

  always_ff @(posedge clk) begin
    r3_post <= r2_post_wanted && !sram_in_reset;
    r3_uncorrectable <= r2_uncorrectable;
    r3_index <= r2_tag.source;
    for (int k = 0; k < CONTEXTS; k++) r3_onehot[k] <= r2_tag.source == CONTEXT_W'(k);
    r3_tag <= r2_tag;
    r3_op <= context_op[r2_tag.source];
    r3_from_server <= from_server[r2_tag.source];
    for (int w = 0; w < WAYS; w++)
      r3_match[w] <= r2_word0[12 * w + 11] && r2_word0[12 * w + 4 +: TAG_W] == r2_tag.tag;
    r3_equal <= (slow_prefix_equal || !burst(r2_tag.entry, r2_tag.source)) && &slow_equal_part;
    r3_field <= r2_field;
    r3_offset <= r2_word1[31:0];
  end

  // R4
  logic r4_post;
  logic [CONTEXTS-1:0] r4_onehot;
  logic [CONTEXT_W-1:0] r4_index;
  result_t r4_result, r3_decided;
  splice_op_t r4_op;
  logic r4_from_server;

  always_comb begin
    r3_decided = '0;
    r3_decided.second = r3_tag.second;
    r3_decided.way = r3_tag.way;
    // The way of an entry read is valid and holds the request's tag.
    r3_decided.field = {1'b1, r3_tag.tag, r3_field};
    r3_decided.offset = r3_offset;
    if (!r3_tag.entry) begin
      if (r3_match != '0) begin
        r3_decided.kind = RESULT_NEXT_ENTRY;
        r3_decided.way = lowest_way(r3_match);
        r3_decided.mask = r3_match & ~lowest_bit(r3_match);
      end else if (!r3_tag.second) begin
        r3_decided.kind = RESULT_NEXT_HEADER;
        r3_decided.second = 1'b1;
      end else begin
        r3_decided.kind = RESULT_NOT_FOUND;
      end
    end else if (r3_equal) begin
      r3_decided.kind = RESULT_FOUND;
    end else if (r3_tag.mask != '0) begin
      r3_decided.kind = RESULT_NEXT_ENTRY;
      r3_decided.way = lowest_way(r3_tag.mask);
      r3_decided.mask = r3_tag.mask & ~lowest_bit(r3_tag.mask);
    end else if (!r3_tag.second) begin
      r3_decided.kind = RESULT_NEXT_HEADER;
      r3_decided.second = 1'b1;
    end else begin
      r3_decided.kind = RESULT_NOT_FOUND;
    end
  end

  always_ff @(posedge clk) begin
    r4_post <= r3_post && !sram_in_reset;
    r4_onehot <= r3_onehot;
    r4_index <= r3_index;
    r4_op <= r3_op;
    r4_from_server <= r3_from_server;
    if (r3_uncorrectable) begin
      r4_result <= '0;
      r4_result.kind <= RESULT_ERROR;
    end else begin
      r4_result <= r3_decided;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Posts: one context a cycle is told a search result (first), the insert unit's result or the
  // stash's. The decision is made here once and applied to the context at the next edge.

  typedef struct packed {
    logic [CONTEXTS-1:0] onehot;
    context_state_t      state;
    logic                release_buckets;     // admitted and writer cleared
    logic                set_descriptor;
    descriptor_t         descriptor;
    logic                set_answer;
    splice_status_t      status;
    logic [1:0]          close;
    logic                zero;
  } action_t;

  action_t post_action, action;
  logic [CONTEXT_W-1:0] action_index;
  logic action_valid;
  logic post_valid;
  logic [CONTEXT_W-1:0] post_index;
  logic [31:0] post_offset;
  logic [1:0] found_close;
  logic [11:0] found_field;

  assign found_close = r4_result.field[1:0] | close_bits(r4_op, r4_from_server);
  assign found_field = {r4_result.field[11:4], 2'b00, found_close};

  always_comb begin
    post_valid = 1'b0;
    post_index = r4_index;
    post_offset = r4_result.offset;
    unit_result_taken = 1'b0;
    stash_result_taken = 1'b0;
    unit_start = 1'b0;
    unit_start_found = r4_result.kind == RESULT_FOUND;
    unit_start_second = r4_result.second;
    unit_start_way = r4_result.way;
    unit_start_ages = r4_result.field[3:0];
    post_action = '0;
    post_action.state = CONTEXT_SEARCH;
    if (r4_post) begin
      post_valid = 1'b1;
      post_action.onehot = r4_onehot;
      unique case (r4_result.kind)
        RESULT_NEXT_HEADER: begin
          post_action.set_descriptor = 1'b1;
          post_action.descriptor = '{valid: 1'b1, kind: DESCRIPTOR_READ_HEADER, second: 1'b1, default: '0};
        end
        RESULT_NEXT_ENTRY: begin
          post_action.set_descriptor = 1'b1;
          post_action.descriptor = '{valid: 1'b1, kind: DESCRIPTOR_READ_ENTRY, second: r4_result.second,
                                     way: r4_result.way, mask: r4_result.mask, field: '0};
        end
        RESULT_FOUND, RESULT_NOT_FOUND: begin
          post_action.set_answer = 1'b1;
          post_action.status = r4_result.kind == RESULT_FOUND ? STATUS_HIT : STATUS_MISS;
          post_action.zero = 1'b1;
          if (r4_op == OP_INSERT) begin
            post_action.state = CONTEXT_INSERT;
            post_action.set_answer = 1'b0;
            unit_start = 1'b1;
          end else if (r4_result.kind == RESULT_NOT_FOUND) begin
            post_action.state = CONTEXT_ANSWER;
            post_action.release_buckets = 1'b1;
          end else if (r4_op == OP_DELETE) begin
            post_action.state = CONTEXT_WRITE;
            post_action.set_descriptor = 1'b1;
            post_action.descriptor = '{valid: 1'b1, kind: DESCRIPTOR_WRITE_HEADER, second: r4_result.second,
                                       way: r4_result.way, mask: '0, field: '0};
          end else begin
            post_action.zero = 1'b0;
            post_action.close = found_close;
            post_action.set_descriptor = 1'b1;
            post_action.descriptor = '{valid: r4_op != OP_LOOKUP && found_field != r4_result.field,
                                       kind: DESCRIPTOR_WRITE_HEADER,
                                       second: r4_result.second, way: r4_result.way, mask: '0,
                                       field: found_field};
            if (found_field == r4_result.field) begin
              post_action.state = CONTEXT_ANSWER;
              post_action.release_buckets = 1'b1;
            end else begin
              // Age bits of a plain lookup are cleared only if it can take the bucket alone.
              post_action.state = r4_op == OP_LOOKUP ? CONTEXT_UPGRADE : CONTEXT_WRITE;
            end
          end
        end
        default: begin
          post_action.state = CONTEXT_ANSWER;
          post_action.release_buckets = 1'b1;
          post_action.set_answer = 1'b1;
          post_action.status = STATUS_ERROR;
          post_action.zero = 1'b1;
        end
      endcase
    end else if (unit_result_valid) begin
      post_valid = 1'b1;
      unit_result_taken = 1'b1;
      post_index = insert_context;
      post_offset = unit_done_offset;   // the unit holds it until its next insert's tuple
      for (int k = 0; k < CONTEXTS; k++) post_action.onehot[k] = insert_context == CONTEXT_W'(k);
      post_action.state = CONTEXT_ANSWER;
      post_action.release_buckets = 1'b1;
      post_action.set_answer = 1'b1;
      post_action.status = unit_result_status;
      post_action.zero = unit_result_status != STATUS_HIT;
    end else if (stash_result_valid) begin
      post_valid = 1'b1;
      stash_result_taken = 1'b1;
      post_index = stash_context;
      post_offset = stash_answer_offset;   // the stash holds its answer until the next probe
      for (int k = 0; k < CONTEXTS; k++) post_action.onehot[k] = stash_context == CONTEXT_W'(k);
      if (stash_result_hit) begin
        post_action.state = CONTEXT_ANSWER;
        post_action.release_buckets = 1'b1;
        post_action.set_answer = 1'b1;
        post_action.status = STATUS_HIT;
        post_action.close = stash_answer_close;
        post_action.zero = stash_result_zero;
      end else begin
        post_action.set_descriptor = 1'b1;
        post_action.descriptor = '{valid: 1'b1, kind: DESCRIPTOR_READ_HEADER, default: '0};
      end
    end
  end

  always_ff @(posedge clk) begin
    action_valid <= post_valid && !reset && !sram_in_reset;
    action <= post_action;
    action_index <= post_index;
    unit_start_q <= unit_start && !reset && !sram_in_reset;
    unit_start_found_q <= unit_start_found;
    unit_start_second_q <= unit_start_second;
    unit_start_way_q <= unit_start_way;
    unit_start_ages_q <= unit_start_ages;
  end

  // Descriptor fields, written by the posts
  always_ff @(posedge clk) begin
    if (action_valid && action.set_descriptor && !sram_in_reset) descriptor_memory[action_index] <= action.descriptor;
  end

  // Answer offsets, written by the posts
  logic [31:0] answer_offset [16];

  always_ff @(posedge clk) begin
    if (post_valid) answer_offset[post_index] <= post_offset;
  end

  // ---------------------------------------------------------------------------------------------
  // Contexts

  logic [CONTEXTS-1:0] written_context;

  // A writer releases its buckets in the cycle after its last write was loaded into the output
  // register, which only holds them a cycle longer.
  always_ff @(posedge clk) begin
    written_context <= '0;
    if (p3_load && i1_write && i1_last && i1_source < CONTEXT_W'(CONTEXTS)) written_context[i1_source] <= 1'b1;
    unit_written <= p3_load && i1_write && i1_last && i1_source == SOURCE_INSERT;
    if (reset || sram_in_reset) begin
      written_context <= '0;
      unit_written <= 1'b0;
    end
  end

  for (genvar k = 0; k < CONTEXTS; k++) begin : g_context
    context_state_t state_q;
    logic descriptor_valid_q, descriptor_fresh_q;
    descriptor_kind_t descriptor_kind_q;
    logic descriptor_second_q;
    splice_status_t answer_status_q;
    logic [1:0] answer_close_q;
    logic answer_zero_q, admitted_q, writer_q, checking_q, drop_q;

    assign state[k] = state_q;
    assign descriptor[k] = '{valid: descriptor_valid_q, kind: descriptor_kind_q, second: descriptor_second_q,
                             default: '0};
    assign descriptor_fresh[k] = descriptor_fresh_q;
    assign answer_status[k] = answer_status_q;
    assign answer_close[k] = answer_close_q;
    assign answer_zero[k] = answer_zero_q;
    assign admitted[k] = admitted_q;
    assign writer[k] = writer_q;
    assign checking[k] = checking_q;
    assign drop[k] = drop_q;

    logic a4_here, action_here;

    assign a4_here = a4_valid && a4_onehot[k];
    assign action_here = action_valid && action.onehot[k];

    always_ff @(posedge clk) begin
      if (reset) begin
        state_q <= CONTEXT_IDLE;
        admitted_q <= 1'b0;
        writer_q <= 1'b0;
        checking_q <= 1'b0;
        descriptor_valid_q <= 1'b0;
        answer_status_q <= STATUS_MISS;
        answer_close_q <= 2'b00;
        answer_zero_q <= 1'b1;
      end else if (sram_in_reset) begin
        // Every request not yet answered is retired as an error.
        if (!in_state(state_q, CONTEXT_IDLE) && !answer_emit[k] && !fast_answered[k]) begin
          state_q <= CONTEXT_ANSWER;
          answer_status_q <= STATUS_ERROR;
          answer_close_q <= 2'b00;
          answer_zero_q <= 1'b1;
        end else if (answer_emit[k] || fast_answered[k]) begin
          state_q <= CONTEXT_IDLE;
        end
        admitted_q <= 1'b0;
        writer_q <= 1'b0;
        checking_q <= 1'b0;
        descriptor_valid_q <= 1'b0;
      end else begin
        if (slow_take_context[k]) descriptor_valid_q <= 1'b0;

        if (action_here) begin
          state_q <= action.state;
          if (action.release_buckets) begin
            admitted_q <= 1'b0;
            writer_q <= 1'b0;
          end
          if (action.set_descriptor) descriptor_valid_q <= action.descriptor.valid;
          if (action.set_answer) begin
            answer_status_q <= action.status;
            answer_close_q <= action.close;
            answer_zero_q <= action.zero;
          end
        end else begin
          unique case (1'b1)
            in_state(state_q, CONTEXT_IDLE): begin
              if (accept[k]) state_q <= CONTEXT_NEW;
            end

            in_state(state_q, CONTEXT_NEW), in_state(state_q, CONTEXT_WAIT): begin
              if (pick_onehot[k]) state_q <= CONTEXT_CHECK;
            end

            in_state(state_q, CONTEXT_CHECK): begin
              if (a4_here) begin
                if (a4_blocked) begin
                  state_q <= CONTEXT_WAIT;
                end else begin
                  admitted_q <= 1'b1;
                  writer_q <= is_writer_op[k];
                  if (a4_stash) begin
                    state_q <= CONTEXT_STASH;
                  end else begin
                    state_q <= CONTEXT_SEARCH;
                    if (!a4_spec) descriptor_valid_q <= 1'b1;
                  end
                end
              end
            end

            in_state(state_q, CONTEXT_SEARCH): begin
              if (fast_answered[k]) begin
                state_q <= accept[k] ? CONTEXT_NEW : CONTEXT_IDLE;
                admitted_q <= 1'b0;
              end
            end

            in_state(state_q, CONTEXT_UPGRADE): begin
              if (pick_onehot[k]) checking_q <= 1'b1;
              if (a4_here) begin
                checking_q <= 1'b0;
                if (a4_blocked) begin
                  state_q <= CONTEXT_ANSWER;
                  admitted_q <= 1'b0;
                end else begin
                  state_q <= CONTEXT_WRITE;
                  writer_q <= 1'b1;
                  descriptor_valid_q <= 1'b1;
                end
              end
            end

            in_state(state_q, CONTEXT_WRITE): begin
              if (written_context[k]) begin
                state_q <= CONTEXT_ANSWER;
                admitted_q <= 1'b0;
                writer_q <= 1'b0;
              end
            end

            in_state(state_q, CONTEXT_ANSWER): begin
              if (answer_emit[k]) state_q <= CONTEXT_IDLE;
            end

            default: ;
          endcase
        end
      end
    end

    // Descriptor: an admission that leaves the first header read to the context marks it fresh,
    // and a post loads it from the shared action, the fields into the descriptor memory. Kind and
    // bucket choice stay in flip-flops for the slow issue arbiter.
    logic descriptor_clear, descriptor_load;

    assign descriptor_clear = !sram_in_reset && !action_here && in_state(state_q, CONTEXT_CHECK) && a4_here &&
                              !a4_blocked && !a4_stash && !a4_spec;
    assign descriptor_load = !sram_in_reset && action_here && action.set_descriptor;

    always_ff @(posedge clk) begin
      if (reset || descriptor_clear) begin
        descriptor_fresh_q <= 1'b1;
        descriptor_kind_q <= DESCRIPTOR_READ_HEADER;
        descriptor_second_q <= 1'b0;
      end else if (descriptor_load) begin
        descriptor_fresh_q <= 1'b0;
        descriptor_kind_q <= action.descriptor.kind;
        descriptor_second_q <= action.descriptor.second;
      end
    end

    // A read to drop: a speculative header read that the admission refused, or a read issued
    // from a header whose check bits were not clean.
    always_ff @(posedge clk) begin
      if (reset || sram_in_reset) begin
        drop_q <= 1'b0;
      end else if ((a4_here && a4_kind == CHECK_ADMIT && a4_spec && (a4_blocked || a4_stash)) || drop_set_r1[k]) begin
        drop_q <= 1'b1;
      end else if (tag_pop && head_onehot[k]) begin
        drop_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Answers. The fast path owns the response register in a cycle with an SRAM response, and a
  // slow answer leaves in a cycle without one.

  logic [CONTEXTS-1:0] answer_request;
  logic [CONTEXTS-1:0] answer_arbiter_grant;
  logic [CONTEXTS-1:0] answer_selected, answer_current;
  logic [CONTEXT_W-1:0] answer_index;
  logic answer_select_load, answer_current_load;

  // An answer is picked by the arbiter into the selection register, moves on to the current
  // register with its context's number, and leaves from there in a cycle without an SRAM
  // response, so the answer's fields are read through a registered address.
  always_comb begin
    for (int k = 0; k < CONTEXTS; k++)
      answer_request[k] = in_state(state[k], CONTEXT_ANSWER) && !answer_selected[k] && !answer_current[k];
  end

  assign answer_emit = sram_response_valid ? '0 : answer_current;
  assign answer_current_load = answer_current == '0 || !sram_response_valid;
  assign answer_select_load = answer_selected == '0 || answer_current_load;

  splice_round_robin #(.N(CONTEXTS)) answer_arbiter (
    .clk, .reset, .request(answer_request), .advance(answer_select_load), .grant(answer_arbiter_grant)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_selected <= '0;
      answer_current <= '0;
    end else begin
      if (answer_select_load) answer_selected <= answer_arbiter_grant;
      if (answer_current_load) answer_current <= answer_selected;
    end
    if (answer_current_load) begin
      answer_index <= '0;
      for (int k = 0; k < CONTEXTS; k++)
        if (answer_selected[k]) answer_index <= CONTEXT_W'(k);
    end
  end

  // Lookups and hits of both paths are counted a cycle after the answer, from registers, so
  // that the counts stay off the fast path.
  logic event_lookup, event_hit, event_insert, event_refused, event_error;
  logic slow_lookup_event, slow_hit_event;
  logic fast_selected, fast_hit;
  logic [31:0] fast_offset;
  logic [1:0] fast_close;
  splice_response_t slow_response;
  splice_op_t answer_op;
  splice_status_t slow_status;
  logic slow_lookup_op;

  assign answer_op = context_op[answer_index];
  assign slow_status = answer_status[answer_index];
  // Close updates (OP_LOOKUP_FIN, OP_LOOKUP_RST) follow a plain lookup of the same segment,
  // so only the plain lookup counts as one.
  assign slow_lookup_op = answer_op == OP_LOOKUP;

  // The response strobes are built from registers: the fast path's decision is one flip-flop,
  // and the requester it answers is the head's, registered beside it. A fast answer and a slow
  // one never leave in the same cycle.
  logic [CONTEXTS-1:0] slow_onehot_q;

  always_ff @(posedge clk) begin
    fast_onehot_q <= head_source_onehot;
    if (reset) slow_onehot_q <= '0;
    else slow_onehot_q <= answer_emit;
  end

  assign fast_answered = r1_fast ? fast_onehot_q : '0;
  assign response_valid = fast_answered | slow_onehot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      slow_lookup_event <= 1'b0;
      slow_hit_event <= 1'b0;
      event_lookup <= 1'b0;
      event_hit <= 1'b0;
      event_insert <= 1'b0;
      event_refused <= 1'b0;
      event_error <= 1'b0;
    end else begin
      slow_lookup_event <= answer_emit != '0 && slow_lookup_op;
      slow_hit_event <= answer_emit != '0 && slow_lookup_op && slow_status == STATUS_HIT;
      event_lookup <= r1_fast || slow_lookup_event;
      event_hit <= (r1_fast && fast_hit) || slow_hit_event;
      event_insert <= answer_emit != '0 && answer_op == OP_INSERT && slow_status == STATUS_HIT;
      event_refused <= answer_emit != '0 && answer_op == OP_INSERT && slow_status == STATUS_REFUSED;
      event_error <= answer_emit != '0 && slow_status == STATUS_ERROR;
    end
  end

  // The response bus, like the strobes, is chosen from registers: a fast answer's fields are
  // taken raw and the key compare's outcome beside them, so the compare drives few flip-flops.
  always_ff @(posedge clk) begin
    fast_selected <= sram_response_valid;
    fast_hit <= tag_head.entry && entry_equal;
    fast_offset <= sram_response.data[103:72];
    fast_close <= entry_field[1:0];
    slow_response <= '{status: slow_status, offset: answer_zero[answer_index] ? 32'd0 : answer_offset[answer_index],
                       close: answer_close[answer_index]};
  end

  assign response = !fast_selected ? slow_response :
                    fast_hit ? '{status: STATUS_HIT, offset: fast_offset, close: fast_close} :
                               '{status: STATUS_MISS, offset: 32'd0, close: 2'b00};

  // ---------------------------------------------------------------------------------------------
  // Maintenance: clear the table after a core reset, invalidate the logged buckets after an sram
  // reset, and fence reads that prove earlier writes done.

  bucket_t sweep_bucket;
  logic sweep_done;
  logic [2:0] clean_index;
  logic clean_pending;
  logic fence_outstanding;
  logic progress_fence;
  logic fence_returned;

  // The next log entry to clean, one cycle late: an entry taken is cleaned at most twice,
  // which writes the same empty header again.
  always_ff @(posedge clk) begin
    clean_index <= '0;
    clean_pending <= 1'b0;
    for (int e = LOG_ENTRIES - 1; e >= 0; e--) begin
      if (log_valid[e] && !log_cleaned[e]) begin
        clean_index <= 3'(e);
        clean_pending <= 1'b1;
      end
    end
  end

  // A fence read is sent whenever logged writes wait for a read behind them and no read is out.
  // Without it a write stays logged until the next lookup, and an sram reset would clear its
  // bucket long after the write had landed. It also frees log room for a waiting writer.
  always_ff @(posedge clk) begin
    progress_fence <= maintain_state == MAINTAIN_READY && (!log_room || log_waiting != '0) &&
                      reads_in_flight == '0 && !fence_outstanding && !maintain_taken;
  end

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
        maintain_request_bucket = log_lane_bucket[log_lane[clean_index]];
      end
      MAINTAIN_FENCE: begin
        maintain_request_valid = !sram_in_reset;
      end
      MAINTAIN_READY: begin
        maintain_request_valid = progress_fence && !fence_outstanding;
      end
      default: ;
    endcase
  end

  assign fence_returned = r1_maintain;

  assign engine_ready_next = !reset && !sram_in_reset && maintain_state == MAINTAIN_READY;

  always_ff @(posedge clk) begin
    if (reset) begin
      maintain_state <= MAINTAIN_SWEEP;
      sweep_bucket <= '0;
      sweep_done <= 1'b0;
      fence_outstanding <= 1'b0;
    end else if (sram_in_reset) begin
      fence_outstanding <= 1'b0;
      sweep_bucket <= '0;
      maintain_state <= sweep_done ? MAINTAIN_LOG : MAINTAIN_SWEEP;
    end else begin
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

  // Log entries: allocated in the cycle after a first write is granted into the slow stage,
  // pinned until the owner's last write is loaded, confirmed once a read loaded after that has
  // returned.
  bucket_t log_allocate_bucket [3];
  logic [CONTEXT_W-1:0] log_allocate_owner;

  always_comb begin
    log_allocate = s0_fresh && s0_first;
    log_allocate_mask = s0_onehot[CONTEXTS] ? s0_unit_buckets : 3'b001;
    log_allocate_bucket[0] = s0_bucket;
    log_allocate_bucket[1] = s0_unit_bucket_1;
    log_allocate_bucket[2] = s0_unit_bucket_2;
    log_allocate_owner = s0_onehot[CONTEXTS] ? SOURCE_INSERT : s0_onehot[CONTEXTS+2] ? SOURCE_VISIT : s0_index;
  end

  // The logged buckets are read only to clean them after an sram reset, so they are kept in LUT
  // RAM, one memory for each of the three buckets that a first write can log, written at the entry
  // that the allocation takes.
  logic log_writing;

  assign log_writing = log_allocate && !reset && !sram_in_reset && maintain_state != MAINTAIN_LOG &&
                       maintain_state != MAINTAIN_FENCE && maintain_state != MAINTAIN_FENCE_WAIT;

  for (genvar i = 0; i < 3; i++) begin : g_log_lane
    bucket_t lane_memory [LOG_ENTRIES];
    logic [2:0] lane_entry;

    always_comb begin
      lane_entry = '0;
      for (int e = 0; e < LOG_ENTRIES; e++) lane_entry |= log_free[i][e] ? 3'(e) : 3'd0;
    end

    always_ff @(posedge clk) begin
      if (log_writing && log_allocate_mask[i] && log_free[i] != '0) lane_memory[lane_entry] <= log_allocate_bucket[i];
    end

    assign log_lane_bucket[i] = lane_memory[clean_index];
  end

  // A read queued after an entry's last write confirms the entry when it returns, since the SRAM
  // keeps the order of its requests. Each read carries the entries that waited for it, in a
  // memory beside the read tags.
  logic [LOG_ENTRIES-1:0] confirm_memory [2 ** TAG_DEPTH_LOG2];

  always_ff @(posedge clk) begin
    if (push_q) confirm_memory[tag_write_pointer] <= log_waiting;
    confirm_head <= confirm_memory[tag_next_read];
  end

  always_comb begin
    for (int e = 0; e < LOG_ENTRIES; e++)
      log_unpinned[e] = log_valid[e] && log_pinned[e] && p3_load && i1_write && i1_last && log_owner[e] == i1_source;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      log_valid <= '0;
      log_pinned <= '0;
      log_cleaned <= '0;
      log_waiting <= '0;
    end else if (sram_in_reset) begin
      log_cleaned <= '0;
    end else if (maintain_state == MAINTAIN_LOG || maintain_state == MAINTAIN_FENCE ||
                 maintain_state == MAINTAIN_FENCE_WAIT) begin
      if (maintain_taken && maintain_state == MAINTAIN_LOG) log_cleaned[clean_index] <= 1'b1;
      if (fence_returned && maintain_state == MAINTAIN_FENCE_WAIT) begin
        log_valid <= '0;
        log_pinned <= '0;
        log_cleaned <= '0;
        log_waiting <= '0;
      end
    end else begin
      // A read queued in the cycle of the last write was loaded before it and confirms nothing.
      log_waiting <= (push_q ? '0 : log_waiting) | log_unpinned;
      for (int e = 0; e < LOG_ENTRIES; e++) begin
        if (tag_pop && confirm_head[e]) log_valid[e] <= 1'b0;
        if (log_unpinned[e]) log_pinned[e] <= 1'b0;
      end
      if (log_allocate) begin
        for (int i = 0; i < 3; i++) begin
          for (int e = 0; e < LOG_ENTRIES; e++) begin
            if (log_allocate_mask[i] && log_free[i][e]) begin
              log_valid[e] <= 1'b1;
              log_pinned[e] <= 1'b1;
              log_owner[e] <= log_allocate_owner;
              log_lane[e] <= 2'(i);
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Aging sweep. Each tick earns credit for the buckets of one sweep, and a visit costs
  // SWEEP_TICKS of it, so a sweep takes SWEEP_TICKS ticks. A visit reserves its bucket, reads the
  // header, steps or deletes the ways of the classes that step in this sweep, ages the stash
  // entries of the bucket, and writes the header back when it changed.

  // The registers come from across the device and change only by host writes.
  always_ff @(posedge clk) begin
    aging <= aging_config;
    tick_q <= tick && !reset;
    tick_q2 <= tick_q;
  end

  // A visit does not start in the two cycles after a tick, so the credit test is a register.
  assign visit_start = visit_state == VISIT_IDLE && credit_enough && !tick_q && !tick_q2 &&
                       maintain_state == MAINTAIN_READY && !sram_in_reset && !reset;

  always_ff @(posedge clk) begin
    if (reset || !sweep_done) begin
      credit <= '0;
    end else if (tick_q) begin
      credit <= (credit >= 19'(aging.sweep_ticks) ? 19'(aging.sweep_ticks) - 19'd1 : credit) +
                19'(aging.sweep_buckets);
    end else if (visit_start) begin
      credit <= credit - 19'(aging.sweep_ticks);
    end
    credit_enough <= credit >= 19'(aging.sweep_ticks);
  end

  assign visit_active = visit_state != VISIT_IDLE;
  assign visit_reserve_request = visit_state == VISIT_RESERVE;
  assign visit_granted = a4_valid && a4_kind == CHECK_VISIT && !a4_blocked;
  assign visit_holding_seen = (visit_active && visit_state != VISIT_RESERVE) || visit_granted;
  assign visit_issue_valid = visit_state == VISIT_READ || (visit_state == VISIT_WRITE && log_room);
  assign visit_issue_write = visit_state == VISIT_WRITE;
  assign visit_write_header = visit_header_next;

  always_ff @(posedge clk) begin
    visit_written <= p3_load && i1_write && i1_source == SOURCE_VISIT && !reset && !sram_in_reset;
  end

  // Next bucket, and the classes that step in a sweep, chosen at its first visit
  always_ff @(posedge clk) begin
    visit_sweep_done <= 1'b0;
    if (reset) begin
      visit_position <= '0;
      sweep_starting <= 1'b1;
      since_closed <= '0;
      since_server <= '0;
      since_open <= '0;
      visit_step <= '0;
    end else if (visit_start) begin
      visit_bucket <= visit_position;
      if (18'(visit_position) + 18'd1 >= aging.sweep_buckets) begin
        visit_position <= '0;
        sweep_starting <= 1'b1;
        visit_sweep_done <= 1'b1;
      end else begin
        visit_position <= visit_position + 1'b1;
        sweep_starting <= 1'b0;
      end
      if (sweep_starting) begin
        visit_step <= {since_open + 16'd1 >= aging.step_open, since_server + 16'd1 >= aging.step_server,
                       since_closed + 16'd1 >= aging.step_closed};
        since_open <= since_open + 16'd1 >= aging.step_open ? '0 : since_open + 16'd1;
        since_server <= since_server + 16'd1 >= aging.step_server ? '0 : since_server + 16'd1;
        since_closed <= since_closed + 16'd1 >= aging.step_closed ? '0 : since_closed + 16'd1;
      end
    end
  end

  // Ways of the header after the visit. Every valid way that steps changes the header. The
  // deleted ways are registered as flags and counted a cycle later, which keeps the class
  // decode and the count out of one path.
  always_comb begin
    visit_header_next = visit_header;
    for (int w = 0; w < WAYS; w++) begin
      logic valid, stepping;
      logic [1:0] age, close;
      {valid, age, close} = {visit_header[12 * w + 11], visit_header[12 * w +: 4]};
      stepping = close == 2'b11 ? visit_step[0] : close == 2'b10 ? visit_step[1] : visit_step[2];
      way_stepped[w] = valid && stepping;
      way_deleted_closed[w] = valid && stepping && age == 2'd3 && close[1];
      way_deleted_idle[w] = valid && stepping && age == 2'd3 && !close[1];
      if (valid && stepping) begin
        if (age == 2'd3) visit_header_next[12 * w +: 12] = '0;
        else visit_header_next[12 * w + 2 +: 2] = age + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    visit_deleted_closed <= 3'($countones(visit_closed_ways));
    visit_deleted_idle <= 3'($countones(visit_idle_ways));
  end

  always_ff @(posedge clk) begin
    stash_age_valid <= 1'b0;
    visit_error <= 1'b0;
    visit_closed_ways <= '0;
    visit_idle_ways <= '0;
    if (reset || sram_in_reset) begin
      visit_state <= VISIT_IDLE;
    end else begin
      unique case (visit_state)
        VISIT_IDLE: begin
          if (visit_start) visit_state <= VISIT_RESERVE;
        end
        VISIT_RESERVE: begin
          if (visit_granted) visit_state <= VISIT_READ;
        end
        VISIT_READ: begin
          if (visit_taken) visit_state <= VISIT_WAIT;
        end
        VISIT_WAIT: begin
          if (r2_visit) begin
            visit_header <= r2_word0;
            visit_uncorrectable <= r2_uncorrectable;
            visit_state <= VISIT_DECIDE;
          end
        end
        VISIT_DECIDE: begin
          // An uncorrectable header is left alone, and so are the stash entries of its bucket.
          visit_changed <= way_stepped != '0;
          if (visit_uncorrectable) begin
            visit_error <= 1'b1;
            visit_state <= VISIT_IDLE;
          end else begin
            visit_closed_ways <= way_deleted_closed;
            visit_idle_ways <= way_deleted_idle;
            stash_age_valid <= 1'b1;
            visit_state <= VISIT_STASH;
          end
        end
        VISIT_STASH: begin
          if (stash_aged_valid) begin
            visit_state <= visit_changed ? VISIT_WRITE : VISIT_IDLE;
          end
        end
        VISIT_WRITE: begin
          if (visit_taken) visit_state <= VISIT_WRITTEN;
        end
        VISIT_WRITTEN: begin
          // The bucket is released in the cycle after the write is loaded, as for a context.
          if (visit_written) visit_state <= VISIT_IDLE;
        end
        default: visit_state <= VISIT_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Events

  // Deletions of one visit come as counts and leave as one pulse a cycle. A visit takes longer
  // than the 21 deletions it can make at most, so the counts never pile up.
  logic [3:0] corrected_pending;
  logic [5:0] aged_closed_pending, aged_idle_pending;
  logic error_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_pending <= '0;
      aged_closed_pending <= '0;
      aged_idle_pending <= '0;
      error_pending <= 1'b0;
      events <= '0;
    end else begin
      corrected_pending <= corrected_pending + 4'(r2_corrected_words) - 4'(corrected_pending != '0);
      aged_closed_pending <= aged_closed_pending + 6'(visit_deleted_closed) +
                             (stash_aged_valid ? 6'(stash_aged_closed) : 6'd0) - 6'(aged_closed_pending != '0);
      aged_idle_pending <= aged_idle_pending + 6'(visit_deleted_idle) +
                           (stash_aged_valid ? 6'(stash_aged_idle) : 6'd0) - 6'(aged_idle_pending != '0);
      // A visit's error waits for a cycle without a request's error.
      error_pending <= (error_pending && event_error) || visit_error;
      events <= '0;
      events[KC_LOOKUPS] <= event_lookup;
      events[KC_HITS] <= event_hit;
      events[KC_INSERTS] <= event_insert;
      events[KC_INSERT_REFUSED] <= event_refused;
      events[KC_RELOCATIONS] <= unit_relocated;
      events[KC_STASH_INSERTS] <= unit_stashed;
      events[KC_ECC_CORRECTED] <= corrected_pending != '0;
      events[KC_ERRORS] <= event_error || error_pending;
      events[KC_AGED_IDLE] <= aged_idle_pending != '0;
      events[KC_AGED_CLOSED] <= aged_closed_pending != '0;
      events[KC_SWEEPS] <= visit_sweep_done;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Checks for simulation

`ifdef ASSERTIONS
  function automatic logic holds(input logic [CONTEXT_W-1:0] k, input bucket_t bucket);
    return first_bucket[k] == bucket || second_bucket[k] == bucket;
  endfunction

  bucket_t write_bucket;
  logic [CONTEXTS-1:0] outstanding;
  splice_request_t held_request [CONTEXTS];
  logic [CONTEXTS-1:0] holding;

  // A context answered by the fast path may already show its requester's next request, and its
  // own request has finished, so it holds no bucket in that cycle.
  assign holding = admitted & ~fast_answered;
  int busy_cycles [CONTEXTS];
  int visit_cycles;

  // Longest time a request can stay (specification, Ordering of requests): inserts run one at a
  // time in arrival order, so a request can wait for one insert of every context, and an insert
  // makes at most 84 reads one after another, each within 70 cycles at an SRAM latency of 30.
  localparam int INSERT_READS = (2 + 2 * WAYS) + 2 * WAYS + 2 * WAYS * (1 + WAYS) + 2;
  localparam int READ_STEP_CYCLES = 70;
  localparam int REQUEST_CYCLES_MAX = CONTEXTS * INSERT_READS * READ_STEP_CYCLES;

  assign write_bucket = i1_address[SPLICE_ADDR_W-1:WORD_BITS];

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      visit_cycles <= 0;
      for (int k = 0; k < CONTEXTS; k++) busy_cycles[k] <= 0;
    end else begin

      // A write leaves only from the bucket's one owner, while no other request holds the bucket.
      if (p3_load && i1_write && i1_source != SOURCE_MAINTAIN) begin
        if (i1_source == SOURCE_INSERT) begin
          assert (insert_active && (write_bucket == insert_first || write_bucket == insert_second ||
                                    (reserve_a_active && write_bucket == reserve_a_bucket) ||
                                    (reserve_b_active && write_bucket == reserve_b_bucket)))
            else $error("splice_lookup: insert writes bucket %h that it does not own", write_bucket);
          assert (!(visit_holding_seen && write_bucket == visit_bucket))
            else $error("splice_lookup: insert writes bucket %h that an aging visit holds", write_bucket);
        end else if (i1_source == SOURCE_VISIT) begin
          assert (visit_state == VISIT_WRITTEN && write_bucket == visit_bucket)
            else $error("splice_lookup: aging write of bucket %h outside its visit", write_bucket);
          assert (!(insert_active && (write_bucket == insert_first || write_bucket == insert_second)))
            else $error("splice_lookup: aging write of bucket %h that an insert holds", write_bucket);
        end else begin
          assert (admitted[i1_source] && writer[i1_source] && holds(i1_source, write_bucket))
            else $error("splice_lookup: context %0d writes bucket %h that it does not own", i1_source, write_bucket);
        end
        for (int j = 0; j < CONTEXTS; j++) begin
          if (CONTEXT_W'(j) != i1_source && !(i1_source == SOURCE_INSERT && CONTEXT_W'(j) == insert_context))
            assert (!(holding[j] && holds(CONTEXT_W'(j), write_bucket)))
              else $error("splice_lookup: bucket %h written while context %0d holds it", write_bucket, j);
        end
      end

      // A context answered by the fast path was not free before, and only one is answered a cycle.
      assert ((ready_mask & fast_answered) == '0 && $onehot0(fast_answered))
        else $error("splice_lookup: fast answer to a free context or to two contexts");

      // A context never has two dropped reads out.
      if (p2_load)
        assert ((pick_new_q & drop) == '0)
          else $error("splice_lookup: speculative read for a context with a dropped read out");

      // A writer is admitted, or a lookup made a writer, only while no other request holds its
      // buckets.
      for (int k = 0; k < CONTEXTS; k++)
        if ((a4_entering[k] && is_writer_op[k]) || a4_upgrading[k])
          for (int j = 0; j < CONTEXTS; j++)
            assert (j == k || !(holding[j] && (holds(CONTEXT_W'(j), first_bucket[k]) ||
                                                holds(CONTEXT_W'(j), second_bucket[k]))))
              else $error("splice_lookup: writer %0d admitted while context %0d holds its bucket", k, j);

      assert (slow_grant_valid == (slow_grant != '0)) else $error("splice_lookup: grant flag out of step");
      assert (!IPV6_ENABLE || final_select_copies == {KEY_GROUPS{head_final_q}})
        else $error("splice_lookup: copies of the head's last-answer flag differ");
      assert (!s0_valid || s0_descriptor_zero == ((s0_onehot[CONTEXTS-1:0] & ~descriptor_fresh) == '0))
        else $error("splice_lookup: fresh descriptor flag of S0 out of step");

      // The compares through first buckets and tags agree with plain bucket compares.
      if (a2_valid)
        for (int j = 0; j < CONTEXTS; j++)
          assert (bucket_share[j] == (a2_first == first_bucket[j] || a2_first == second_bucket[j] ||
                                      a2_second == first_bucket[j] || a2_second == second_bucket[j]))
            else $error("splice_lookup: bucket share of context %0d is %0d against the buckets", j, bucket_share[j]);
      assert (!IPV6_ENABLE || !(s0_load && slow_grant[CONTEXTS] && s0_unit_held))
        else $error("splice_lookup: insert unit granted while S0 holds its previous request");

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

      // The request lines hold until the response, since the contexts keep no copy.
      for (int k = 0; k < CONTEXTS; k++) begin
        if (accept[k]) held_request[k] <= request[k];
        assert (!(outstanding[k] && !response_valid[k] && request[k] != held_request[k]))
          else $error("splice_lookup: request lines of requester %0d changed before its response", k);
      end

      // An aging visit holds its bucket alone and ends in bounded time.
      if (visit_holding_seen)
        for (int j = 0; j < CONTEXTS; j++)
          assert (!(holding[j] && holds(CONTEXT_W'(j), visit_bucket)))
            else $error("splice_lookup: aging visit of bucket %h while context %0d holds it", visit_bucket, j);
      visit_cycles <= visit_state == VISIT_IDLE || sram_in_reset ? 0 : visit_cycles + 1;
      assert (visit_cycles < 20000) else $error("splice_lookup: aging visit stuck in state %0d", visit_state);

      // No request waits for ever outside an sram reset.
      for (int k = 0; k < CONTEXTS; k++) begin
        busy_cycles[k] <= idle[k] || response_valid[k] || sram_in_reset ? 0 : busy_cycles[k] + 1;
        assert (busy_cycles[k] < REQUEST_CYCLES_MAX)
          else $error("splice_lookup: context %0d stuck in state %0d", k, state[k]);
      end

      // Tag queue bounds
      assert (!(push_read && reads_in_flight >= 6'(2 ** TAG_DEPTH_LOG2)))
        else $error("splice_lookup: read tag queue overflow");
      assert (!(sram_response_valid && reads_in_flight == '0 && !sram_in_reset))
        else $error("splice_lookup: response without a read");
    end
  end
`endif

endmodule
