// On-chip stash of the splice table: sixteen flows that found no way in either bucket
//
// Each entry keeps the flow's tag and the low bits of its first bucket in flip-flops as a short
// signature, so the admission stage can tell in one cycle whether a request may be stashed; a
// signature that matches by chance only costs a walk. A probe walks the sixteen entries in LUT
// RAM, comparing tuples, and applies the request's operation to the entry that holds the tuple.
// An aging visit walks the entries' first buckets in LUT RAM from the cycle it is granted its
// bucket and steps the entries of that bucket when the visit asks. Entries are only changed by an
// operation that holds both of the flow's buckets, or by the aging visit of their first bucket,
// so a probe, the bucket search and the aging of the same flow never race.
module splice_stash
  import synproxy_pkg::*;
#(
  parameter int BUCKET_BITS = 17,
  parameter int KEY_W = 96
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    flush,

  // Signature query, on the low bits of the bucket
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BUCKET_BITS-1:0]  query_bucket,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TAG_W-1:0]        query_tag,
  output logic [STASH_ENTRIES-1:0] query_match,

  // Probe of one request
  input  logic                    probe_start,
  input  splice_op_t              probe_op,
  input  logic                    probe_from_server,
  input  logic [KEY_W-1:0]        probe_key,
  input  logic [31:0]             probe_offset,
  output logic                    probe_done,
  output logic                    probe_hit,
  output logic [31:0]             probe_answer_offset,
  output logic [1:0]              probe_answer_close,

  // New entry
  input  logic                    insert_valid,
  input  logic [BUCKET_BITS-1:0]  insert_bucket,
  input  logic [TAG_W-1:0]        insert_tag,
  input  logic [KEY_W-1:0]        insert_key,
  input  logic [31:0]             insert_offset,
  output logic                    insert_done,
  output logic                    insert_placed,

  // Aging visit of one bucket: the walk starts when the visit holds the bucket, and the classes
  // that step are {open, server close, close linger}
  input  logic                    age_start,
  input  logic [BUCKET_BITS-1:0]  age_bucket,
  input  logic                    age_valid,
  input  logic [2:0]              age_step,
  output logic                    aged_valid,
  output logic [4:0]              aged_closed,
  output logic [4:0]              aged_idle
);

  // Signature bits kept in flip-flops
  localparam int QUERY_BUCKET_BITS = 5;

  logic [STASH_ENTRIES-1:0] valid;
  logic [QUERY_BUCKET_BITS-1:0] signature_bucket [STASH_ENTRIES];
  logic [TAG_W-1:0] signature_tag [STASH_ENTRIES];
  logic [1:0] close [STASH_ENTRIES];
  logic [1:0] age [STASH_ENTRIES];
  logic [31:0] offset [STASH_ENTRIES];
  (* ram_style = "block", no_rw_check *) logic [KEY_W-1:0] key [STASH_ENTRIES];
  logic [BUCKET_BITS-1:0] first_bucket [STASH_ENTRIES];

  // Signature query. Each entry's compare is kept as pairs of bits, which holds LUT mapping to
  // two bits a LUT and a short tree.
  localparam int SIGNATURE_W = TAG_W + QUERY_BUCKET_BITS;

  logic [STASH_ENTRIES-1:0] signature_match;
  (* keep *) logic [STASH_ENTRIES*SIGNATURE_W/2-1:0] signature_pair_equal;

  always_comb begin
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      logic [SIGNATURE_W-1:0] entry_signature, query_signature;
      entry_signature = {signature_tag[e], signature_bucket[e]};
      query_signature = {query_tag, query_bucket[QUERY_BUCKET_BITS-1:0]};
      for (int i = 0; i < SIGNATURE_W / 2; i++)
        signature_pair_equal[e * SIGNATURE_W / 2 + i] = entry_signature[2 * i +: 2] == query_signature[2 * i +: 2];
      signature_match[e] = valid[e] && &signature_pair_equal[e * SIGNATURE_W / 2 +: SIGNATURE_W / 2];
    end
  end

  assign query_match = signature_match;

  // Probe walk: read one entry a cycle from the tuple block RAM, register its output, compare it
  // in the next cycle, and act on a registered match in the cycle after. The block RAM's output is
  // slow, so it only feeds flip-flops. The tuple alone decides, since a flow's first bucket and tag
  // follow from it.
  logic probing;
  logic [3:0] index;
  logic index_done;
  splice_op_t op;
  logic from_server;
  logic [KEY_W-1:0] probe_key_q;
  logic [31:0] new_offset;
  logic fetch_valid, fetch_last, fetch_entry_valid;
  logic [3:0] fetch_index;
  logic [KEY_W-1:0] fetch_key;
  logic read_valid, read_last, read_entry_valid;
  logic [3:0] read_index;
  logic [KEY_W-1:0] read_key;
  logic entry_hit;
  logic matched;
  logic [3:0] matched_index;
  logic [1:0] matched_close;
  logic [31:0] matched_offset;
  logic walked;
  logic [1:0] close_set;
  logic [1:0] key_close;

  // The tuple compare is kept as pairs of bits and parts of eight, which holds it to a balanced tree.
  (* keep *) logic [KEY_W/2-1:0] key_equal_pair;
  (* keep *) logic [KEY_W/8-1:0] key_equal_part;

  always_comb begin
    for (int i = 0; i < KEY_W / 2; i++) key_equal_pair[i] = read_key[2 * i +: 2] == probe_key_q[2 * i +: 2];
    for (int i = 0; i < KEY_W / 8; i++) key_equal_part[i] = &key_equal_pair[4 * i +: 4];
  end

  assign entry_hit = read_valid && read_entry_valid && &key_equal_part;
  assign close_set = op == OP_LOOKUP_RST ? (from_server ? 2'b10 : 2'b11) :
                     op == OP_LOOKUP_FIN ? (from_server ? 2'b10 : 2'b01) : 2'b00;
  assign key_close = matched_close | close_set;

  // Lowest free entry, one cycle late: stash inserts come many cycles apart.
  logic [STASH_ENTRIES-1:0] free_onehot;
  logic [3:0] free_index;
  logic free_found;

  splice_first_one #(.N(STASH_ENTRIES)) free_search (.vector(~valid), .first(free_onehot));

  always_ff @(posedge clk) begin
    free_index <= '0;
    for (int e = 0; e < STASH_ENTRIES; e++)
      if (free_onehot[e]) free_index <= 4'(e);
    free_found <= valid != '1;
  end

  // Offsets: written by an insert, either over the entry that holds its tuple or into a new
  // entry. Only one insert runs at a time, so the two never meet.
  logic offset_write;
  logic [3:0] offset_index;
  logic [31:0] offset_data;

  logic overwrite;

  assign overwrite = probing && matched && op == OP_INSERT;
  assign offset_write = overwrite || (insert_valid && !insert_done && free_found);
  assign offset_index = overwrite ? matched_index : free_index;
  assign offset_data = overwrite ? new_offset : insert_offset;

  always_ff @(posedge clk) begin
    if (offset_write) offset[offset_index] <= offset_data;
  end

  // Aging walk: the first bucket of one entry a cycle against the visited bucket. Entries of that
  // bucket cannot be added or removed while the visit holds it, so the walk's matches stand until
  // the visit asks for its step, which waits for the walk if it comes first.
  logic age_walking, age_walked, age_pending;
  logic [3:0] age_index;
  logic age_apply;
  logic [2:0] age_step_q;
  logic [STASH_ENTRIES-1:0] age_match, age_delete, age_advance, age_delete_closed;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      age_walking <= 1'b0;
      age_walked <= 1'b0;
      age_pending <= 1'b0;
      age_apply <= 1'b0;
    end else begin
      if (age_start) begin
        age_walking <= 1'b1;
        age_walked <= 1'b0;
        age_index <= '0;
      end else if (age_walking) begin
        age_match[age_index] <= first_bucket[age_index] == age_bucket;
        age_index <= age_index + 4'd1;
        if (age_index == 4'(STASH_ENTRIES - 1)) begin
          age_walking <= 1'b0;
          age_walked <= 1'b1;
        end
      end
      if (age_valid) begin
        age_pending <= 1'b1;
        age_step_q <= age_step;
      end
      age_apply <= (age_valid || age_pending) && age_walked && !age_apply;
      if (age_apply) begin
        age_pending <= 1'b0;
        age_walked <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      logic stepping;
      stepping = close[e] == 2'b11 ? age_step_q[0] : close[e] == 2'b10 ? age_step_q[1] : age_step_q[2];
      age_delete[e] = age_apply && valid[e] && age_match[e] && stepping && age[e] == 2'd3;
      age_advance[e] = age_apply && valid[e] && age_match[e] && stepping && age[e] != 2'd3;
      age_delete_closed[e] = age_delete[e] && close[e][1];
    end
  end

  // The deleted entries are registered as flags and counted a cycle later, which keeps the
  // count's carry chain away from the class decode.
  logic aged_flagged;
  logic [STASH_ENTRIES-1:0] aged_closed_flags, aged_idle_flags;

  always_ff @(posedge clk) begin
    aged_flagged <= age_apply && !reset && !flush;
    aged_closed_flags <= age_delete_closed;
    aged_idle_flags <= age_delete & ~age_delete_closed;
    aged_valid <= aged_flagged && !reset && !flush;
    aged_closed <= 5'($countones(aged_closed_flags));
    aged_idle <= 5'($countones(aged_idle_flags));
  end

  // Tuples in block RAM, written by a new entry and read by the walk in every cycle
  logic key_write;

  assign key_write = !reset && insert_valid && !insert_done && free_found;

  always_ff @(posedge clk) begin
    if (key_write) key[free_index] <= insert_key;
    fetch_key <= key[index];
    read_key <= fetch_key;
  end

  always_ff @(posedge clk) begin
    probe_done <= 1'b0;
    insert_done <= 1'b0;
    if (reset) begin
      valid <= '0;
      probing <= 1'b0;
      probe_hit <= 1'b0;
      probe_answer_offset <= '0;
      probe_answer_close <= '0;
      insert_placed <= 1'b0;
    end else begin
      // Probe: start, walk, apply the operation to the entry that holds the tuple
      if (flush) begin
        probing <= 1'b0;
      end else if (probe_start && !probing) begin
        probing <= 1'b1;
        index <= '0;
        index_done <= 1'b0;
        fetch_valid <= 1'b0;
        read_valid <= 1'b0;
        matched <= 1'b0;
        walked <= 1'b0;
        op <= probe_op;
        from_server <= probe_from_server;
        probe_key_q <= probe_key;
        new_offset <= probe_offset;
      end else if (probing) begin
        fetch_valid <= !index_done;
        fetch_last <= index == 4'(STASH_ENTRIES - 1);
        fetch_index <= index;
        fetch_entry_valid <= valid[index];
        read_valid <= fetch_valid;
        read_last <= fetch_last;
        read_index <= fetch_index;
        read_entry_valid <= fetch_entry_valid;
        if (index == 4'(STASH_ENTRIES - 1)) index_done <= 1'b1;
        else index <= index + 4'd1;
        matched <= entry_hit;
        matched_index <= read_index;
        matched_close <= close[read_index];
        matched_offset <= offset[read_index];
        walked <= read_valid && read_last;
        if (matched) begin
          probing <= 1'b0;
          probe_done <= 1'b1;
          probe_hit <= 1'b1;
          unique case (op)
            OP_INSERT: begin
              close[matched_index] <= 2'b00;
              age[matched_index] <= 2'd0;
              probe_answer_offset <= new_offset;
              probe_answer_close <= 2'b00;
            end
            OP_DELETE: begin
              valid[matched_index] <= 1'b0;
              probe_answer_offset <= '0;
              probe_answer_close <= 2'b00;
            end
            default: begin
              close[matched_index] <= key_close;
              age[matched_index] <= 2'd0;
              probe_answer_offset <= matched_offset;
              probe_answer_close <= key_close;
            end
          endcase
        end else if (walked) begin
          probing <= 1'b0;
          probe_done <= 1'b1;
          probe_hit <= 1'b0;
          probe_answer_offset <= '0;
          probe_answer_close <= 2'b00;
        end
      end

      // New entry in the lowest free slot
      if (insert_valid && !insert_done) begin
        insert_done <= 1'b1;
        insert_placed <= free_found;
        if (free_found) begin
          valid[free_index] <= 1'b1;
          signature_bucket[free_index] <= insert_bucket[QUERY_BUCKET_BITS-1:0];
          signature_tag[free_index] <= insert_tag;
          close[free_index] <= 2'b00;
          age[free_index] <= 2'd0;
          first_bucket[free_index] <= insert_bucket;
        end
      end

      // Aging, on entries that no probe or insert can touch meanwhile
      for (int e = 0; e < STASH_ENTRIES; e++) begin
        if (age_advance[e]) age[e] <= age[e] + 2'd1;
        if (age_delete[e]) valid[e] <= 1'b0;
      end
    end
  end

endmodule
