// Pending context table: read, update and write back, one op a cycle
//
// An op passes five stages: address (A), RAM output (R), correction (C), update (U) and write
// (W). In U the owner sees the value of the op's index and drives the next value, which W writes
// to both RAMs. Every op writes its next value back, unchanged or not. The RAM read of an op
// misses the writes of the four ops ahead of it, so an op that finds one of its index among them
// in A is cancelled: it passes the later stages without a write, and its owner issues it again.
// No value is ever forwarded. Contexts are stored under SECDED and side words under two even
// parity bits, one over the side fields that HOLD_MASK names and one over the rest. An op that
// reads a corrected value only writes it back, one that reads a value failing its check only
// writes zero (a free context), and the owner issues either again, so no owner ever decides on a
// flipped bit and its compares in C can use the uncorrected value.
module pending_table #(
  parameter int INDEX_W = 11,
  parameter int CONTEXT_W = 135,
  parameter int SIDE_W = 44,
  parameter int TAG_W = 3,
  parameter logic [SIDE_W-1:0] HOLD_MASK = '0,
  parameter bit WEIGHT_THREE = 1'b0  // check columns of weight three only
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 issue_valid,
  input  logic [INDEX_W-1:0]   issue_index,
  input  logic [TAG_W-1:0]     issue_tag,
  output logic [TAG_W-1:0]     read_tag,         // op in R, which enters C in the next cycle
  output logic                 correct_valid,
  output logic [INDEX_W-1:0]   correct_index,
  output logic [TAG_W-1:0]     correct_tag,      // op in C, which enters U in the next cycle
  output logic                 update_valid,
  output logic [INDEX_W-1:0]   update_index,
  output logic [TAG_W-1:0]     update_tag,
  output logic [CONTEXT_W-1:0] update_context,
  output logic [SIDE_W-1:0]    update_side,
  output logic                 update_retry,       // scrubbed, discarded or cancelled, to be issued again
  output logic                 update_scrub,       // a corrected RAM value, written back
  output logic                 update_discard,     // a value that failed its check, zero written back
  output logic                 update_hold_failed, // of those, a side word whose HOLD_MASK parity failed
  output logic [CONTEXT_W-1:0] correct_candidate,  // the uncorrected RAM value in C
  output logic [SIDE_W-1:0]    correct_side,       // the unchecked side word in C
  input  logic [CONTEXT_W-1:0] next_context,
  input  logic [SIDE_W-1:0]    next_side,
  output logic [2:0]           occupancy         // ops in stages A to W
);
  localparam int ENTRIES = 1 << INDEX_W;

  function automatic logic code_column(input int value);
    return WEIGHT_THREE ? $countones(value) == 3 : $countones(value) >= 3 && $countones(value) % 2 == 1;
  endfunction

  function automatic int check_width(input int data_width);
    for (int width = 4; width < 16; width++) begin
      int columns = 0;
      for (int value = 0; value < (1 << width); value++)
        if (code_column(value)) columns++;
      if (columns >= data_width) return width;
    end
    return 16;
  endfunction

  localparam int CHECK_W = check_width(CONTEXT_W);
  localparam int CODE_W = CONTEXT_W + CHECK_W;
  localparam int GROUPS = CONTEXT_W / 4 + 2;

  typedef struct packed {
    logic               valid;
    logic               cancel;
    logic [INDEX_W-1:0] index;
    logic [TAG_W-1:0]   tag;
  } op_t;

  typedef struct packed {
    logic                 valid;
    logic [INDEX_W-1:0]   index;
    logic [CONTEXT_W-1:0] context_value;
    logic [SIDE_W-1:0]    side_value;
  } write_t;

  op_t a_op, r_op, c_op, u_op;
  write_t w_write;

  // Memories
  // A read of the index being written in the same cycle is one of the four missed writes, which
  // cancel the op. The RAM's collision output is never used, and no_rw_check keeps synthesis from
  // adding a bypass for it.
  (* no_rw_check *) logic [CODE_W-1:0] context_memory [ENTRIES];
  (* no_rw_check *) logic [SIDE_W+1:0] side_memory [ENTRIES];
  logic [CODE_W-1:0] context_read;
  logic [SIDE_W+1:0] side_read;
  logic [CODE_W-1:0] context_encoded;
  logic [CHECK_W-1:0] write_check;

  // Check bits of the write
  // Each is one parity tree over its data bits, because the code's own encoder folds the columns
  // into a chain that took seven LUT levels into the RAM of the dual-stack context. The columns
  // are the code's, and the encoder is kept to check them in simulation.
  function automatic logic [CHECK_W-1:0][CONTEXT_W-1:0] check_masks();
    logic [CHECK_W-1:0][CONTEXT_W-1:0] masks = '0;
    int column = 0;
    for (int value = 0; value < (1 << CHECK_W) && column < CONTEXT_W; value++) begin
      if (code_column(value)) begin
        for (int k = 0; k < CHECK_W; k++) masks[k][column] = 1'((value >> k) & 1);
        column++;
      end
    end
    return masks;
  endfunction

  localparam logic [CHECK_W-1:0][CONTEXT_W-1:0] CHECK_MASKS = check_masks();

  always_comb begin
    for (int k = 0; k < CHECK_W; k++) write_check[k] = ^(w_write.context_value & CHECK_MASKS[k]);
  end

  always_ff @(posedge clk) begin
    if (w_write.valid) begin
      context_memory[w_write.index] <= {write_check, w_write.context_value};
      side_memory[w_write.index] <= {^(w_write.side_value & HOLD_MASK), ^(w_write.side_value & ~HOLD_MASK),
                                     w_write.side_value};
    end
  end

  always_ff @(posedge clk) begin
    context_read <= context_memory[a_op.index];
    side_read <= side_memory[a_op.index];
  end

  // Stage registers
  logic [CODE_W-1:0] c_context_raw;
  logic [SIDE_W+1:0] c_side_raw;
  logic [CHECK_W-1:0][GROUPS-1:0] r_partial, c_partial;

  // Writes that the read in A misses: ops in R, C and U that will write, and the write in W
  logic a_missed_write;

  assign a_missed_write = (r_op.valid && !r_op.cancel && r_op.index == a_op.index) ||
                          (c_op.valid && !c_op.cancel && c_op.index == a_op.index) ||
                          (u_op.valid && !u_op.cancel && u_op.index == a_op.index) ||
                          (w_write.valid && w_write.index == a_op.index);

  always_ff @(posedge clk) begin
    a_op <= '{valid: issue_valid, cancel: 1'b0, index: issue_index, tag: issue_tag};
    r_op <= a_op;
    r_op.cancel <= a_missed_write;
    c_op <= r_op;
    u_op <= c_op;
    c_context_raw <= context_read;
    c_partial <= r_partial;
    c_side_raw <= side_read;
    if (reset) begin
      a_op.valid <= 1'b0;
      r_op.valid <= 1'b0;
      c_op.valid <= 1'b0;
      u_op.valid <= 1'b0;
    end
  end

  // Correction
  logic [CONTEXT_W-1:0] c_context;
  logic c_corrected, c_uncorrectable;
  logic c_parity_error, c_hold_error;

  context_ecc #(.DATA_W(CONTEXT_W), .CHECK_W(CHECK_W), .WEIGHT_THREE(WEIGHT_THREE)) ecc (
    .encode_data(w_write.context_value), .encode_word(context_encoded),
    .read_word(context_read), .read_partial(r_partial),
    .decode_word(c_context_raw), .decode_partial(c_partial), .decode_data(c_context),
    .decode_corrected(c_corrected), .decode_uncorrectable(c_uncorrectable)
  );

  assign c_hold_error = c_side_raw[SIDE_W+1] ^ ^(c_side_raw[SIDE_W-1:0] & HOLD_MASK);
  assign c_parity_error = c_hold_error || (c_side_raw[SIDE_W] ^ ^(c_side_raw[SIDE_W-1:0] & ~HOLD_MASK));

  // U stage inputs
  logic [CONTEXT_W-1:0] u_context;
  logic [SIDE_W-1:0]    u_side;
  logic                 c_discard;
  logic                 u_discarded;
  logic                 u_hold_failed;
  logic                 u_scrub;
  logic                 u_retry;

  assign c_discard = c_uncorrectable || c_parity_error;

  always_ff @(posedge clk) begin
    u_context <= c_context;
    u_side <= c_side_raw[SIDE_W-1:0];
    u_discarded <= c_discard && !c_op.cancel;
    u_hold_failed <= c_hold_error && !c_op.cancel;
    u_scrub <= c_corrected && !c_discard && !c_op.cancel;
    u_retry <= c_corrected || c_discard || c_op.cancel;
  end

  assign correct_candidate = c_context_raw[CONTEXT_W-1:0];
  assign correct_side = c_side_raw[SIDE_W-1:0];

  always_comb begin
    update_valid = u_op.valid;
    update_index = u_op.index;
    update_tag = u_op.tag;
    update_retry = u_retry;
    update_scrub = u_scrub;
    update_discard = u_discarded;
    update_hold_failed = u_hold_failed;
    update_context = u_context;
    update_side = u_side;
  end

  // Write stage
  always_ff @(posedge clk) begin
    w_write <= '{valid: u_op.valid && !u_op.cancel, index: u_op.index, context_value: next_context,
                 side_value: next_side};
    if (reset) w_write.valid <= 1'b0;
  end

  assign read_tag = r_op.tag;
  assign correct_valid = c_op.valid;
  assign correct_index = c_op.index;
  assign correct_tag = c_op.tag;

  // Occupancy is counted as the stages are loaded, so the owners' issue test starts from a register.
  always_ff @(posedge clk) begin
    occupancy <= 3'(issue_valid) + 3'(a_op.valid) + 3'(r_op.valid) + 3'(c_op.valid) +
                 3'(u_op.valid && !u_op.cancel);
    if (reset) occupancy <= '0;
  end

