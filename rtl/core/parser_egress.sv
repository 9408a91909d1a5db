// Egress side of the port parser: frame buffer reader, splice rewrite and output queue
//
// Frames leave in buffer order. A descriptor streams its frame to its eof flag, cut through behind
// the ingress write pointer. A sink descriptor, for a frame that is not forwarded, streams the frame
// the same way and drops its words, so no end pointer is kept for it. The eof flag is seen two
// cycles after its read was issued, so one read beyond it may be in flight; that read is
// discarded and the read pointer is wound back to the word after the eof.
module parser_egress
  import synproxy_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        descriptor_valid,
  output logic        descriptor_ready,
  input  logic        descriptor_sink,
  input  logic        descriptor_rewrite,
  input  logic        descriptor_hold,
  input  logic        descriptor_subtract,
  input  logic [31:0] descriptor_offset,
  input  logic [31:0] descriptor_field,
  input  logic [15:0] descriptor_checksum,
  input  logic [6:0]  descriptor_field_word,
  input  logic [6:0]  descriptor_checksum_word,
  input  logic [10:0] write_pointer,
  output logic [10:0] read_pointer,
  output logic        buffer_read_enable,
  output logic [9:0]  buffer_read_address,
  input  logic [17:0] buffer_read_data,
  output logic        forward_valid,
  input  logic        forward_ready,
  output lane_t       forward_word,
  output logic        hold_valid,
  input  logic        hold_ready,
  output lane_t       hold_word,
  output logic        bad_forwarded
);
  localparam int QUEUE_DEPTH = 4;

  logic        streaming;
  logic        sinking;
  logic        first_word;
  logic        read_valid;
  logic [10:0] read_pointer_next;
  logic [10:0] read_address_next_held;
  logic [10:0] rewrite_address_next;
  logic        rewrite_in_valid;
  lane_t       rewrite_in_word;
  logic        rewrite_out_valid;
  lane_t       rewrite_out_word;
  logic        frame_end;
  logic        load;
  logic [2:0]  queue_count;
  logic [1:0]  queue_head, queue_tail;
  lane_t       queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_held;   // word of a frame streamed to the hold manager
  logic        frame_held;
  logic        queue_pop;

  // A descriptor loaded during reset is cleared with everything it sets, so reset stays out of the
  // ready.
  assign descriptor_ready = !streaming;
  assign load = descriptor_valid && descriptor_ready;
  assign frame_end = rewrite_out_valid && rewrite_out_word.eof;

  // Reads are issued while the frame has words in the buffer and the queue has room for them
  // behind the two pipeline stages.
  assign buffer_read_enable = streaming && !frame_end && read_pointer != write_pointer
                              && 3'(queue_count) + 3'(read_valid) + 3'(rewrite_out_valid) < 3'(QUEUE_DEPTH);
  assign buffer_read_address = read_pointer[9:0];
  assign read_pointer_next = read_pointer + 11'd1;

  always_ff @(posedge clk) begin
    if (load) begin
      streaming <= 1'b1;
      sinking <= descriptor_sink;
    end
    if (buffer_read_enable) read_pointer <= read_pointer_next;
    if (frame_end) begin
      streaming <= 1'b0;
      read_pointer <= rewrite_address_next;
    end

    // The address after each word is carried along, so the rewind needs no adder of its own.
    read_valid <= buffer_read_enable;
    read_address_next_held <= read_pointer_next;
    if (rewrite_in_valid) rewrite_address_next <= read_address_next_held;

    if (load) frame_held <= descriptor_hold;
    if (load) first_word <= 1'b1;
    else if (rewrite_in_valid) first_word <= 1'b0;

    if (reset) begin
      streaming <= 1'b0;
      read_pointer <= 11'd0;
      read_valid <= 1'b0;
    end
  end

  // Buffer word: flags 00 mid-frame, 01 last and good, 10 last and bad, 11 last and odd with
  // good in bit 0, where the invalid low byte has room for it. The data passes undecoded, because
  // the block RAM output leaves little of the cycle.
  always_comb begin
    rewrite_in_valid = read_valid && !frame_end;
    rewrite_in_word.sof = first_word;
    rewrite_in_word.eof = buffer_read_data[17:16] != 2'b00;
    rewrite_in_word.odd = buffer_read_data[17:16] == 2'b11;
    rewrite_in_word.good = buffer_read_data[17:16] == 2'b11 ? buffer_read_data[0] : buffer_read_data[16];
    rewrite_in_word.data = buffer_read_data[15:0];
  end

  splice_rewrite rewrite (
    .clk, .reset,
    .load,
    .enable(descriptor_rewrite), .subtract(descriptor_subtract), .offset(descriptor_offset),
    .field_old(descriptor_field), .checksum_old(descriptor_checksum),
    .field_word(descriptor_field_word), .checksum_word(descriptor_checksum_word),
    .in_valid(rewrite_in_valid), .in_word(rewrite_in_word),
    .out_valid(rewrite_out_valid), .out_word(rewrite_out_word)
  );

  // Output queue
  assign forward_valid = queue_count != 3'd0 && !queue_held[queue_head];
  assign forward_word = queue[queue_head];
  assign hold_valid = queue_count != 3'd0 && queue_held[queue_head];
  assign hold_word = queue[queue_head];
  assign queue_pop = (forward_valid && forward_ready) || (hold_valid && hold_ready);

  always_ff @(posedge clk) begin
    if (rewrite_out_valid && !sinking) begin
      queue[queue_tail] <= rewrite_out_word;
      queue_held[queue_tail] <= frame_held;
      queue_tail <= queue_tail + 2'd1;
    end
    if (queue_pop) queue_head <= queue_head + 2'd1;
    queue_count <= queue_count + 3'(rewrite_out_valid && !sinking) - 3'(queue_pop);
    bad_forwarded <= frame_end && !rewrite_out_word.good && !sinking && !frame_held;
    if (reset) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      bad_forwarded <= 1'b0;
    end
  end
endmodule
