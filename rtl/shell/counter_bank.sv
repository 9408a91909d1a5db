// Event counters folded into block RAM
//
// Every counter has an eight-bit LFSR in flip-flops that steps on each of its events, and a RAM
// word with its count and the LFSR position at its last visit. A scan visits one counter a cycle
// and adds the steps taken since the previous visit; a host read takes the next visit slot for
// its counter and returns the new count as a snapshot. The LFSR runs through 255 states, more
// than the events one counter can see between two visits, so no event is lost at any rate.
module counter_bank #(
  parameter int COUNT = 200,
  parameter int WIDTH = 48,
  localparam int INDEX_W = $clog2(COUNT)
) (
  input  logic               clk,
  input  logic               reset,
  input  logic [COUNT-1:0]   events,
  input  logic               read_valid,
  input  logic [INDEX_W-1:0] read_index,
  output logic               snapshot_valid,
  output logic [WIDTH-1:0]   snapshot
);

  localparam int STATE_W = 8;
  localparam int PERIOD = 2 ** STATE_W - 1;
  localparam int GROUP_W = 5;
  localparam int GROUPS = (COUNT + 2 ** GROUP_W - 1) / 2 ** GROUP_W;
  localparam int WORD_W = WIDTH + STATE_W;

  // A counter is visited at least once every COUNT cycles plus one for each host read in between,
  // and host reads come one an SPI transaction, so a visit never sees a full LFSR period.
  localparam int HAZARD_WINDOW = 8;

  // Event LFSRs
  // Taps of x^8 + x^6 + x^5 + x^4 + 1, a maximal-length polynomial; the all-zero state is never
  // entered from a reset to 1.
  function automatic logic [STATE_W-1:0] step(input logic [STATE_W-1:0] state);
    return {state[6:0], state[7] ^ state[5] ^ state[4] ^ state[3]};
  endfunction

  logic [STATE_W-1:0] event_state [COUNT];

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNT; i++) begin
      if (reset)
        event_state[i] <= STATE_W'(1);
      else if (events[i])
        event_state[i] <= step(event_state[i]);
    end
  end

  // Position of each LFSR state in its sequence, in a ROM
  (* ram_style = "block" *) logic [STATE_W-1:0] position_table [2 ** STATE_W];

  initial begin
    logic [STATE_W-1:0] state;
    for (int i = 0; i < 2 ** STATE_W; i++)
      position_table[i] = '0;
    state = STATE_W'(1);
    for (int i = 0; i < PERIOD; i++) begin
      position_table[state] = STATE_W'(i);
      state = step(state);
    end
  end

  // Visit choice
  // A host read waits while its counter is within a few visits of the scan, so that the RAM is
  // never read and written at one address in one cycle. The first pass after reset starts every
  // count from zero instead of from the RAM, and host reads wait for its end.
  logic [INDEX_W-1:0] scan_index, host_index, visit_index;
  logic [2 ** GROUP_W - 1:0] visit_member;   // the visited counter's place in its group, one-hot
  logic               first_pass, host_pending, host_go, host_near, visit_valid, visit_host, visit_zero;
  int                 host_distance;

  assign host_distance = int'(host_index) - int'(scan_index);
  assign host_near = (host_distance >= -HAZARD_WINDOW && host_distance <= HAZARD_WINDOW)
                     || host_distance >= COUNT - HAZARD_WINDOW || host_distance <= HAZARD_WINDOW - COUNT;
  assign host_go = host_pending && !host_near && !first_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_index <= '0;
      first_pass <= 1'b1;
      host_pending <= 1'b0;
      visit_valid <= 1'b0;
      visit_host <= 1'b0;
    end else begin
      visit_valid <= 1'b1;
      if (!host_go) begin
        if (scan_index == INDEX_W'(COUNT - 1)) begin
          scan_index <= '0;
          first_pass <= 1'b0;
        end else begin
          scan_index <= scan_index + 1'b1;
        end
      end
      if (read_valid)
        host_pending <= 1'b1;
      else if (host_go)
        host_pending <= 1'b0;
      visit_host <= host_go;
    end
    visit_index <= host_go ? host_index : scan_index;
    visit_member <= (2 ** GROUP_W)'(1) << (host_go ? host_index[GROUP_W-1:0] : scan_index[GROUP_W-1:0]);
    visit_zero <= first_pass;
    if (read_valid)
      host_index <= read_index;
  end

  // Visit pipeline
  // Stage 1 reads the LFSRs of the visited group, stage 2 picks the LFSR, stage 3 looks up its
  // position and reads the RAM, stage 4 registers both, stage 5 counts the steps since the last
  // visit and stage 6 adds them. The RAM is read at the end of stage 2 and written at the end of
  // stage 6, so the count needs no copies along the LFSR's stages.
  localparam int STAGES = 6;

  (* ram_style = "block" *) logic [WORD_W-1:0] counts [COUNT];

  logic [WORD_W-1:0]  count_word;
  logic [STATE_W-1:0] group_state [GROUPS];
  logic [INDEX_W-1:0] stage_index [1:STAGES];
  logic [STAGES:1]    stage_valid, stage_host;
  logic               zero_1, zero_2, zero_3;
  logic [STATE_W-1:0] state_2, position_3, position_4, position_5, position_6, last_4;
  logic [WIDTH-1:0]   count_4, count_5, total_6;
  logic [STATE_W:0]   steps_raw;
  logic [STATE_W-1:0] steps_5;

  // The group's LFSRs are masked by the one-hot place and ORed.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      automatic logic [STATE_W-1:0] selected = '0;
      for (int m = 0; m < 2 ** GROUP_W; m++)
        if (g * 2 ** GROUP_W + m < COUNT)
          selected |= event_state[g * 2 ** GROUP_W + m] & {STATE_W{visit_member[m]}};
      group_state[g] <= selected;
    end
    zero_1 <= visit_zero;
  end

  always_ff @(posedge clk) begin
    state_2 <= group_state[stage_index[1][INDEX_W-1:GROUP_W]];
    zero_2 <= zero_1;
  end

  always_ff @(posedge clk) begin
    position_3 <= position_table[state_2];
    count_word <= counts[stage_index[2]];
    zero_3 <= zero_2;
  end

  always_ff @(posedge clk) begin
    position_4 <= position_3;
    count_4 <= zero_3 ? '0 : count_word[WIDTH-1:0];
    last_4 <= zero_3 ? '0 : count_word[WORD_W-1:WIDTH];
  end

  assign steps_raw = {1'b0, position_4} - {1'b0, last_4};

  always_ff @(posedge clk) begin
    steps_5 <= steps_raw[STATE_W] ? STATE_W'(steps_raw + (STATE_W+1)'(PERIOD)) : steps_raw[STATE_W-1:0];
    count_5 <= count_4;
    position_5 <= position_4;
  end

  always_ff @(posedge clk) begin
    total_6 <= count_5 + WIDTH'(steps_5);
    position_6 <= position_5;
  end

  always_ff @(posedge clk) begin
    stage_index[1] <= visit_index;
    for (int k = 2; k <= STAGES; k++)
      stage_index[k] <= stage_index[k - 1];
    if (reset) begin
      stage_valid <= '0;
      stage_host <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], visit_valid};
      stage_host <= {stage_host[STAGES-1:1], visit_host};
    end
  end

  // Write-back
  // Visits begin after reset, and the first pass rewrites every word.
  always_ff @(posedge clk) begin
    if (stage_valid[STAGES])
      counts[stage_index[STAGES]] <= {position_6, total_6};
  end

  // Snapshot
  always_ff @(posedge clk) begin
    if (reset)
      snapshot_valid <= 1'b0;
    else
      snapshot_valid <= stage_host[STAGES];
    if (stage_host[STAGES])
      snapshot <= total_6;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && stage_valid[2] && stage_valid[STAGES])
      assert (stage_index[2] != stage_index[STAGES]) else $error("counter_bank: RAM read and write at one address");
    if (!reset && read_valid)
      assert (!host_pending && stage_host == '0) else $error("counter_bank: host read while one is in flight");
  end
`endif

endmodule
