// Unit test top: SipHash core, cookie engine and one link controller with flat ports
module link_unit_top
  import synproxy_pkg::*, cookie_common_pkg::*;
#(
  parameter bit IPV6_ENABLE = 1'b0,
  localparam int MAX_BLOCKS = IPV6_ENABLE ? 7 : 4,
  localparam int CODE_W = IPV6_ENABLE ? 338 : 144,
  localparam int INDEX_W = IPV6_ENABLE ? 9 : 11
) (
  input  logic         clk,
  input  logic         reset,

  // SipHash core
  input  logic         hash_start,
  input  logic [127:0] hash_key,
  input  logic [447:0] hash_blocks,
  input  logic [2:0]   hash_block_count,
  output logic         hash_ready,
  output logic         hash_done,
  output logic [63:0]  hash_result,

  // Cookie engine
  input  logic [31:0]  slot_counter,
  input  logic [127:0] key_current,
  input  logic [127:0] key_previous,
  input  logic         key_id_current,
  input  logic         cookie_request_valid,
  output logic         cookie_request_ready,
  input  logic [1:0]   cookie_request_op,
  input  logic         cookie_request_ipv6,
  input  logic [127:0] cookie_client_addr,
  input  logic [127:0] cookie_server_addr,
  input  logic [15:0]  cookie_client_port,
  input  logic [15:0]  cookie_server_port,
  input  logic [31:0]  cookie_request_isn,
  input  logic [31:0]  cookie_request_cookie,
  output logic         cookie_result_valid,
  output logic [31:0]  cookie_result,
  output logic         cookie_result_match,

  // Link controller
  input  logic [63:0]  mss_table,
  input  logic [15:0]  synack_window,
  input  logic [15:0]  syn_window,
  input  logic         tick,
  input  logic [31:0]  time_ticks,

  input  logic         client_valid,
  output logic         client_ready,
  input  logic [2:0]   client_kind,
  input  logic [47:0]  client_destination_mac,
  input  logic [47:0]  client_source_mac,
  input  logic         client_vlan_valid,
  input  logic [15:0]  client_vlan_tci,
  input  logic         client_ipv6,
  input  logic [127:0] client_client_addr,
  input  logic [127:0] client_server_addr,
  input  logic [15:0]  client_client_port,
  input  logic [15:0]  client_server_port,
  input  logic [31:0]  client_sequence,
  input  logic [31:0]  client_acknowledgment,
  input  logic [7:0]   client_flags,
  input  logic [15:0]  client_window,
  input  logic         client_mss_valid,
  input  logic [15:0]  client_mss,
  input  logic [15:0]  client_payload_length,
  input  logic [31:0]  client_tuple_hash,

  input  logic         server_valid,
  output logic         server_ready,
  input  logic [2:0]   server_kind,
  input  logic         server_ipv6,
  input  logic [127:0] server_client_addr,
  input  logic [127:0] server_server_addr,
  input  logic [15:0]  server_client_port,
  input  logic [15:0]  server_server_port,
  input  logic [31:0]  server_sequence,
  input  logic [31:0]  server_acknowledgment,
  input  logic [7:0]   server_flags,
  input  logic [31:0]  server_tuple_hash,
  input  logic [31:0]  server_offset,

  output logic         verdict_valid,
  output logic         verdict_forward,

  output logic         splice_request_valid,
  input  logic         splice_request_ready,
  output logic [2:0]   splice_op,
  output logic [16:0]  splice_bucket,
  output logic [6:0]   splice_tag,
  output logic [127:0] splice_client_addr,
  output logic [127:0] splice_server_addr,
  output logic [15:0]  splice_client_port,
  output logic [15:0]  splice_server_port,
  output logic [31:0]  splice_offset,
  input  logic         splice_response_valid,
  input  logic [1:0]   splice_status,

  output logic         client_local_valid,
  input  logic         client_local_ready,
  output logic [19:0]  client_local_word,
  output logic         server_local_valid,
  input  logic         server_local_ready,
  output logic [19:0]  server_local_word,
  output logic [31:0]  events,

  // Probes of the pending table's update stage and sweep
  output logic         probe_update_valid,
  output logic [2:0]   probe_update_op,
  output logic [10:0]  probe_update_index,
  output logic [10:0]  probe_sweep_index,
  output logic         probe_clearing,
  output logic         probe_neighbour_write,
  output logic [8:0]   probe_neighbour_index,
  output logic         probe_scrub,
  output logic         probe_cancel,

  // Bit errors planted in the context RAM
  input  logic         inject_valid,
  input  logic [10:0]  inject_index,
  input  logic [383:0] inject_mask,

  // Context ECC on its own
  input  logic [134:0] ecc_data,
  output logic [143:0] ecc_word,
  input  logic [143:0] ecc_flip,
  output logic [134:0] ecc_decoded,
  output logic         ecc_corrected,
  output logic         ecc_uncorrectable
);

  siphash_core #(.MAX_BLOCKS(MAX_BLOCKS)) hash (
    .clk, .reset, .start(hash_start), .key(hash_key), .blocks(hash_blocks[64 * MAX_BLOCKS - 1:0]),
    .block_count(hash_block_count), .ready(hash_ready), .done(hash_done), .result(hash_result)
  );

  cookie_engine #(.IPV6_ENABLE(IPV6_ENABLE)) cookies (
    .clk, .reset, .slot_counter, .key_current, .key_previous, .key_id_current,
    .request_valid(cookie_request_valid), .request_ready(cookie_request_ready),
    .request_op(cookie_op_t'(cookie_request_op)), .request_ipv6(cookie_request_ipv6),
    .request_tuple('{client_addr: cookie_client_addr, server_addr: cookie_server_addr,
                     client_port: cookie_client_port, server_port: cookie_server_port}),
    .request_isn(cookie_request_isn), .request_cookie(cookie_request_cookie),
    .result_valid(cookie_result_valid), .result_cookie(cookie_result), .result_match(cookie_result_match)
  );

  link_config_t link_config;
  segment_t client_segment, server_segment;
  splice_request_t splice_request;
  lane_t client_lane, server_lane;

  always_comb begin
    link_config = '0;
    link_config.mss_table = mss_table;
    link_config.synack_window = synack_window;
    link_config.syn_window = syn_window;
    link_config.proxy_enable = 1'b1;

    client_segment = '0;
    client_segment.kind = segment_kind_t'(client_kind);
    client_segment.destination_mac = client_destination_mac;
    client_segment.source_mac = client_source_mac;
    client_segment.vlan_valid = client_vlan_valid;
    client_segment.vlan_tci = client_vlan_tci;
    client_segment.ipv6 = client_ipv6;
    client_segment.tuple = '{client_addr: client_client_addr, server_addr: client_server_addr,
                             client_port: client_client_port, server_port: client_server_port};
    client_segment.sequence_number = client_sequence;
    client_segment.acknowledgment_number = client_acknowledgment;
    client_segment.flags = client_flags;
    client_segment.window = client_window;
    client_segment.mss_valid = client_mss_valid;
    client_segment.mss = client_mss;
    client_segment.payload_length = client_payload_length;
    client_segment.bucket = IPV6_ENABLE ? {1'b0, client_tuple_hash[15:0]} : client_tuple_hash[16:0];
    client_segment.tag = IPV6_ENABLE ? client_tuple_hash[22:16] : client_tuple_hash[23:17];
    client_segment.tuple_hash = client_tuple_hash;

    // Server segments arrive with the server's MAC addresses, which the controller ignores.
    server_segment = '0;
    server_segment.kind = segment_kind_t'(server_kind);
    server_segment.destination_mac = 48'h02_00_00_00_00_aa;
    server_segment.source_mac = 48'h02_00_00_00_00_bb;
    server_segment.ipv6 = server_ipv6;
    server_segment.tuple = '{client_addr: server_client_addr, server_addr: server_server_addr,
                             client_port: server_client_port, server_port: server_server_port};
    server_segment.sequence_number = server_sequence;
    server_segment.acknowledgment_number = server_acknowledgment;
    server_segment.flags = server_flags;
    server_segment.window = 16'd29200;
    server_segment.bucket = IPV6_ENABLE ? {1'b0, server_tuple_hash[15:0]} : server_tuple_hash[16:0];
    server_segment.tag = IPV6_ENABLE ? server_tuple_hash[22:16] : server_tuple_hash[23:17];
    server_segment.tuple_hash = server_tuple_hash;
    server_segment.offset = server_offset;
  end

  link_controller #(.LINK(1), .IPV6_ENABLE(IPV6_ENABLE)) control (
    .clk, .reset_copies({4{reset}}), .link_config, .tick, .time_ticks, .slot_counter,
    .key_current, .key_previous, .key_id_current,
    .client_segment_valid(client_valid), .client_segment_ready(client_ready), .client_segment,
    .server_segment_valid(server_valid), .server_segment_ready(server_ready), .server_segment,
    .verdict_valid, .verdict_forward,
    .splice_request_valid, .splice_request_ready, .splice_request,
    .splice_response_valid,
    .splice_response('{status: splice_status_t'(splice_status), offset: 32'd0, close: 2'd0}),
    .client_local_valid, .client_local_ready, .client_local_word(client_lane),
    .server_local_valid, .server_local_ready, .server_local_word(server_lane),
    .events
  );

  assign splice_op = splice_request.op;
  assign splice_bucket = splice_request.bucket;
  assign splice_tag = splice_request.tag;
  assign splice_client_addr = splice_request.tuple.client_addr;
  assign splice_server_addr = splice_request.tuple.server_addr;
  assign splice_client_port = splice_request.tuple.client_port;
  assign splice_server_port = splice_request.tuple.server_port;
  assign splice_offset = splice_request.offset;
  assign client_local_word = client_lane;
  assign server_local_word = server_lane;

  always_ff @(posedge clk) begin
    if (inject_valid)
      control.table_pipeline.context_memory[inject_index[INDEX_W-1:0]] <=
        control.table_pipeline.context_memory[inject_index[INDEX_W-1:0]] ^ inject_mask[CODE_W-1:0];
  end

  logic [143:0] ecc_read_word, ecc_decode_word;
  logic [8:0][34:0] ecc_read_partial, ecc_decode_partial;

  assign ecc_read_word = ecc_word ^ ecc_flip;

  always_ff @(posedge clk) begin
    ecc_decode_word <= ecc_read_word;
    ecc_decode_partial <= ecc_read_partial;
  end

  context_ecc #(.DATA_W(135), .CHECK_W(9)) ecc (
    .encode_data(ecc_data), .encode_word(ecc_word),
    .read_word(ecc_read_word), .read_partial(ecc_read_partial),
    .decode_word(ecc_decode_word), .decode_partial(ecc_decode_partial),
    .decode_data(ecc_decoded), .decode_corrected(ecc_corrected), .decode_uncorrectable(ecc_uncorrectable)
  );

  assign probe_update_valid = control.update_valid;
  assign probe_update_op = control.update_tag;
  assign probe_update_index = 11'(control.update_index);
  assign probe_sweep_index = 11'(control.sweep_index);
  assign probe_clearing = control.clearing;
  assign probe_neighbour_write = control.neighbour_write_valid;
  assign probe_scrub = control.update_valid && control.update_scrub;
  assign probe_cancel = control.update_valid && control.table_pipeline.u_op.cancel;
  assign probe_neighbour_index = control.neighbour_write_index;

endmodule
