// Cookie engine: SipHash-2-4 over the tuple, client ISN, slot counter and cookie fields
//
// An accepted request picks the slot counter and key, assembles the message and starts the hash
// core in the same cycle, so a later key commit or slot step cannot change a hash in flight. The
// core computes a half SipRound a cycle, and the result comes 26 cycles after acceptance for an
// IPv4 message and 38 cycles after it for the 48-byte IPv6 message of the dual-stack engine. The
// cookie fields travel in bits [31:27] of request_cookie: the whole cookie for a validation, {slot,
// key id, MSS index} for a recomputation and the MSS index in [28:27] for an issue.
module cookie_engine
  import synproxy_pkg::*, cookie_common_pkg::*;
#(
  parameter bit IPV6_ENABLE = 1'b0
) (
  input  logic          clk,
  input  logic          reset,
  input  logic [31:0]   slot_counter,
  input  logic [127:0]  key_current,
  input  logic [127:0]  key_previous,
  input  logic          key_id_current,
  input  logic          request_valid,
  output logic          request_ready,
  input  cookie_op_t    request_op,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          request_ipv6,  // read by the dual-stack engine only
  /* verilator lint_on UNUSEDSIGNAL */
  input  tuple_t        request_tuple,
  input  logic [31:0]   request_isn,
  input  logic [31:0]   request_cookie,
  output logic          result_valid,
  output logic [31:0]   result_cookie,
  output logic          result_match
);
  localparam int MAX_BLOCKS = IPV6_ENABLE ? 7 : 4;
  localparam int COUNT_W = $clog2(MAX_BLOCKS + 1);
  localparam int MESSAGE_W = MAX_BLOCKS * 64;

  logic accept, core_ready;

  assign request_ready = core_ready;
  assign accept = request_valid && request_ready;

  // Counter and key for the request
  logic [1:0]   slot_bits;
  logic         key_id;
  logic [1:0]   mss_index;
  logic [1:0]   slot_distance;
  logic [31:0]  counter;
  logic         slot_ok;
  logic [127:0] key;

  always_comb begin
    if (request_op == COOKIE_ISSUE) begin
      slot_bits = slot_counter[1:0];
      key_id = key_id_current;
    end else begin
      slot_bits = request_cookie[31:30];
      key_id = request_cookie[29];
    end
    mss_index = request_cookie[28:27];

    // Most recent counter value not above the current one with these low bits
    slot_distance = slot_counter[1:0] - slot_bits;
    counter = slot_counter - 32'(slot_distance);
    slot_ok = slot_distance == 2'd0 || (slot_distance == 2'd1 && slot_counter != 32'd0);

    key = key_id == key_id_current ? key_current : key_previous;
  end

  // Message words, network byte order inside, little-endian words for the hash
  logic [7:0] fields;
  logic [MAX_BLOCKS-1:0][63:0] blocks;
  logic [COUNT_W-1:0] block_count;

  function automatic logic [MAX_BLOCKS-1:0][63:0] to_words(input logic [MESSAGE_W-1:0] bytes,
                                                          input int length);
    logic [MAX_BLOCKS-1:0][63:0] words;
    words = '0;
    for (int position = 0; position < MAX_BLOCKS * 8; position++) begin
      if (position < length)
        words[position / 8][8 * (position % 8) +: 8] = bytes[MESSAGE_W - 8 * position - 8 +: 8];
    end
    if (length / 8 < MAX_BLOCKS) words[length / 8][63:56] = 8'(length);
    return words;
  endfunction

  // The message is assembled at the IPv6 size, and the IPv4 variant keeps its first four words.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [447:0] message;  // the low words are padding in the IPv4 variant
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    fields = {5'd0, key_id, mss_index};
    if (IPV6_ENABLE && request_ipv6) begin
      message = {request_tuple.client_addr, request_tuple.server_addr,
                 request_tuple.client_port, request_tuple.server_port,
                 request_isn, counter, fields, 24'd0, 64'd0};
      blocks = to_words(message[447 -: MESSAGE_W], 48);
      block_count = COUNT_W'(7);
    end else begin
      message = {request_tuple.client_addr[31:0], request_tuple.server_addr[31:0],
                 request_tuple.client_port, request_tuple.server_port,
                 request_isn, counter, fields, 24'd0, 256'd0};
      blocks = to_words(message[447 -: MESSAGE_W], 24);
      block_count = COUNT_W'(4);
    end
  end

  // Hash core
  logic core_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] core_result;  // a cookie keeps hash bits [26:0]
  /* verilator lint_on UNUSEDSIGNAL */

  siphash_core #(.MAX_BLOCKS(MAX_BLOCKS)) core (
    .clk, .reset, .start(accept), .key, .blocks, .block_count,
    .ready(core_ready), .done(core_done), .result(core_result)
  );

  // Request held for the result
  logic [4:0]  held_fields;
  logic [26:0] held_hash;
  logic        held_slot_ok;
  logic        held_validate;

  always_ff @(posedge clk) begin
    if (accept) begin
      held_fields <= {slot_bits, key_id, mss_index};
      held_hash <= request_cookie[26:0];
      held_slot_ok <= slot_ok;
      held_validate <= request_op == COOKIE_VALIDATE;
    end
  end

  always_ff @(posedge clk) begin
    result_valid <= core_done && !reset;
    result_cookie <= {held_fields, core_result[26:0]};
    result_match <= held_validate && held_slot_ok && core_result[26:0] == held_hash;
  end

endmodule
