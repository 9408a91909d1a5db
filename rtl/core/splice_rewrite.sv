// Splice rewrite of one forwarded frame: sequence or acknowledgment field and one checksum
//
// The new field and the RFC 1624 checksum update are computed from the values the parser
// captured, in the few cycles after load, and substituted as the frame streams through. The field
// is a segment's own or the one an ICMP error quotes, and the checksum the TCP checksum or the
// ICMP checksum. Both sit at least 18 words into the frame, well after the five-cycle computation.
// A zero offset leaves the frame untouched.
module splice_rewrite
  import synproxy_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        load,
  input  logic        enable,
  input  logic        subtract,
  input  logic [31:0] offset,
  input  logic [31:0] field_old,
  input  logic [15:0] checksum_old,
  input  logic [6:0]  field_word,
  input  logic [6:0]  checksum_word,
  input  logic        in_valid,
  input  lane_t       in_word,
  output logic        out_valid,
  output lane_t       out_word
);
  logic        active;
  logic        field_subtract;
  logic [31:0] field_offset;
  logic [31:0] field_before;
  logic [15:0] checksum_before;
  logic [6:0]  field_position;
  logic [6:0]  checksum_position;
  logic [31:0] field_after;
  logic [17:0] high_sum;
  logic [16:0] low_sum;
  logic        sum_valid;
  logic [18:0] update_sum;
  logic        fold_valid;
  logic [15:0] folded;
  logic [2:0]  stage;
  logic [6:0]  word_index;

  // Parameters of the frame
  always_ff @(posedge clk) begin
    if (load) begin
      active <= enable && offset != 32'd0;
      field_subtract <= subtract;
      field_offset <= offset;
      field_before <= field_old;
      checksum_before <= checksum_old;
      field_position <= field_word;
      checksum_position <= checksum_word;
    end
    if (reset) active <= 1'b0;
  end

  // New field, then HC' = ~(~HC + ~m + m') over both halves of the field. The complements are
  // taken at 16 bits before widening, or the widened upper bits would be set too.
  logic [15:0] checksum_inverted, high_inverted, low_inverted;

  assign checksum_inverted = ~checksum_before;
  assign high_inverted = ~field_before[31:16];
  assign low_inverted = ~field_before[15:0];

  always_ff @(posedge clk) begin
    field_after <= field_subtract ? field_before - field_offset : field_before + field_offset;
    high_sum <= 18'(checksum_inverted) + 18'(high_inverted) + 18'(field_after[31:16]);
    low_sum <= 17'(low_inverted) + 17'(field_after[15:0]);
    update_sum <= 19'(high_sum) + 19'(low_sum);
  end

  // Stage count since load, so the substitution never uses a value still in flight
  always_ff @(posedge clk) begin
    if (load) stage <= 3'd0;
    else if (stage != 3'd4) stage <= stage + 3'd1;
    sum_valid <= stage == 3'd3;
    if (reset) begin
      stage <= 3'd4;
      sum_valid <= 1'b0;
    end
  end

  checksum_fold #(.SUM_W(19)) fold (
    .clk, .reset,
    .in_valid(sum_valid), .in_sum(update_sum),
    .out_valid(fold_valid), .out_sum(folded)
  );

  logic checksum_ready;

  always_ff @(posedge clk) begin
    if (load) checksum_ready <= 1'b0;
    else if (fold_valid) checksum_ready <= 1'b1;
    if (reset) checksum_ready <= 1'b0;
  end

  // Substitution. The word to substitute and its value are registered for the word that comes
  // next, so a frame word read from the block RAM passes a single 2:1 select. They are worked out
  // both for the index after the word being taken and for the index of the next word, the second
  // used while no word is taken, so a checksum that settles meanwhile is picked up.
  logic [6:0] field_low_position;

  typedef struct packed {
    logic        substitute;
    logic [15:0] value;
  } substitution_t;

  function automatic substitution_t substitution_at(input logic [6:0] index);
    substitution_at = '{substitute: 1'b0, value: ~folded};
    if (index == field_position) substitution_at = '{substitute: 1'b1, value: field_after[31:16]};
    if (index == field_low_position) substitution_at = '{substitute: 1'b1, value: field_after[15:0]};
    if (index == checksum_position) substitution_at = '{substitute: 1'b1, value: ~folded};
    substitution_at.substitute = substitution_at.substitute && active;
  endfunction

  logic [6:0]    next_index;
  substitution_t after_taken, after_idle;
  logic          substitute;
  logic [15:0]   substitute_value;

  assign after_taken = substitution_at(next_index);
  assign after_idle = substitution_at(word_index);

  always_ff @(posedge clk) begin
    if (load) begin
      word_index <= 7'd0;
      next_index <= 7'd1;
      field_low_position <= field_word + 7'd1;
    end else if (in_valid && word_index != 7'd127) begin
      word_index <= next_index;
      if (next_index != 7'd127) next_index <= next_index + 7'd1;
    end

    {substitute, substitute_value} <= in_valid ? after_taken : after_idle;
    if (load) substitute <= 1'b0;

    out_valid <= in_valid;
    if (in_valid) begin
      out_word <= in_word;
      if (substitute) out_word.data <= substitute_value;
    end
    if (reset) out_valid <= 1'b0;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && in_valid && active && word_index == field_position && stage == 3'd0)
      $error("splice_rewrite: field word reached before the new field was computed");
    if (!reset && in_valid && active && word_index == checksum_position && !checksum_ready)
      $error("splice_rewrite: checksum word reached before the update was computed");
    if (!reset && in_valid && (substitute != (active && (word_index == field_position || word_index == field_position + 7'd1
                                                         || word_index == checksum_position))
                               || (substitute && substitute_value != (word_index == checksum_position ? ~folded
                                                                      : word_index == field_position + 7'd1 ? field_after[15:0]
                                                                      : field_after[31:16]))))
      $error("splice_rewrite: substituted word or value differs from its position");
  end
`endif
endmodule
