// Unit test top: one link controller joined to the hold manager as in the top level
module linkhold_unit_top
  import synproxy_pkg::*;
#(
  parameter bit IPV6_ENABLE = 1'b0,
  parameter int LINK = 1,
  localparam int CODE_W = IPV6_ENABLE ? 338 : 144,
  localparam int INDEX_W = IPV6_ENABLE ? 9 : 11
) (
  input  logic         clk,
  input  logic         reset,

  // Keys, time and link settings
  input  logic [31:0]  slot_counter,
  input  logic [127:0] key_current,
  input  logic [127:0] key_previous,
  input  logic         key_id_current,
  input  logic         tick,
  input  logic [31:0]  time_ticks,
  input  logic [3:0]   flow_cell_limit,
  input  logic [13:0]  cell_quota,
  input  logic [1:0]   hold_timeout,

  // Client segments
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
  input  logic         client_mss_valid,
  input  logic [15:0]  client_mss,
  input  logic [15:0]  client_payload_length,
  input  logic [7:0]   client_payload_offset,
  input  logic [6:0]   client_tcp_offset,
  input  logic         client_tcp_offset_overflow,
  input  logic [31:0]  client_tuple_hash,

  // Server segments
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

  // Verdicts, and the held frames that the client parser streams after a hold
  output logic         verdict_valid,
  output logic         verdict_forward,
  output logic         verdict_hold,
  output logic         link_holds_data,
  input  logic         held_valid,
  output logic         held_ready,
  input  lane_t        held_word,

  // Splice table
  output logic         splice_request_valid,
  input  logic         splice_request_ready,
  output logic [2:0]   splice_op,
  output logic [31:0]  splice_client_addr,
  output logic [31:0]  splice_server_addr,
  output logic [15:0]  splice_client_port,
  output logic [15:0]  splice_server_port,
  output logic [31:0]  splice_offset,
  input  logic         splice_response_valid,
  input  logic [1:0]   splice_status,

  // Client port's built frames, and the server port's built frames merged with replayed segments
  output logic         client_local_valid,
  input  logic         client_local_ready,
  output lane_t        client_local_word,
  output logic         server_out_valid,
  input  logic         server_out_ready,
  output lane_t        server_out_word,
  output logic         server_out_replay,

  // Hold SRAM behind its controller
  output logic         request_valid,
  input  logic         request_ready,
  output sram_request_t request,
  input  logic         response_valid,
  input  sram_response_t response,
  input  logic         sram_in_reset,

  // Cells, counters and probes
  output logic [14:0]  free_cells,
  output logic [14:0]  link_cells,
  output logic [LINK_COUNTERS-1:0] link_events,
  output logic [HOLD_COUNTERS-1:0] hold_events,
  output logic         probe_update_valid,
  output logic [3:0]   probe_update_op,
  output logic [10:0]  probe_update_index,
  output logic         probe_discard,
  output logic         probe_retry,
  output logic         probe_chain_valid,
  output logic [2:0]   probe_chain_kind,
  output logic [13:0]  probe_chain_tail,
  output logic [4:0]   probe_chain_count,
  output logic         probe_frame_done,

  // Bit errors planted in the context RAM, or in the side RAM
  input  logic         inject_valid,
  input  logic         inject_side,
  input  logic [10:0]  inject_index,
  input  logic [383:0] inject_mask
);

  link_config_t link_config;
  segment_t client_segment, server_segment;
  splice_request_t splice_request;

  always_comb begin
    link_config = '0;
    link_config.mss_table = {16'd1460, 16'd1440, 16'd1220, 16'd536};
    link_config.synack_window = 16'd16384;
    link_config.syn_window = 16'd65535;
    link_config.proxy_enable = 1'b1;
    link_config.cell_quota = cell_quota;
    link_config.flow_cell_limit = flow_cell_limit;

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
    client_segment.window = 16'd64240;
    client_segment.mss_valid = client_mss_valid;
    client_segment.mss = client_mss;
    client_segment.payload_length = client_payload_length;
    client_segment.payload_offset = client_payload_offset;
    client_segment.tcp_offset = client_tcp_offset;
    client_segment.tcp_offset_overflow = client_tcp_offset_overflow;
    client_segment.bucket = IPV6_ENABLE ? {1'b0, client_tuple_hash[15:0]} : client_tuple_hash[16:0];
    client_segment.tag = IPV6_ENABLE ? client_tuple_hash[22:16] : client_tuple_hash[23:17];
    client_segment.tuple_hash = client_tuple_hash;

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

  // Hold manager ports of the four links; only this link's are driven
  logic [LINKS-1:0] admit_valid, admit_ready, grant_valid, chain_valid, chain_ready, frame_done;
  logic [LINKS-1:0] write_settled, write_lost, hold_valid, hold_ready, replay_valid, replay_ready;
  logic [LINKS-1:0] replay_taken, replay_busy;
  hold_admit_t [LINKS-1:0] admit;
  chain_op_t [LINKS-1:0] chain_op;
  lane_t [LINKS-1:0] hold_word;
  hold_grant_t grant;
  logic [1:0] frame_done_cells;
  lane_t [LINKS-1:0] replay_word;
  logic [LINKS-1:0][14:0] cells_of_link;
  logic [LINK_COUNTERS-1:0] control_events;
  logic built_valid, built_ready, segment_valid, segment_ready;
  lane_t built_word, segment_word;

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      if (l != LINK) begin
        admit_valid[l] = 1'b0;
        admit[l] = '0;
        chain_valid[l] = 1'b0;
        chain_op[l] = '0;
        hold_valid[l] = 1'b0;
        hold_word[l] = '0;
        replay_ready[l] = 1'b0;
        replay_taken[l] = 1'b0;
      end
    end
  end

  link_controller #(.LINK(LINK), .IPV6_ENABLE(IPV6_ENABLE)) control (
    .clk, .reset_copies({4{reset}}), .link_config, .tick, .time_ticks, .slot_counter,
    .key_current, .key_previous, .key_id_current,
    .client_segment_valid(client_valid), .client_segment_ready(client_ready), .client_segment,
    .server_segment_valid(server_valid), .server_segment_ready(server_ready), .server_segment,
    .verdict_valid, .verdict_forward,
    .splice_request_valid, .splice_request_ready, .splice_request,
    .splice_response_valid,
    .splice_response('{status: splice_status_t'(splice_status), offset: 32'd0, close: 2'd0}),
    .client_local_valid, .client_local_ready, .client_local_word,
    .server_local_valid(built_valid), .server_local_ready(built_ready), .server_local_word(built_word),
    .verdict_hold, .link_holds_data, .hold_timeout,
    .admit_valid(admit_valid[LINK]), .admit_ready(admit_ready[LINK]), .admit(admit[LINK]),
    .grant_valid(grant_valid[LINK]), .grant,
    .chain_valid(chain_valid[LINK]), .chain_ready(chain_ready[LINK]), .chain_op(chain_op[LINK]),
    .frame_done(frame_done[LINK]), .frame_done_cells,
    .write_settled(write_settled[LINK]), .write_lost(write_lost[LINK]),
    .replay_busy(replay_busy[LINK]), .link_cells(cells_of_link[LINK]),
    .events(control_events)
  );

  // Held frames and replayed segments pass register slices, as between the units of the top level.
  register_slice #(.WIDTH($bits(lane_t))) held_slice (
    .clk, .reset,
    .in_valid(held_valid), .in_ready(held_ready), .in_data(held_word),
    .out_valid(hold_valid[LINK]), .out_ready(hold_ready[LINK]), .out_data(hold_word[LINK])
  );

  hold_manager #(.IPV6_ENABLE(IPV6_ENABLE)) hold (
    .clk, .reset,
    .hold_rate(16'd426), .hold_burst(17'd65536),
    .cell_quota({LINKS{cell_quota}}),
    .admit_valid, .admit_ready, .admit, .grant_valid, .grant,
    .chain_valid, .chain_ready, .chain_op, .frame_done, .frame_done_cells,
    .write_settled, .write_lost,
    .hold_valid, .hold_ready, .hold_word,
    .replay_valid, .replay_ready, .replay_word, .replay_taken, .replay_busy,
    .link_cells(cells_of_link), .free_cells, .tokens(),
    .request_valid, .request_ready, .request,
    .response_valid, .response, .sram_in_reset,
    .events(hold_events)
  );

  register_slice #(.WIDTH($bits(lane_t))) replay_slice (
    .clk, .reset,
    .in_valid(replay_valid[LINK]), .in_ready(replay_ready[LINK]), .in_data(replay_word[LINK]),
    .out_valid(segment_valid), .out_ready(segment_ready), .out_data(segment_word)
  );

  local_merge merge (
    .clk, .reset,
    .built_valid, .built_ready, .built_word,
    .replay_valid(segment_valid), .replay_ready(segment_ready), .replay_word(segment_word),
    .out_valid(server_out_valid), .out_ready(server_out_ready), .out_word(server_out_word),
    .out_replay(server_out_replay), .replay_taken(replay_taken[LINK])
  );

  // A replayed segment is counted on its link when the server port takes its last word.
  always_comb begin
    link_events = control_events;
    link_events[LC_REPLAY_SEGMENTS] = replay_taken[LINK];
  end

  assign link_cells = cells_of_link[LINK];
  assign splice_op = splice_request.op;
  assign splice_client_addr = splice_request.tuple.client_addr[31:0];
  assign splice_server_addr = splice_request.tuple.server_addr[31:0];
  assign splice_client_port = splice_request.tuple.client_port;
  assign splice_server_port = splice_request.tuple.server_port;
  assign splice_offset = splice_request.offset;

  assign probe_update_valid = control.update_valid;
  assign probe_update_op = 4'(control.update_op);
  assign probe_update_index = 11'(control.update_index);
  assign probe_discard = control.update_valid && control.update_discard;
  assign probe_retry = control.update_valid && control.update_retry && !control.update_discard;
  assign probe_chain_valid = chain_valid[LINK] && chain_ready[LINK];
  assign probe_chain_kind = chain_op[LINK].kind;
  assign probe_chain_tail = chain_op[LINK].tail;
  assign probe_chain_count = chain_op[LINK].count;
  assign probe_frame_done = frame_done[LINK];

  always_ff @(posedge clk) begin
    if (inject_valid && !inject_side)
      control.table_pipeline.context_memory[inject_index[INDEX_W-1:0]] <=
        control.table_pipeline.context_memory[inject_index[INDEX_W-1:0]] ^ inject_mask[CODE_W-1:0];
    if (inject_valid && inject_side)
      control.table_pipeline.side_memory[inject_index[INDEX_W-1:0]] <=
        control.table_pipeline.side_memory[inject_index[INDEX_W-1:0]] ^ inject_mask[52:0];
  end

endmodule
