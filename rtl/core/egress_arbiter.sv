// Egress arbiter of one port: forwarded and locally built frames into the TX FIFO
//
// Frames pass whole. Forwarded frames go first, but a waiting local frame is taken at the next
// boundary once eight forwarded frames have started ahead of it. A forwarded frame that would
// start while tx_backlog_high is set, with the TX FIFO above its drop level, is read from the
// parser and dropped whole. A replayed segment starts only once the TX FIFO has stayed empty for
// REPLAY_START_WAIT cycles, unless the share forces it, and a forwarded frame right behind such a
// segment waits for the drop level instead of being dropped, because the segment and what the TX
// MAC still holds are then within the latency slack.
module egress_arbiter
  import synproxy_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       forward_valid,
  output logic       forward_ready,
  input  lane_t      forward_word,
  input  logic       local_valid,
  output logic       local_ready,
  input  lane_t      local_word,
  input  logic       local_replay,      // the local frame is a replayed segment
  output logic       tx_valid,
  input  logic       tx_ready,
  output lane_t      tx_word,
  input  logic       tx_backlog_high,
  input  logic       tx_backlog_empty,
  output logic [1:0] events
);
  localparam logic [3:0] FORWARD_SHARE = 4'd8;
  localparam logic [6:0] REPLAY_START_WAIT = 7'd80;

  typedef enum logic [1:0] {SOURCE_NONE, SOURCE_FORWARD, SOURCE_DROP, SOURCE_LOCAL} source_t;

  source_t    source, choice;
  logic [3:0] forwarded_ahead;
  logic       behind_replay;     // the TX FIFO holds one replayed segment that started it empty
  logic [6:0] empty_cycles;
  logic       replay_may_start;

  assign replay_may_start = empty_cycles == REPLAY_START_WAIT;

  // Choice at a frame boundary
  always_comb begin
    choice = SOURCE_NONE;
    if (local_valid && forwarded_ahead >= FORWARD_SHARE) choice = SOURCE_LOCAL;
    else if (forward_valid) choice = !tx_backlog_high ? SOURCE_FORWARD : behind_replay ? SOURCE_NONE : SOURCE_DROP;
    else if (local_valid && (!local_replay || replay_may_start)) choice = SOURCE_LOCAL;
  end

  source_t active;
  assign active = source == SOURCE_NONE ? choice : source;

  always_comb begin
    tx_valid = 1'b0;
    tx_word = forward_word;
    forward_ready = 1'b0;
    local_ready = 1'b0;
    if (!reset) begin
      unique case (active)
        SOURCE_FORWARD: begin
          tx_valid = forward_valid;
          forward_ready = tx_ready;
        end
        SOURCE_DROP: forward_ready = 1'b1;
        SOURCE_LOCAL: begin
          tx_valid = local_valid;
          tx_word = local_word;
          local_ready = tx_ready;
        end
        default: ;
      endcase
    end
  end

  logic forward_taken, local_taken;
  assign forward_taken = forward_valid && forward_ready;
  assign local_taken = local_valid && local_ready;

  always_ff @(posedge clk) begin
    events <= 2'b00;
    if (source == SOURCE_NONE && choice != SOURCE_NONE) begin
      source <= choice;
      if (choice == SOURCE_LOCAL) forwarded_ahead <= 4'd0;
      else if (local_valid && forwarded_ahead != 4'hF) forwarded_ahead <= forwarded_ahead + 4'd1;
      behind_replay <= choice == SOURCE_LOCAL && local_replay && replay_may_start;
      events[0] <= choice == SOURCE_DROP;
    end
    if ((forward_taken && forward_word.eof) || (local_taken && local_word.eof)) source <= SOURCE_NONE;
    if (local_taken && local_word.eof) events[1] <= 1'b1;

    // Cycles of an empty TX FIFO with nothing written
    if (!tx_backlog_empty || tx_valid) empty_cycles <= '0;
    else if (!replay_may_start) empty_cycles <= empty_cycles + 7'd1;

    if (reset) begin
      source <= SOURCE_NONE;
      forwarded_ahead <= 4'd0;
      behind_replay <= 1'b0;
      empty_cycles <= '0;
      events <= 2'b00;
    end
  end
endmodule
