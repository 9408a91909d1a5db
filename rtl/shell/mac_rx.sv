// Receive MAC: RGMII bytes to lane words, cut through
//
// After the SFD every byte enters the CRC and a four-byte delay line, so the
// FCS never reaches the lane. Bytes leaving the delay line are paired into lane
// words, and a finished word is written when the next byte arrives or the
// frame ends, so the last word can carry eof, odd and good. Words leave through
// a two-entry output queue. A word that finds no room there ends the frame
// with good clear as soon as there is room again, and the rest of the frame is
// discarded.
module mac_rx
  import synproxy_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  // Decoded RGMII, straight from the input registers
  input  logic       rx_dv,
  input  logic       rx_er,
  input  logic [7:0] rx_byte,

  // RX FIFO
  output logic       write_valid,
  input  logic       write_ready,
  output lane_t      write_word,

  // One pulse each at the end of a frame
  output logic       frame_event,
  output logic       fcs_error_event,
  output logic       overflow_event
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam logic [7:0]  PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0]  SFD_BYTE = 8'hD5;

  // Input registers
  logic       dv, er;
  logic [7:0] data;

  always_ff @(posedge clk) begin
    dv   <= rx_dv;
    er   <= rx_er;
    data <= rx_byte;
  end

  // Framing
  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    PREAMBLE = 2'd1,
    FRAME    = 2'd2,
    SKIP     = 2'd3
  } state_t;

  state_t state;
  logic   frame_start, frame_byte, frame_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (dv && data == SFD_BYTE)
            state <= FRAME;
          else if (dv && data == PREAMBLE_BYTE)
            state <= PREAMBLE;
          else if (dv)
            state <= SKIP;
        PREAMBLE:
          if (!dv)
            state <= IDLE;
          else if (data == SFD_BYTE)
            state <= FRAME;
          else if (data != PREAMBLE_BYTE)
            state <= SKIP;
        FRAME:
          if (!dv)
            state <= IDLE;
        default:
          if (!dv)
            state <= IDLE;
      endcase
    end
  end

  assign frame_start = (state == IDLE || state == PREAMBLE) && dv && data == SFD_BYTE;
  assign frame_byte = state == FRAME && dv;
  assign frame_end = state == FRAME && !dv;

  // CRC over every byte after the SFD, FCS included
  logic [31:0] crc, crc_next;
  logic        receive_error;

  mac_crc32 crc_update (.crc, .data, .next_crc(crc_next));

  always_ff @(posedge clk) begin
    if (frame_start) begin
      crc <= '1;
      receive_error <= 1'b0;
    end else if (frame_byte) begin
      crc <= crc_next;
      receive_error <= receive_error || er;
    end
  end

  // FCS delay line
  logic [3:0][7:0] delay;
  logic [2:0]      delay_fill;
  logic            byte_out;

  assign byte_out = frame_byte && delay_fill == 3'd4;

  always_ff @(posedge clk) begin
    if (frame_start)
      delay_fill <= '0;
    else if (frame_byte && delay_fill != 3'd4)
      delay_fill <= delay_fill + 1'b1;
    if (frame_byte)
      delay <= {delay[2:0], data};
  end

  // Decoded byte stream, registered ahead of the word assembly
  logic       next_start, next_byte, next_end, next_good;
  logic [7:0] next_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_start <= 1'b0;
      next_byte <= 1'b0;
      next_end <= 1'b0;
    end else begin
      next_start <= frame_start;
      next_byte <= byte_out;
      next_end <= frame_end;
    end
    next_data <= delay[3];
    next_good <= crc == CRC_RESIDUE && !receive_error;
  end

  // Word assembly
  typedef enum logic [1:0] {
    WORD_EMPTY = 2'd0,
    WORD_HALF  = 2'd1,
    WORD_FULL  = 2'd2
  } word_state_t;

  word_state_t word_state;
  logic [15:0] word_data;
  logic        started, dropping;

  // Output queue and the pending end of an overflowed frame. Room is judged on
  // the queue alone, so no decision waits for write_ready.
  logic  room, place, place_possible, overflow_now, enqueue, dequeue;
  lane_t place_word, enqueue_word;
  logic  terminate_pending;
  lane_t terminate_word;
  logic  queued_valid;
  lane_t queued_word;

  assign room = !queued_valid;
  assign place_possible = room && !terminate_pending;

  always_comb begin
    place = 1'b0;
    overflow_now = 1'b0;
    place_word.sof = !started;
    place_word.eof = 1'b0;
    place_word.odd = 1'b0;
    place_word.good = 1'b0;
    place_word.data = word_data;
    if (!dropping && next_byte && word_state == WORD_FULL) begin
      place = place_possible;
      overflow_now = !place_possible;
    end else if (!dropping && next_end && word_state != WORD_EMPTY) begin
      place = place_possible;
      overflow_now = !place_possible;
      place_word.eof = 1'b1;
      place_word.odd = word_state == WORD_HALF;
      place_word.good = next_good;
    end
  end

  always_ff @(posedge clk) begin
    if (next_start) begin
      word_state <= WORD_EMPTY;
      started <= 1'b0;
      dropping <= 1'b0;
    end else begin
      if (next_byte) begin
        case (word_state)
          WORD_EMPTY: begin
            word_data[15:8] <= next_data;
            word_state <= WORD_HALF;
          end
          WORD_HALF: begin
            word_data[7:0] <= next_data;
            word_state <= WORD_FULL;
          end
          default: begin
            word_data[15:8] <= next_data;
            word_state <= WORD_HALF;
          end
        endcase
      end
      if (place)
        started <= 1'b1;
      if (overflow_now)
        dropping <= 1'b1;
    end
  end

  assign enqueue = place || (terminate_pending && room);
  assign enqueue_word = place ? place_word : terminate_word;
  assign dequeue = write_valid && write_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      queued_valid <= 1'b0;
      terminate_pending <= 1'b0;
    end else begin
      if (queued_valid) begin
        if (dequeue) begin
          write_word <= queued_word;
          queued_valid <= 1'b0;
        end
      end else if (enqueue) begin
        if (!write_valid || dequeue) begin
          write_valid <= 1'b1;
          write_word <= enqueue_word;
        end else begin
          queued_valid <= 1'b1;
          queued_word <= enqueue_word;
        end
      end else if (dequeue) begin
        write_valid <= 1'b0;
      end
      if (terminate_pending && room && !place)
        terminate_pending <= 1'b0;
      if (overflow_now && started) begin
        terminate_pending <= 1'b1;
        terminate_word.sof <= 1'b0;
        terminate_word.eof <= 1'b1;
        terminate_word.odd <= word_state == WORD_HALF && next_end;
        terminate_word.good <= 1'b0;
        terminate_word.data <= word_data;
      end
    end
  end

  // Events, once a frame, for frames that reached the lane word stage
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_event <= 1'b0;
      fcs_error_event <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      frame_event <= next_end && word_state != WORD_EMPTY;
      fcs_error_event <= next_end && word_state != WORD_EMPTY && !next_good;
      overflow_event <= next_end && word_state != WORD_EMPTY && (dropping || overflow_now);
    end
  end

endmodule