`ifndef SYNTHESIS
  // Hazard checks: every op that is not cancelled uses the last value committed to its index, and
  // no op between the read and the write of another one of its index writes.
  logic [CONTEXT_W-1:0] shadow_context [ENTRIES];
  logic [SIDE_W-1:0]    shadow_side [ENTRIES];
  logic [ENTRIES-1:0]   shadow_known;

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_known <= '0;
    end else if (w_write.valid) begin
      shadow_context[w_write.index] <= w_write.context_value;
      shadow_side[w_write.index] <= w_write.side_value;
      shadow_known[w_write.index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (w_write.valid)
      assert ({write_check, w_write.context_value} == context_encoded)
        else $error("pending_table: check bits of index %0d differ from the code's", w_write.index);
    if (!reset)
      assert (occupancy == 3'(a_op.valid) + 3'(r_op.valid) + 3'(c_op.valid) + 3'(u_op.valid) +
                           3'(w_write.valid))
        else $error("pending_table: occupancy %0d differs from the stages", occupancy);
    if (!reset && u_op.valid && !u_op.cancel)
      assert (!(c_op.valid && !c_op.cancel && c_op.index == u_op.index) &&
              !(r_op.valid && !r_op.cancel && r_op.index == u_op.index) &&
              !(a_op.valid && !a_missed_write && a_op.index == u_op.index))
        else $error("pending_table: two ops of index %0d between one's read and its write", u_op.index);
    if (!reset && u_op.valid && !u_retry && shadow_known[u_op.index])
      assert (update_context == shadow_context[u_op.index] && update_side == shadow_side[u_op.index])
        else $error("pending_table: stale value used for index %0d", u_op.index);
  end
`endif

endmodule
