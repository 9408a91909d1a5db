// Lookup engine behind the twelve request slices
//
// Every requester reaches the engine through a half-rate register slice in its own reset, since
// the channels cross the device. A slice takes no new request while the engine still holds the
// one it passed on, so its register keeps the request lines steady until the answer, and the
// engine's contexts read their tuples from these registers instead of keeping a copy.
module splice_lookup_channels
  import synproxy_pkg::*;
#(
  parameter bit IPV6_ENABLE = 1'b0
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic [REQUESTERS-1:0]             requester_reset,
  input  logic [REQUESTERS-1:0]             request_valid,
  output logic [REQUESTERS-1:0]             request_ready,
  input  splice_request_t [REQUESTERS-1:0]  request,
  output logic [REQUESTERS-1:0]             response_valid,
  output splice_response_t                  response,
  output logic                              sram_request_valid,
  input  logic                              sram_request_ready,
  output sram_request_t                     sram_request,
  input  logic                              sram_response_valid,
  input  sram_response_t                    sram_response,
  input  logic                              sram_in_reset,
  input  logic                              tick,
  input  aging_config_t                     aging_config,
  output logic [LOOKUP_COUNTERS-1:0]        events
);

  logic [REQUESTERS-1:0] engine_request_valid, engine_request_ready;
  splice_request_t [REQUESTERS-1:0] engine_request;
  logic [REQUESTERS-1:0] slice_ready;

  // Requests held by the engine, from its accept to its answer. The engine's reset clears them,
  // since it drops its requests unanswered.
  logic [REQUESTERS-1:0] held;

  always_ff @(posedge clk) begin
    if (reset) held <= '0;
    else held <= (held & ~response_valid) | (engine_request_valid & engine_request_ready);
  end

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_channel
    register_slice #(.WIDTH($bits(splice_request_t)), .FULL_RATE(1'b0)) request_slice (
      .clk, .reset(requester_reset[r]),
      .in_valid(request_valid[r] && !held[r]), .in_ready(slice_ready[r]), .in_data(request[r]),
      .out_valid(engine_request_valid[r]), .out_ready(engine_request_ready[r]), .out_data(engine_request[r])
    );

    assign request_ready[r] = slice_ready[r] && !held[r];
  end

  splice_lookup #(.IPV6_ENABLE(IPV6_ENABLE)) engine (
    .clk, .reset,
    .request_valid(engine_request_valid), .request_ready(engine_request_ready), .request(engine_request),
    .response_valid, .response,
    .sram_request_valid, .sram_request_ready, .sram_request,
    .sram_response_valid, .sram_response,
    .sram_in_reset,
    .tick, .aging_config,
    .events
  );

endmodule
