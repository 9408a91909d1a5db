// TCP option walk for the MSS option, two option bytes a word
module parser_option_scan (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        word_valid,
  input  logic [15:0] word,
  output logic        mss_valid,
  output logic [15:0] mss
);
  typedef enum logic [2:0] {
    OPTION_KIND, OPTION_LENGTH, OPTION_SKIP, OPTION_MSS_HIGH, OPTION_MSS_LOW, OPTION_END
  } option_state_t;

  typedef struct packed {
    option_state_t state;
    logic [7:0]    remaining;
    logic          kind_mss;
    logic          capture_high;
    logic          capture_low;
  } option_step_t;

  // One option byte
  function automatic option_step_t step(input option_state_t state, input logic [7:0] remaining,
                                        input logic kind_mss, input logic [7:0] value);
    option_step_t result;
    result = '{state: state, remaining: remaining, kind_mss: kind_mss, capture_high: 1'b0, capture_low: 1'b0};
    unique case (state)
      OPTION_KIND: begin
        if (value == 8'd0) result.state = OPTION_END;
        else if (value != 8'd1) begin
          result.kind_mss = value == 8'd2;
          result.state = OPTION_LENGTH;
        end
      end
      OPTION_LENGTH: begin
        if (value < 8'd2) result.state = OPTION_END;
        else if (kind_mss && value == 8'd4) result.state = OPTION_MSS_HIGH;
        else begin
          result.remaining = value - 8'd2;
          result.state = value == 8'd2 ? OPTION_KIND : OPTION_SKIP;
        end
      end
      OPTION_SKIP: begin
        result.remaining = remaining - 8'd1;
        if (remaining == 8'd1) result.state = OPTION_KIND;
      end
      OPTION_MSS_HIGH: begin
        result.capture_high = 1'b1;
        result.state = OPTION_MSS_LOW;
      end
      OPTION_MSS_LOW: begin
        result.capture_low = 1'b1;
        result.state = OPTION_KIND;
      end
      default: result.state = OPTION_END;
    endcase
    return result;
  endfunction

  option_state_t state;
  logic [7:0]    remaining;
  logic          kind_mss;
  option_step_t  first, second;

  always_comb begin
    first = step(state, remaining, kind_mss, word[15:8]);
    second = step(first.state, first.remaining, first.kind_mss, word[7:0]);
  end

  // The first MSS option counts; a later one is walked over.
  always_ff @(posedge clk) begin
    if (start) begin
      state <= OPTION_KIND;
      remaining <= 8'd0;
      kind_mss <= 1'b0;
      mss_valid <= 1'b0;
    end else if (word_valid) begin
      state <= second.state;
      remaining <= second.remaining;
      kind_mss <= second.kind_mss;
      if (!mss_valid) begin
        if (first.capture_high) mss[15:8] <= word[15:8];
        if (first.capture_low) mss[7:0] <= word[15:8];
        if (second.capture_high) mss[15:8] <= word[7:0];
        if (second.capture_low) mss[7:0] <= word[7:0];
        if (first.capture_low || second.capture_low) mss_valid <= 1'b1;
      end
    end
    if (reset) begin
      state <= OPTION_END;
      mss_valid <= 1'b0;
    end
  end
endmodule
