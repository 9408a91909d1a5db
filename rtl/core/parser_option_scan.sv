// TCP option walk for the MSS option, two option bytes a word
//
// The walk keeps the byte count to the next kind byte, so each word is decoded from its own two
// bytes and the mode at its start, with no byte step feeding the next. A length past the 40-byte
// options area ends the walk, since no kind byte can follow inside it. The first MSS option of
// length 4 counts.
module parser_option_scan (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        word_valid,
  input  logic [15:0] word,
  output logic        mss_valid,
  output logic [15:0] mss
);
  typedef enum logic [2:0] {SCAN_SKIP, SCAN_LENGTH, SCAN_MSS_WORD, SCAN_MSS_LOW, SCAN_END} scan_mode_t;

  scan_mode_t mode, mode_next;
  logic [5:0] skip, skip_next;
  logic       skip_step;
  logic [5:0] skip_stepped;
  logic       kind_mss, kind_mss_next;
  logic       capture_word, capture_high, capture_low;
  logic       second_is_kind;
  logic [7:0] first, second;

  assign first = word[15:8];
  assign second = word[7:0];

  // Option length outside 2 to 40, as a table of the low six bits rather than two carry chains
  function automatic logic length_bad(input logic [7:0] length);
    logic [63:0] bad_table;
    for (int i = 0; i < 64; i++) bad_table[i] = i < 2 || i > 40;
    return length[7:6] != 2'd0 || bad_table[length[5:0]];
  endfunction

  // Second byte taken as a kind byte
  typedef struct packed {
    scan_mode_t mode;
    logic       kind_mss;
  } kind_step_t;

  kind_step_t second_kind;

  always_comb begin
    second_kind = '{mode: SCAN_SKIP, kind_mss: second == 8'd2};
    if (second == 8'd0) second_kind.mode = SCAN_END;
    else if (second != 8'd1) second_kind.mode = SCAN_LENGTH;
  end

  // The bytes to the next kind byte are a length less the bytes of it already passed, or the count
  // less one word. The operand is selected first, so one subtraction serves all three.
  assign skip_stepped = (mode == SCAN_LENGTH ? first[5:0] : skip == 6'd0 ? second[5:0] : skip)
                        - (mode == SCAN_LENGTH ? 6'd3 : 6'd2);

  always_comb begin
    mode_next = SCAN_SKIP;
    skip_step = 1'b0;
    kind_mss_next = kind_mss;
    capture_word = 1'b0;
    capture_high = 1'b0;
    capture_low = 1'b0;
    second_is_kind = 1'b0;
    unique case (mode)
      SCAN_SKIP: begin
        if (skip == 6'd0) begin
          if (first == 8'd0) mode_next = SCAN_END;
          else if (first == 8'd1) second_is_kind = 1'b1;
          else if (length_bad(second)) mode_next = SCAN_END;
          else if (first == 8'd2 && second == 8'd4) mode_next = SCAN_MSS_WORD;
          else skip_step = 1'b1;
        end else if (skip == 6'd1) begin
          second_is_kind = 1'b1;
        end else begin
          skip_step = 1'b1;
        end
      end
      SCAN_LENGTH: begin
        if (length_bad(first)) mode_next = SCAN_END;
        else if (kind_mss && first == 8'd4) begin
          capture_high = 1'b1;
          mode_next = SCAN_MSS_LOW;
        end else if (first == 8'd2) second_is_kind = 1'b1;
        else skip_step = 1'b1;
      end
      SCAN_MSS_WORD: capture_word = 1'b1;
      SCAN_MSS_LOW: begin
        capture_low = 1'b1;
        second_is_kind = 1'b1;
      end
      default: mode_next = SCAN_END;
    endcase
    if (second_is_kind) begin
      mode_next = second_kind.mode;
      kind_mss_next = second_kind.kind_mss;
    end
    skip_next = skip_step ? skip_stepped : 6'd0;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mode <= SCAN_SKIP;
      skip <= 6'd0;
      kind_mss <= 1'b0;
      mss_valid <= 1'b0;
    end else if (word_valid) begin
      mode <= mode_next;
      skip <= skip_next;
      kind_mss <= kind_mss_next;
      if (!mss_valid) begin
        if (capture_word) mss <= word;
        if (capture_high) mss[15:8] <= second;
        if (capture_low) mss[7:0] <= first;
        if (capture_word || capture_low) mss_valid <= 1'b1;
      end
    end
    if (reset) begin
      mode <= SCAN_END;
      mss_valid <= 1'b0;
    end
  end
endmodule
