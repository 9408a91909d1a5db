// Splice rewrite of one forwarded frame: sequence or acknowledgment field and one checksum
//
// The new field and the RFC 1624 checksum update are computed from the values the parser
// captured, in the few cycles after load, and substituted as the frame streams through. The field
// is a segment's own or the one an ICMP error quotes, and the checksum the TCP checksum or the
// ICMP checksum. Both sit at least 18 words into the frame, well after the six-cycle computation.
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
  logic [6:0]  field_position;
  logic [6:0]  checksum_position;
  logic [31:0] field_after;
  logic [16:0] sum;
  logic [2:0]  stage;
  logic [6:0]  next_index;  // index of the word after the one taken

  // Parameters of the frame. The offset, old field and old checksum are read from the descriptor
  // in the load cycle and the next one only, since the parser may fill the descriptor again two
  // cycles after load (simulation assertion in the parser).
  always_ff @(posedge clk) begin
    if (load) begin
      active <= enable && offset != 32'd0;
      field_position <= field_word;
      checksum_position <= checksum_word;
      field_after <= subtract ? field_old - offset : field_old + offset;
    end
    if (reset) active <= 1'b0;
  end

  // HC' = ~(~HC + ~m + m') over both halves of the field, one term a cycle into an end-around
  // carry sum through one adder, then two folds of the carry: ~HC and ~m high in the load cycle,
  // ~m low in the next, then both halves of the new field. The complements are taken at 16 bits
  // before widening, or the widened upper bits would be set too.
  logic [15:0] sum_left, sum_right;
  logic        sum_carry;
  /* verilator lint_off UNUSEDSIGNAL */  // bit 0 only carries the end-around carry in
  logic [17:0] sum_next;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    sum_left = load ? ~checksum_old : sum[15:0];
    sum_carry = !load && sum[16];
    if (load) sum_right = ~field_old[31:16];
    else begin
      unique case (stage)
        3'd0: sum_right = ~field_old[15:0];
        3'd1: sum_right = field_after[31:16];
        3'd2: sum_right = field_after[15:0];
        default: sum_right = 16'd0;
      endcase
    end
  end

  // The carry enters as the low bit of both operands, so one carry chain adds all three.
  assign sum_next = {1'b0, sum_left, 1'b1} + {1'b0, sum_right, sum_carry};

  always_ff @(posedge clk) begin
    if (load) stage <= 3'd0;
    else if (stage != 3'd5) stage <= stage + 3'd1;
    if (load || stage != 3'd5) sum <= sum_next[17:1];
    if (reset) stage <= 3'd5;
  end

  logic        checksum_ready;
  logic [15:0] folded;

  assign checksum_ready = stage == 3'd5;
  assign folded = sum[15:0];

  // Substitution. Which word of the three is substituted in the word that comes next is registered,
  // and its value selected from the registered field and sum, so a frame word read from the block
  // RAM passes a single 2:1 select. The index only moves with a taken word, so it counts the word
  // after the one taken, and the value, not registered, picks up a checksum that settles
  // meanwhile. The low field word is the one after the high word.
  typedef enum logic [1:0] {SUBSTITUTE_NONE, SUBSTITUTE_HIGH, SUBSTITUTE_LOW, SUBSTITUTE_CHECKSUM} substitute_t;

  substitute_t substitute;
  logic [15:0] substitute_value;

  always_comb begin
    unique case (substitute)
      SUBSTITUTE_HIGH: substitute_value = field_after[31:16];
      SUBSTITUTE_LOW: substitute_value = field_after[15:0];
      default: substitute_value = ~folded;
    endcase
  end

  always_ff @(posedge clk) begin
    if (load) begin
      next_index <= 7'd1;
      substitute <= SUBSTITUTE_NONE;
    end else if (in_valid && next_index != 7'd0) begin
      next_index <= next_index + 7'd1;
      substitute <= SUBSTITUTE_NONE;
      if (active) begin
        if (next_index == field_position) substitute <= SUBSTITUTE_HIGH;
        if (substitute == SUBSTITUTE_HIGH) substitute <= SUBSTITUTE_LOW;
        if (next_index == checksum_position) substitute <= SUBSTITUTE_CHECKSUM;
      end
    end

    // The invalid low byte of an odd last word still holds the good bit, so it is cleared.
    out_valid <= in_valid;
    if (in_valid) begin
      out_word <= in_word;
      if (substitute != SUBSTITUTE_NONE) out_word.data <= substitute_value;
      if (in_word.odd) out_word.data[7:0] <= 8'h00;
    end
    if (reset) out_valid <= 1'b0;
  end

`ifndef SYNTHESIS
  logic [6:0] word_index;

  assign word_index = next_index - 7'd1;

  always_ff @(posedge clk) begin
    if (!reset && in_valid && active && word_index == checksum_position && !checksum_ready)
      $error("splice_rewrite: checksum word reached before the update was computed");
    if (!reset && in_valid && ((substitute != SUBSTITUTE_NONE) != (active && (word_index == field_position
                                                                             || word_index == field_position + 7'd1
                                                                             || word_index == checksum_position))
                               || (substitute != SUBSTITUTE_NONE
                                   && substitute_value != (word_index == checksum_position ? ~folded
                                                           : word_index == field_position + 7'd1 ? field_after[15:0]
                                                           : field_after[31:16]))))
      $error("splice_rewrite: substituted word or value differs from its position");
  end
`endif
endmodule
