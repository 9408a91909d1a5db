// Transmit MAC: lane words to RGMII bytes
//
// Words from the TX FIFO collect in a 32-word start buffer, and a frame starts
// once the buffer holds 64 bytes of it or its end, so a minimum frame never
// underruns. The buffer is two LUT RAM halves, each read straight into a
// register, and the half holding the oldest word is selected one cycle later,
// so no logic sits between a LUT RAM output and its register. The frame goes out as preamble, SFD, data, zero padding to 60
// bytes and the FCS, complemented when the last word's good is clear or the
// frame ran dry. The gap after it is 12 bytes, or 11 while the TX FIFO holds
// more than its gap level, to absorb clock drift.
module mac_tx
  import synproxy_pkg::*;
#(
  parameter int START_WORDS_LOG2 = 5
) (
  input  logic       clk,
  input  logic       reset,

  // TX FIFO
  input  logic       read_valid,
  output logic       read_ready,
  input  lane_t      read_word,

  // TX FIFO above its gap level, synchronized to clk
  input  logic       backlog_high,

  // RGMII byte stream
  output logic       tx_en,
  output logic [7:0] tx_byte,

  // One pulse each at the end of a frame
  output logic       frame_event,
  output logic       underrun_event,
  output logic       gap_shortened_event
);

  localparam int START_WORDS = 2 ** START_WORDS_LOG2;
  localparam int MINIMUM_BYTES = 60;
  localparam int GAP_BYTES = 12;

  // Start buffer: two LUT RAM halves with a register each, and a register holding the oldest word
  typedef logic [START_WORDS_LOG2:0] count_t;
  typedef logic [START_WORDS_LOG2-2:0] row_t;

  localparam int HALF_WORDS = START_WORDS / 2;

  lane_t  lower_half [HALF_WORDS];
  lane_t  upper_half [HALF_WORDS];
  count_t buffer_write, buffer_read, held, held_ends;
  row_t   write_row, read_row;
  lane_t  lower_word, upper_word, next_word;
  logic   fetched_upper, fetched_valid, next_valid, push, fetch, refill, consume;

  assign push = read_valid && read_ready;
  assign refill = fetched_valid && (!next_valid || consume);
  assign fetch = buffer_write != buffer_read && (!fetched_valid || refill);
  assign write_row = buffer_write[START_WORDS_LOG2-2:0];
  assign read_row = buffer_read[START_WORDS_LOG2-2:0];

  always_ff @(posedge clk) begin
    if (push && !buffer_write[START_WORDS_LOG2-1])
      lower_half[write_row] <= read_word;
    if (push && buffer_write[START_WORDS_LOG2-1])
      upper_half[write_row] <= read_word;
    if (fetch) begin
      lower_word <= lower_half[read_row];
      upper_word <= upper_half[read_row];
      fetched_upper <= buffer_read[START_WORDS_LOG2-1];
    end
    if (refill)
      next_word <= fetched_upper ? upper_word : lower_word;
  end

  // held counts the words in the LUT RAM and both registers together.
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write <= '0;
      buffer_read <= '0;
      fetched_valid <= 1'b0;
      next_valid <= 1'b0;
      held <= '0;
      held_ends <= '0;
      read_ready <= 1'b0;
    end else begin
      if (push)
        buffer_write <= buffer_write + 1'b1;
      if (fetch)
        buffer_read <= buffer_read + 1'b1;
      if (fetch)
        fetched_valid <= 1'b1;
      else if (refill)
        fetched_valid <= 1'b0;
      if (refill)
        next_valid <= 1'b1;
      else if (consume)
        next_valid <= 1'b0;
      held <= held + count_t'(push) - count_t'(consume);
      held_ends <= held_ends + count_t'(push && read_word.eof) - count_t'(consume && next_word.eof);
      // Room is judged before this cycle's consume, which can only make it late. The sum
      // held + push < START_WORDS is compared as two constant tests to keep the carry chain off
      // the push path.
      read_ready <= held < count_t'(START_WORDS - 1) || (held == count_t'(START_WORDS - 1) && !push);
    end
  end

  // Frame sequencing
  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    PREAMBLE = 3'd1,
    DATA     = 3'd2,
    PAD      = 3'd3,
    FCS      = 3'd4,
    GAP      = 3'd5
  } state_t;

  state_t      state;
  /* verilator lint_off UNUSEDSIGNAL */  // sof of the held word is not needed after the start
  lane_t       word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        word_valid, low_next;
  logic [3:0]  step;
  logic [5:0]  byte_count;
  logic [31:0] crc, crc_next;
  logic        frame_bad, underrun;
  logic        start, last_byte, enough;
  logic [31:0] fcs;
  logic [7:0]  data_byte, out_byte;
  logic        out_enable;

  // The start condition is registered. It is judged on the counts of the
  // previous cycle, which only grow unless a word was consumed, so a start is
  // blocked for one cycle after any consume.
  logic start_allowed, consumed;

  always_ff @(posedge clk) begin
    start_allowed <= held == count_t'(START_WORDS) || held_ends != '0;
    consumed <= consume;
  end

  assign start = state == IDLE && next_valid && next_word.sof && start_allowed && !consumed;
  assign last_byte = low_next || (word.eof && word.odd);
  assign enough = byte_count >= 6'(MINIMUM_BYTES - 1);
  assign data_byte = !word_valid ? 8'h00 : low_next ? word.data[7:0] : word.data[15:8];

  always_comb begin
    consume = 1'b0;
    if (state == IDLE && next_valid && (!next_word.sof || start))
      consume = 1'b1;
    if (state == DATA && word_valid && last_byte && !word.eof && next_valid && !next_word.sof)
      consume = 1'b1;
  end

  assign fcs = frame_bad ? crc : ~crc;

  always_comb begin
    out_enable = 1'b1;
    out_byte = 8'h00;
    case (state)
      PREAMBLE: out_byte = (step == 4'd7) ? 8'hD5 : 8'h55;
      DATA: out_byte = data_byte;
      PAD: out_byte = 8'h00;
      FCS: out_byte = fcs[8 * step[1:0] +: 8];
      default: out_enable = 1'b0;
    endcase
  end

  mac_crc32 crc_update (.crc, .data(state == DATA ? data_byte : 8'h00), .next_crc(crc_next));

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      word_valid <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (start) begin
            word <= next_word;
            word_valid <= 1'b1;
            state <= PREAMBLE;
          end
        PREAMBLE:
          if (step == 4'd7)
            state <= DATA;
        DATA:
          if (!word_valid || (last_byte && word.eof)) begin
            word_valid <= 1'b0;
            if (enough)
              state <= FCS;
            else
              state <= PAD;
          end else if (last_byte) begin
            if (next_valid && !next_word.sof)
              word <= next_word;
            else
              word_valid <= 1'b0;
          end
        PAD:
          if (enough)
            state <= FCS;
        FCS:
          if (step == 4'd3)
            state <= GAP;
        default:
          if (step == 4'd0)
            state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        step <= '0;
        low_next <= 1'b0;
        byte_count <= '0;
        crc <= '1;
        frame_bad <= 1'b0;
        underrun <= 1'b0;
      end
      PREAMBLE:
        step <= (step == 4'd7) ? '0 : step + 1'b1;
      DATA, PAD: begin
        crc <= crc_next;
        if (!enough)
          byte_count <= byte_count + 1'b1;
        if (state == DATA) begin
          low_next <= word_valid && !last_byte;
          if (!word_valid) begin
            frame_bad <= 1'b1;
            underrun <= 1'b1;
          end else if (last_byte && word.eof && !word.good) begin
            frame_bad <= 1'b1;
          end
        end
      end
      FCS:
        if (step == 4'd3)
          // The gap counts down to one, and the IDLE cycle that follows is its last byte.
          step <= 4'(GAP_BYTES - 2) - 4'(backlog_high);
        else
          step <= step + 1'b1;
      default:
        step <= step - 1'b1;
    endcase
  end

  // Outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_en <= 1'b0;
      frame_event <= 1'b0;
      underrun_event <= 1'b0;
      gap_shortened_event <= 1'b0;
    end else begin
      tx_en <= out_enable;
      frame_event <= state == FCS && step == 4'd3;
      underrun_event <= state == FCS && step == 4'd3 && underrun;
      gap_shortened_event <= state == FCS && step == 4'd3 && backlog_high;
    end
  end

  always_ff @(posedge clk)
    tx_byte <= out_byte;

endmodule
