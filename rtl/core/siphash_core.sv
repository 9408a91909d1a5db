// SipHash-2-4, one half SipRound a cycle
//
// Both halves of a SipRound add two pairs of words, rotate and mix, and differ only in which
// words they take and in the rotation amounts. The core therefore holds the state as (a, b, c, d),
// which is (v0, v1, v2, v3) before a first half and (v2, v1, v0, v3) before a second half, so one
// datapath with two adders serves both. Message words enter, under one-bit inject flags, as the
// state is stored after a block's last round. A start loads the state from the key, and the
// message store keeps the blocks of the start; a message of n words takes 4n + 8 cycles, and done
// pulses after the last half round.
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

  logic [63:0] a, b, c, d;
  logic inject_a, inject_c, inject_d;

  // v0 takes the finished block whenever v2 or v3 takes its word.
  assign inject_a = inject_c || inject_d;
  logic [COUNT_W-1:0] block_total;
  logic [ROUND_W-1:0] round;
  logic busy;

  function automatic logic [63:0] rotate(input logic [63:0] value, input int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  logic [MAX_BLOCKS-1:0][63:0] pending_blocks;
  logic second_half;
  logic [63:0] sum_ab, sum_cd, mixed_b, mixed_d;

  always_comb begin
    sum_ab = a + b;
    sum_cd = c + d;
    mixed_b = (second_half ? rotate(b, 17) : rotate(b, 13)) ^ sum_ab;
    mixed_d = (second_half ? rotate(d, 21) : rotate(d, 16)) ^ sum_cd;
  end

  // Injection after the round now in progress: the finished block into v0, the next block into
  // v3, and 0xff into v2 ahead of the finalization rounds
  logic [ROUND_W-1:0] next_round, final_round;
  logic block_boundary, last_half;

  always_comb begin
    next_round = round + ROUND_W'(1);
    final_round = ROUND_W'(2 * block_total);
    block_boundary = !next_round[0] && next_round <= final_round;
    last_half = second_half && next_round == final_round + ROUND_W'(4);
  end

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (reset) begin
      busy <= 1'b0;
      second_half <= 1'b0;
      round <= '0;
      inject_c <= 1'b0;
      inject_d <= 1'b0;
    end else if (start && !busy) begin
      a <= key[63:0] ^ 64'h736f6d6570736575;
      b <= key[127:64] ^ 64'h646f72616e646f6d;
      c <= key[63:0] ^ 64'h6c7967656e657261;
      d <= key[127:64] ^ 64'h7465646279746573 ^ blocks[0];
      block_total <= block_count;
      round <= '0;
      second_half <= 1'b0;
      busy <= 1'b1;
    end else if (busy) begin
      a <= sum_cd ^ (inject_a ? pending_blocks[0] : 64'd0);
      b <= mixed_b;
      c <= rotate(sum_ab, 32) ^ {56'd0, {8{inject_c}}};
      d <= mixed_d ^ (inject_d ? pending_blocks[1 % MAX_BLOCKS] : 64'd0);
      second_half <= !second_half;

      // Flags are set during a first half and used as it ends its round.
      inject_c <= !second_half && block_boundary && next_round == final_round;
      inject_d <= !second_half && block_boundary && next_round != final_round;
      if (second_half) round <= next_round;

      if (last_half) begin
        busy <= 1'b0;
        done <= 1'b1;
        result <= sum_cd ^ mixed_b ^ rotate(sum_ab, 32) ^ mixed_d;
      end
    end
  end

  // Message store. It follows the blocks while the core is idle, so it holds the start's message
  // without taking the start into its enable. The blocks shift only at the end of a second half,
  // so they still hold the words that the flags name, and the flags, registered, are the block
  // boundary of that round.
  always_ff @(posedge clk) begin
    if (!busy) pending_blocks <= blocks;
    else if (second_half && inject_a) pending_blocks <= pending_blocks >> 64;
  end

  assign ready = !busy && !reset;

`ifndef SYNTHESIS
  // The blocks shift at the boundary of the round that the second half ends.
  always_ff @(posedge clk) begin
    if (!reset && busy && second_half)
      assert (inject_a == block_boundary) else $error("siphash_core: inject flags differ from the block boundary");
  end
`endif

endmodule
