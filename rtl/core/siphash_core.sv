// SipHash-2-4, one half SipRound a cycle
//
// A start loads the initial state from the key and latches the message words. Each block takes
// two compression rounds and the last block is followed by four finalization rounds, so a
// message of n words takes 4n + 8 cycles and done pulses one cycle after the last half round.
// The message injections are applied through mask registers at the input of a first half, which
// keeps them off the adder path.
module siphash_core #(
  parameter int MAX_BLOCKS = 4,
  localparam int COUNT_W = $clog2(MAX_BLOCKS + 1)
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         start,
  input  logic [127:0]                 key,          // key byte i in [8i +: 8]
  input  logic [MAX_BLOCKS-1:0][63:0]  blocks,       // little-endian words, length byte in the last
  input  logic [COUNT_W-1:0]           block_count,  // at least 1
  output logic                         ready,
  output logic                         done,
  output logic [63:0]                  result
);
  localparam int ROUND_W = $clog2(2 * MAX_BLOCKS + 5);

  logic [63:0] v0, v1, v2, v3;
  logic [63:0] mask0, mask2, mask3;
  logic [MAX_BLOCKS-1:0][63:0] pending_blocks;
  logic [COUNT_W-1:0] block_total;
  logic [ROUND_W-1:0] round;
  logic second_half;
  logic busy;

  function automatic logic [63:0] rotate(input logic [63:0] value, input int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  // First half round, masks applied
  logic [63:0] first_in0, first_in2, first_in3;
  logic [63:0] first_sum0, first_sum2;
  logic [63:0] first_v0, first_v1, first_v2, first_v3;

  always_comb begin
    first_in0 = v0 ^ mask0;
    first_in2 = v2 ^ mask2;
    first_in3 = v3 ^ mask3;
    first_sum0 = first_in0 + v1;
    first_sum2 = first_in2 + first_in3;
    first_v0 = rotate(first_sum0, 32);
    first_v1 = rotate(v1, 13) ^ first_sum0;
    first_v2 = first_sum2;
    first_v3 = rotate(first_in3, 16) ^ first_sum2;
  end

  // Second half round
  logic [63:0] second_sum0, second_sum2;
  logic [63:0] second_v0, second_v1, second_v2, second_v3;

  always_comb begin
    second_sum0 = v0 + v3;
    second_sum2 = v2 + v1;
    second_v0 = second_sum0;
    second_v3 = rotate(v3, 21) ^ second_sum0;
    second_v1 = rotate(v1, 17) ^ second_sum2;
    second_v2 = rotate(second_sum2, 32);
  end

  // Round that the next first half belongs to
  logic [ROUND_W-1:0] next_round;
  logic [ROUND_W-1:0] final_round;
  logic block_boundary;

  always_comb begin
    next_round = round + ROUND_W'(1);
    final_round = ROUND_W'(2 * block_total);
    block_boundary = !next_round[0] && next_round <= final_round;
  end

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (reset) begin
      busy <= 1'b0;
      second_half <= 1'b0;
      round <= '0;
      mask0 <= '0;
      mask2 <= '0;
      mask3 <= '0;
    end else if (start && !busy) begin
      v0 <= key[63:0] ^ 64'h736f6d6570736575;
      v1 <= key[127:64] ^ 64'h646f72616e646f6d;
      v2 <= key[63:0] ^ 64'h6c7967656e657261;
      v3 <= key[127:64] ^ 64'h7465646279746573;
      pending_blocks <= blocks;
      block_total <= block_count;
      mask0 <= '0;
      mask2 <= '0;
      mask3 <= blocks[0];
      round <= '0;
      second_half <= 1'b0;
      busy <= 1'b1;
    end else if (busy && !second_half) begin
      v0 <= first_v0;
      v1 <= first_v1;
      v2 <= first_v2;
      v3 <= first_v3;
      second_half <= 1'b1;
    end else if (busy) begin
      v0 <= second_v0;
      v1 <= second_v1;
      v2 <= second_v2;
      v3 <= second_v3;
      second_half <= 1'b0;
      round <= next_round;

      // Masks for the next round: the finished block into v0, the next one into v3
      mask0 <= '0;
      mask2 <= '0;
      mask3 <= '0;
      if (block_boundary) begin
        mask0 <= pending_blocks[0];
        pending_blocks <= pending_blocks >> 64;
        if (next_round == final_round) mask2 <= 64'h00000000000000ff;
        else mask3 <= pending_blocks[1 % MAX_BLOCKS];
      end

      if (next_round == final_round + ROUND_W'(4)) begin
        busy <= 1'b0;
        done <= 1'b1;
        result <= second_v0 ^ second_v1 ^ second_v2 ^ second_v3;
      end
    end
  end

  assign ready = !busy && !reset;

endmodule
