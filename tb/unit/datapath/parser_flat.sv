// Port parser with its structured ports split into plain fields for the C++ harness
module parser_flat
  import synproxy_pkg::*;
#(
  parameter int PORT = 0,
  parameter bit IPV6_ENABLE = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        proxy_enable,
  input  logic        pass_unchecked,
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic        rx_sof,
  input  logic        rx_eof,
  input  logic        rx_odd,
  input  logic        rx_good,
  input  logic [15:0] rx_data,
  output logic        forward_valid,
  input  logic        forward_ready,
  output logic        forward_sof,
  output logic        forward_eof,
  output logic        forward_odd,
  output logic        forward_good,
  output logic [15:0] forward_data,
  output logic        request_valid,
  input  logic        request_ready,
  output logic [2:0]  request_op,
  output logic        request_from_server,
  output logic [16:0] request_bucket,
  output logic [6:0]  request_tag,
  output logic [31:0] request_client_address,
  output logic [31:0] request_server_address,
  output logic        request_address_high_zero,
  output logic [95:0] request_client_upper,
  output logic [95:0] request_server_upper,
  output logic [15:0] request_client_port,
  output logic [15:0] request_server_port,
  output logic [31:0] request_offset,
  input  logic        response_valid,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_offset,
  input  logic [1:0]  response_close,
  output logic        segment_valid,
  input  logic        segment_ready,
  output logic [2:0]  segment_kind,
  output logic [47:0] segment_destination_mac,
  output logic [47:0] segment_source_mac,
  output logic        segment_vlan_valid,
  output logic [15:0] segment_vlan_tci,
  output logic        segment_ipv6,
  output logic [31:0] segment_client_address,
  output logic [31:0] segment_server_address,
  output logic        segment_address_high_zero,
  output logic [95:0] segment_client_upper,
  output logic [95:0] segment_server_upper,
  output logic [7:0]  segment_tcp_offset,
  output logic [7:0]  segment_payload_offset,
  output logic [15:0] segment_client_port,
  output logic [15:0] segment_server_port,
  output logic [31:0] segment_sequence,
  output logic [31:0] segment_acknowledgment,
  output logic [7:0]  segment_flags,
  output logic [15:0] segment_window,
  output logic        segment_mss_valid,
  output logic [15:0] segment_mss,
  output logic [15:0] segment_payload_length,
  output logic [16:0] segment_bucket,
  output logic [6:0]  segment_tag,
  output logic [31:0] segment_hash,
  output logic [31:0] segment_offset,
  input  logic        verdict_valid,
  input  logic        verdict_forward,
  output logic [8:0]  events,
  output logic        summary_late     // a summary sent before any of its words were copied
);
  lane_t            rx_word, forward_word;
  splice_request_t  request;
  splice_response_t response;
  segment_t         segment;

  assign rx_word = '{sof: rx_sof, eof: rx_eof, odd: rx_odd, good: rx_good, data: rx_data};
  assign {forward_sof, forward_eof, forward_odd, forward_good, forward_data} = forward_word;
  assign response = '{status: splice_status_t'(response_status), offset: response_offset, close: response_close};

  port_parser #(.PORT(PORT), .IPV6_ENABLE(IPV6_ENABLE)) parser (
    .clk, .reset, .egress_reset(reset), .ready_reset(reset), .proxy_enable, .pass_unchecked,
    .rx_valid, .rx_ready, .rx_word,
    .forward_valid, .forward_ready, .forward_word,
    .splice_request_valid(request_valid), .splice_request_ready(request_ready), .splice_request(request),
    .splice_response_valid(response_valid), .splice_response(response),
    .segment_valid, .segment_ready, .segment,
    .verdict_valid, .verdict_forward, .verdict_hold(1'b0), .link_holds_data(1'b0),
    .hold_valid(), .hold_ready(1'b0), .hold_word(),
    .events
  );

  assign request_op = request.op;
  assign request_from_server = request.from_server;
  assign request_bucket = request.bucket;
  assign request_tag = request.tag;
  assign request_client_address = request.tuple.client_addr[31:0];
  assign request_server_address = request.tuple.server_addr[31:0];
  assign request_address_high_zero = request.tuple.client_addr[127:32] == '0 && request.tuple.server_addr[127:32] == '0;
  assign request_client_upper = request.tuple.client_addr[127:32];
  assign request_server_upper = request.tuple.server_addr[127:32];
  assign request_client_port = request.tuple.client_port;
  assign request_server_port = request.tuple.server_port;
  assign request_offset = request.offset;

  assign segment_kind = segment.kind;
  assign segment_destination_mac = segment.destination_mac;
  assign segment_source_mac = segment.source_mac;
  assign segment_vlan_valid = segment.vlan_valid;
  assign segment_vlan_tci = segment.vlan_tci;
  assign segment_ipv6 = segment.ipv6;
  assign segment_client_address = segment.tuple.client_addr[31:0];
  assign segment_server_address = segment.tuple.server_addr[31:0];
  assign segment_address_high_zero = segment.tuple.client_addr[127:32] == '0 && segment.tuple.server_addr[127:32] == '0;
  assign segment_client_upper = segment.tuple.client_addr[127:32];
  assign segment_server_upper = segment.tuple.server_addr[127:32];
  assign segment_tcp_offset = {segment.tcp_offset_overflow, segment.tcp_offset};
  assign segment_payload_offset = segment.payload_offset;
  assign segment_client_port = segment.tuple.client_port;
  assign segment_server_port = segment.tuple.server_port;
  assign segment_sequence = segment.sequence_number;
  assign segment_acknowledgment = segment.acknowledgment_number;
  assign segment_flags = segment.flags;
  assign segment_window = segment.window;
  assign segment_mss_valid = segment.mss_valid;
  assign segment_mss = segment.mss;
  assign segment_payload_length = segment.payload_length;
  assign segment_bucket = segment.bucket;
  assign segment_tag = segment.tag;
  assign segment_hash = segment.tuple_hash;
  assign segment_offset = segment.offset;
  assign summary_late = parser.send_summary && !parser.prefilled && !parser.fill_active;
endmodule
