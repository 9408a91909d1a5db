// Stub: cookie engine, pending table and server handshake of one link
module link_controller
  import synproxy_pkg::*;
#(
  parameter int LINK = 0,
  parameter bit IPV6_ENABLE = 1'b0
) (
  input  logic                     clk,
  input  logic                     reset,
  input  link_config_t             link_config,
  input  logic                     tick,
  input  logic [31:0]              time_ticks,
  input  logic [31:0]              slot_counter,
  input  logic [127:0]             key_current,
  input  logic [127:0]             key_previous,
  input  logic                     key_id_current,
  input  logic                     client_segment_valid,
  output logic                     client_segment_ready,
  input  segment_t                 client_segment,
  input  logic                     server_segment_valid,
  output logic                     server_segment_ready,
  input  segment_t                 server_segment,
  output logic                     verdict_valid,
  output logic                     verdict_forward,
  output logic                     splice_request_valid,
  input  logic                     splice_request_ready,
  output splice_request_t          splice_request,
  input  logic                     splice_response_valid,
  input  splice_response_t         splice_response,
  output logic                     client_local_valid,
  input  logic                     client_local_ready,
  output lane_t                    client_local_word,
  output logic                     server_local_valid,
  input  logic                     server_local_ready,
  output lane_t                    server_local_word,
  output logic [LINK_COUNTERS-1:0] events
);
  assign client_segment_ready = 1'b0;
  assign server_segment_ready = 1'b0;
  assign verdict_valid = 1'b0;
  assign verdict_forward = 1'b0;
  assign splice_request_valid = 1'b0;
  assign splice_request = '0;
  assign client_local_valid = 1'b0;
  assign client_local_word = '0;
  assign server_local_valid = 1'b0;
  assign server_local_word = '0;
  assign events = '0;
endmodule
