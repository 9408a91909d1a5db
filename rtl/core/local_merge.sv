// Built frames and replayed segments of one server port, merged whole into its egress
//
// A frame of the builder that is waiting goes ahead of a replayed segment, so a flow's ACK, which
// leaves the builder before its replay starts, reaches the port ahead of the flow's held data.
module local_merge
  import synproxy_pkg::*;
(
  input  logic  clk,
  input  logic  reset,
  input  logic  built_valid,
  output logic  built_ready,
  input  lane_t built_word,
  input  logic  replay_valid,
  output logic  replay_ready,
  input  lane_t replay_word,
  output logic  out_valid,
  input  logic  out_ready,
  output lane_t out_word,
  output logic  out_replay,      // the offered frame is a replayed segment
  output logic  replay_taken     // last word of a replayed segment taken
);
  typedef enum logic [1:0] {SOURCE_NONE, SOURCE_BUILT, SOURCE_REPLAY} source_t;

  source_t source, choice, active;

  always_comb begin
    choice = SOURCE_NONE;
    if (built_valid) choice = SOURCE_BUILT;
    else if (replay_valid) choice = SOURCE_REPLAY;
  end

  assign active = source == SOURCE_NONE ? choice : source;

  // Valid and ready in separate blocks, since the egress's ready depends on this valid.
  assign out_valid = !reset && ((active == SOURCE_BUILT && built_valid) || (active == SOURCE_REPLAY && replay_valid));
  assign out_word = active == SOURCE_REPLAY ? replay_word : built_word;
  assign out_replay = active == SOURCE_REPLAY;
  assign built_ready = !reset && active == SOURCE_BUILT && out_ready;
  assign replay_ready = !reset && active == SOURCE_REPLAY && out_ready;

  always_ff @(posedge clk) begin
    replay_taken <= 1'b0;
    if (source == SOURCE_NONE) source <= choice;
    if (built_valid && built_ready && built_word.eof) source <= SOURCE_NONE;
    if (replay_valid && replay_ready && replay_word.eof) begin
      source <= SOURCE_NONE;
      replay_taken <= 1'b1;
    end
    if (reset) begin
      source <= SOURCE_NONE;
      replay_taken <= 1'b0;
    end
  end
endmodule
