// Stub: header parser, classification and splice rewrite of one port
module port_parser
  import synproxy_pkg::*;
#(
  parameter int PORT = 0,
  parameter bit IPV6_ENABLE = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             proxy_enable,
  input  logic             rx_valid,
  output logic             rx_ready,
  input  lane_t            rx_word,
  output logic             forward_valid,
  input  logic             forward_ready,
  output lane_t            forward_word,
  output logic             splice_request_valid,
  input  logic             splice_request_ready,
  output splice_request_t  splice_request,
  input  logic             splice_response_valid,
  input  splice_response_t splice_response,
  output logic             segment_valid,
  input  logic             segment_ready,
  output segment_t         segment,
  input  logic             verdict_valid,
  input  logic             verdict_forward,
  output logic [7:0]       events
);
  assign rx_ready = 1'b0;
  assign forward_valid = 1'b0;
  assign forward_word = '0;
  assign splice_request_valid = 1'b0;
  assign splice_request = '0;
  assign segment_valid = 1'b0;
  assign segment = '0;
  assign events = '0;
endmodule
