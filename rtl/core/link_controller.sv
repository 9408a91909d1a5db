// Link controller: cookie engine, pending table and server handshake of one link
//
// Client segments are handled one at a time: a SYN is hashed and answered with a SYN-ACK, and an
// ACK is validated and then matched against its pending context. Server SYN-ACKs and RSTs, insert
// responses and a sweep of the timers are the other users of the pending table, whose pipeline
// takes one op a cycle. An op that must send frames pushes an action, and the action engine
// reads the neighbour entry, recomputes the cookie where needed and hands the frames to the
// builders of the two ports.
module link_controller
  import synproxy_pkg::*, cookie_common_pkg::*;
#(
  parameter int LINK = 0,
  parameter bit IPV6_ENABLE = 1'b0
) (
  input  logic                     clk,
  input  logic [3:0]               reset_copies,
  input  link_config_t             link_config,
  input  logic                     tick,
  input  logic [31:0]              time_ticks,
  input  logic [31:0]              slot_counter,
  input  logic [31:0]              slot_retired,
  input  logic                     slot_epoch,
  output logic                     slot_opened,
  output logic                     slot_opened_epoch,
  output logic                     slot_checking,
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
  output logic                     verdict_hold,
  output logic                     link_holds_data,
  input  logic [1:0]               hold_timeout,
  output logic                     admit_valid,
  input  logic                     admit_ready,
  output hold_admit_t              admit,
  input  logic                     grant_valid,
  input  hold_grant_t              grant,
  output logic                     chain_valid,
  input  logic                     chain_ready,
  output chain_op_t                chain_op,
  input  logic                     frame_done,
  input  logic [1:0]               frame_done_cells,
  input  logic                     write_settled,
  input  logic                     write_lost,
  input  logic                     replay_busy,
  input  logic [14:0]              link_cells,
  output logic                     splice_request_valid,
  input  logic                     splice_request_ready,
  output splice_request_t          splice_request,
  input  logic                     splice_response_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  splice_response_t         splice_response,  // only the status of an insert is used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     client_local_valid,
  input  logic                     client_local_ready,
  output lane_t                    client_local_word,
  output logic                     server_local_valid,
  input  logic                     server_local_ready,
  output lane_t                    server_local_word,
  output logic [LINK_COUNTERS-1:0] events
);
  // The reset arrives as four copies of the bridge's last stage, one for the controller's own
  // logic and one each for the frame builder, the cookie engine and the pending table, so that
  // no single register has to reach the whole link in one cycle.
  logic reset;
  assign reset = reset_copies[0];

  localparam int ADDR_W = IPV6_ENABLE ? 128 : 32;
  localparam int INDEX_W = IPV6_ENABLE ? 9 : 11;
  localparam int CONTEXTS = 1 << INDEX_W;
  localparam int NEIGHBOUR_W = 9;
  localparam int ACTION_DEPTH_LOG2 = 4;
  localparam int ACTION_DEPTH = 1 << ACTION_DEPTH_LOG2;
  localparam int COOKIE_W = IPV6_ENABLE ? 32 : 5;

  // Timer units of 125 ticks
  localparam int TIMER_UNIT_TICKS = 125;
  localparam logic [11:0] FIRST_RETRY_UNITS = 12'(SYN_RETRY_1_TICKS / TIMER_UNIT_TICKS);

  typedef struct packed {
    logic [ADDR_W-1:0] client_addr;
    logic [ADDR_W-1:0] server_addr;
    logic [15:0]       client_port;
    logic [15:0]       server_port;
  } flow_t;

  // The kind bit is stored only in the dual-stack variant; the IPv4 contexts leave it out. A
  // dual-stack context keeps the whole cookie, so its server SYN-ACK and its RSTs to the client
  // take it from there instead of hashing again, and an IPv4 context keeps the cookie's fields.
  typedef struct packed {
    logic                ipv6;    // the flow's frames are IPv6
    flow_t               flow;
    logic [31:0]         isn;     // client ISN, or Δ once the server has answered
    context_state_t      state;
    logic [COOKIE_W-1:0] cookie;  // the cookie ISN, or its top five bits: slot, key id, MSS index
  } context_t;

  localparam int STORED_W = $bits(context_t) - (IPV6_ENABLE ? 0 : 1);

  // The epoch names the slot timeline on which the ACK was checked. The dual-stack contexts keep
  // their cookies and store the side word without it.
  typedef struct packed {
    logic                   epoch;
    logic [7:0]             opened;     // tick count at the open, for the takeover; in REPLAY the replay's number
    logic [11:0]            deadline;
    logic [1:0]             retries;
    logic [13:0]            hold_tail;
    logic [4:0]             hold_count;
    logic [1:0]             options;
    logic [NEIGHBOUR_W-1:0] neighbour;
  } side_t;

  typedef enum logic [3:0] {
    TABLE_CLEAR,
    TABLE_TIMER,
    TABLE_CLIENT,
    TABLE_SYNACK_CHECK,
    TABLE_SYNACK_COMMIT,
    TABLE_SERVER_RST,
    TABLE_INSERT_DONE,
    TABLE_APPEND,
    TABLE_REPLAY,
    TABLE_LOST
  } table_op_t;

  typedef enum logic [2:0] {
    ACTION_SYN,
    ACTION_ACK,
    ACTION_RST_SERVER,
    ACTION_RST_CLIENT,
    ACTION_RST_BOTH
  } action_kind_t;

  typedef struct packed {
    action_kind_t           kind;
    logic                   need_hash;      // client RST: recompute the cookie from the fields
    logic                   ipv6;
    flow_t                  flow;
    logic [31:0]            isn;            // client ISN
    logic [31:0]            other;          // server ISN for an ACK, cookie ISN for a client RST
    logic [4:0]             cookie_fields;
    logic                   epoch;
    logic [NEIGHBOUR_W-1:0] neighbour;
  } action_t;

  function automatic flow_t flow_of(input tuple_t tuple);
    return '{client_addr: tuple.client_addr[ADDR_W-1:0], server_addr: tuple.server_addr[ADDR_W-1:0],
             client_port: tuple.client_port, server_port: tuple.server_port};
  endfunction

  function automatic tuple_t tuple_of(input flow_t flow);
    return '{client_addr: 128'(flow.client_addr), server_addr: 128'(flow.server_addr),
             client_port: flow.client_port, server_port: flow.server_port};
  endfunction

  // CRC-32C over destination MAC, source MAC and TCI, low nine bits. The CRC is affine in its
  // input, so each output bit is written as the parity of a constant mask of the input bits,
  // which synthesis turns into a shallow XOR tree.
  localparam logic [31:0] CRC32C_POLYNOMIAL = 32'h82F6_3B78;

  typedef struct packed {
    logic [NEIGHBOUR_W-1:0][111:0] masks;
    logic [NEIGHBOUR_W-1:0]        constant;
  } crc_map_t;

  function automatic crc_map_t neighbour_crc_map();
    logic [31:0][112:0] state;  // per CRC bit: input bits [111:0] and the constant in [112]
    logic [112:0] feedback;
    crc_map_t map;
    for (int b = 0; b < 32; b++) state[b] = 113'(1) << 112;
    for (int position = 13; position >= 0; position--) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = state[0] ^ (113'(1) << (8 * position + bit_index));
        for (int b = 0; b < 31; b++) state[b] = state[b + 1] ^ (CRC32C_POLYNOMIAL[b] ? feedback : '0);
        state[31] = CRC32C_POLYNOMIAL[31] ? feedback : '0;
      end
    end
    for (int b = 0; b < NEIGHBOUR_W; b++) begin
      map.masks[b] = state[b][111:0];
      map.constant[b] = !state[b][112];
    end
    return map;
  endfunction

  localparam crc_map_t NEIGHBOUR_CRC = neighbour_crc_map();

  function automatic logic [NEIGHBOUR_W-1:0] neighbour_index_of(input logic [111:0] bytes);
    logic [NEIGHBOUR_W-1:0] index;
    for (int b = 0; b < NEIGHBOUR_W; b++) index[b] = NEIGHBOUR_CRC.constant[b] ^ ^(bytes & NEIGHBOUR_CRC.masks[b]);
    return index;
  endfunction

  // The index is the constant and the sum of each nibble's share, which a table gives by the
  // nibble's position and value: 28 nibbles of 16 values, held in one block RAM.
  typedef logic [511:0][NEIGHBOUR_W-1:0] nibble_table_t;

  function automatic nibble_table_t nibble_shares();
    nibble_table_t shares = '0;
    for (int position = 0; position < 28; position++)
      for (int value = 0; value < 16; value++)
        for (int b = 0; b < NEIGHBOUR_W; b++)
          shares[16 * position + value][b] = ^(4'(value) & NEIGHBOUR_CRC.masks[b][4 * position +: 4]);
    return shares;
  endfunction

  localparam nibble_table_t NIBBLE_SHARES = nibble_shares();

  // Coarse time for the handshake timers, and the tick count for the takeover
  logic [6:0]  unit_ticks;
  logic [11:0] now;
  logic [7:0]  tick_count, tick_count_previous;
  logic [11:0] open_deadline, open_deadline_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_ticks <= '0;
      now <= '0;
      tick_count <= '0;
      tick_count_previous <= 8'hFF;
      open_deadline <= FIRST_RETRY_UNITS + 12'd1;
      open_deadline_previous <= FIRST_RETRY_UNITS;
    end else if (tick) begin
      tick_count <= tick_count + 1'b1;
      tick_count_previous <= tick_count;
      if (unit_ticks == 7'(TIMER_UNIT_TICKS - 1)) begin
        unit_ticks <= '0;
        now <= now + 1'b1;
        open_deadline <= open_deadline + 1'b1;
        open_deadline_previous <= open_deadline;
      end else begin
        unit_ticks <= unit_ticks + 1'b1;
      end
    end
  end

  // Shared resources, declared ahead of their users
  logic clearing;
  logic [INDEX_W-1:0] clear_index;

  logic cookie_ready, cookie_result_valid, cookie_result_match;
  logic [31:0] cookie_result;
  logic [1:0] cookie_owner;
  localparam logic [1:0] COOKIE_OWNER_CLIENT = 2'd0;
  localparam logic [1:0] COOKIE_OWNER_SERVER = 2'd1;
  localparam logic [1:0] COOKIE_OWNER_ACTION = 2'd2;
  logic cookie_grant_client, cookie_grant_server, cookie_grant_action;

  logic issue_valid, issue_allowed, grant_append;
  logic [INDEX_W-1:0] issue_index;
  table_op_t issue_op;
  logic grant_tracker, grant_server, grant_client, grant_sweep;

  logic result_valid, result_ok, result_retry;
  table_op_t result_op;
  logic [COOKIE_W-1:0] result_cookie;
  logic result_epoch;
  logic result_ipv6;

  logic splice_owner_client, splice_outstanding;
  logic splice_load_tracker, splice_load_client;

  logic builder_ready, client_builder_slot_free;
  logic synack_turn;  // client_state is CLIENT_SYNACK
  logic client_hash_turn, server_hash_turn;  // client_state is CLIENT_HASH, server_state SERVER_HASH
  logic client_frame_from_action;
  logic server_frame_valid;

  logic [LINK_COUNTERS-1:0] client_events, server_events, update_events, builder_events;

  // Client segments
  typedef enum logic [3:0] {
    CLIENT_IDLE,
    CLIENT_DERIVE,
    CLIENT_HASH,
    CLIENT_HASH_WAIT,
    CLIENT_SYNACK,
    CLIENT_DELETE,
    CLIENT_DELETE_WAIT,
    CLIENT_TABLE,
    CLIENT_TABLE_WAIT,
    CLIENT_ADMIT,
    CLIENT_ADMIT_WAIT,
    CLIENT_APPEND,
    CLIENT_APPEND_WAIT
  } client_state_t;

  client_state_t client_state;
  /* verilator lint_off UNUSEDSIGNAL */
  segment_t client;  // held whole, the window is not needed
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] client_isn;
  logic [1:0] client_mss_index;
  logic [NEIGHBOUR_W-1:0] client_neighbour;
  logic [31:0] client_cookie;
  logic [31:0] client_claimed;  // acknowledgment number - 1, the cookie that an ACK claims
  logic client_cookie_valid;
  logic client_epoch;  // slot epoch at the engine's acceptance of the ACK's check
  logic client_reopen;
  logic client_is_syn, client_wants_cookie, client_is_hit, client_table_verdict;
  logic [10:0] client_length;
  logic client_offset_refused;
  logic [1:0] client_cells;
  logic [2:0][CELL_W-1:0] client_cell_list;
  logic result_admit, result_forward;

  // Payload offset above 140 (8'b1000_1100). It is written out bit by bit because synthesis maps a
  // compare with a constant to a carry chain, five cells and a dozen LUTs more a link.
  function automatic logic payload_late(input logic [7:0] offset);
    return offset[7] && (offset[6:4] != 3'd0 || (offset[3:2] == 2'b11 && offset[1:0] != 2'd0));
  endfunction

  assign client_segment_ready = client_state == CLIENT_IDLE && !clearing && !reset;
  // A write of the slot counter counts the live timeline in use while an ACK may be checked on it.
  assign slot_checking = !IPV6_ENABLE && client_state != CLIENT_IDLE && !client_is_syn;
  assign client_is_syn = client.kind == SEGMENT_CLIENT_SYN;
  assign client_is_hit = client.kind == SEGMENT_CLIENT_HIT;
  assign client_wants_cookie = !client_is_hit && (client.flags & (TCP_ACK | TCP_SYN | TCP_RST)) == TCP_ACK;
  // The parser waits for a verdict on a hit and on a miss that may be held; a reopen has its own.
  assign client_table_verdict = client.kind != SEGMENT_CLIENT_REOPEN &&
                                segment_wants_verdict(client.kind, client.flags, client.payload_length);
  assign admit_valid = client_state == CLIENT_ADMIT;
  assign admit = '{cells: client_cells, length: client_length};

  always_ff @(posedge clk) begin
    client_events <= '0;
    verdict_valid <= 1'b0;
    if (reset) begin
      client_state <= CLIENT_IDLE;
      synack_turn <= 1'b0;
      client_hash_turn <= 1'b0;
      verdict_forward <= 1'b0;
      verdict_hold <= 1'b0;
    end else begin
      case (client_state)
        CLIENT_IDLE: begin
          if (client_segment_valid && client_segment_ready) begin
            client <= client_segment;
            client_state <= CLIENT_DERIVE;
          end
        end

        CLIENT_DERIVE: begin
          client_isn <= client_is_syn ? client.sequence_number : client.sequence_number - 32'd1;
          client_claimed <= client.acknowledgment_number - 32'd1;
          client_mss_index <= 2'd0;
          for (int i = 1; i < 4; i++)
            if (client.mss_valid && client.mss >= link_config.mss_table[i]) client_mss_index <= 2'(i);
          client_reopen <= client.kind == SEGMENT_CLIENT_REOPEN;
          client_cookie_valid <= 1'b0;
          client_length <= 11'(16'(client.payload_offset) + client.payload_length);
          client_cells <= hold_cells_of(11'(16'(client.payload_offset) + client.payload_length));
          // A held frame's header word has no room for a TCP header that starts past byte 127,
          // and a payload that starts past byte 140 makes replayed segments too long for the
          // latency budget of the frames behind them.
          client_offset_refused <= (IPV6_ENABLE && client.tcp_offset_overflow) ||
                                   payload_late(client.payload_offset);
          client_hash_turn <= !(client.ipv6 && !IPV6_ENABLE) &&
                              (client.kind == SEGMENT_CLIENT_SYN || client.kind == SEGMENT_CLIENT_REOPEN ||
                               (client.kind == SEGMENT_CLIENT_MISS && client_wants_cookie));

          if (client.ipv6 && !IPV6_ENABLE) begin
            client_events[LC_SEGMENT_DROPS] <= 1'b1;
            client_state <= CLIENT_IDLE;
            // An IPv6 segment that waits for a verdict is dropped, or forwarded when it hit.
            if (client_table_verdict) begin
              verdict_valid <= 1'b1;
              verdict_forward <= client_is_hit;
              verdict_hold <= 1'b0;
            end
          end else begin
            case (client.kind)
              SEGMENT_CLIENT_SYN: begin
                client_events[LC_SYN_RECEIVED] <= 1'b1;
                client_state <= CLIENT_HASH;
              end
              SEGMENT_CLIENT_MISS: client_state <= client_wants_cookie ? CLIENT_HASH : CLIENT_TABLE;
              SEGMENT_CLIENT_REOPEN: client_state <= CLIENT_HASH;
              SEGMENT_CLIENT_HIT: client_state <= CLIENT_TABLE;
              default: begin
                client_events[LC_SEGMENT_DROPS] <= 1'b1;
                client_state <= CLIENT_IDLE;
              end
            endcase
          end
        end

        CLIENT_HASH: begin
          if (cookie_grant_client) begin
            client_state <= CLIENT_HASH_WAIT;
            client_hash_turn <= 1'b0;
            client_epoch <= !IPV6_ENABLE && slot_epoch;
          end
        end

        CLIENT_HASH_WAIT: begin
          if (cookie_result_valid && cookie_owner == COOKIE_OWNER_CLIENT) begin
            client_cookie <= cookie_result;
            client_cookie_valid <= cookie_result_match;
            case (client.kind)
              SEGMENT_CLIENT_SYN: begin
                client_state <= CLIENT_SYNACK;
                synack_turn <= 1'b1;
              end
              SEGMENT_CLIENT_REOPEN: begin
                verdict_valid <= 1'b1;
                verdict_forward <= !cookie_result_match;
                verdict_hold <= 1'b0;
                if (cookie_result_match) begin
                  client_events[LC_ACK_VALID] <= 1'b1;
                  client_events[LC_REOPENED] <= 1'b1;
                  client_state <= CLIENT_DELETE;
                end else begin
                  client_state <= CLIENT_IDLE;
                end
              end
              default: client_state <= CLIENT_TABLE;
            endcase
          end
        end

        // A SYN-ACK waits for a builder that is busy, and is dropped when every slot is taken.
        CLIENT_SYNACK: begin
          if (!client_builder_slot_free) begin
            client_events[LC_SYNACK_DROPS] <= 1'b1;
            client_state <= CLIENT_IDLE;
            synack_turn <= 1'b0;
          end else if (builder_ready) begin
            client_state <= CLIENT_IDLE;
            synack_turn <= 1'b0;
          end
        end

        CLIENT_DELETE: if (splice_load_client) client_state <= CLIENT_DELETE_WAIT;

        CLIENT_DELETE_WAIT: if (splice_response_valid && splice_owner_client) client_state <= CLIENT_TABLE;

        CLIENT_TABLE: if (grant_client) client_state <= CLIENT_TABLE_WAIT;

        // Data that passed the flow limit asks the hold manager for its cells; any other segment
        // that waits for a verdict gets it here.
        CLIENT_TABLE_WAIT: begin
          if (result_valid && result_op == TABLE_CLIENT) begin
            if (result_retry) begin
              client_state <= CLIENT_TABLE;
            end else if (result_admit) begin
              client_state <= CLIENT_ADMIT;
            end else begin
              client_state <= CLIENT_IDLE;
              if (client_table_verdict) begin
                verdict_valid <= 1'b1;
                verdict_forward <= result_forward;
                verdict_hold <= 1'b0;
              end
            end
          end
        end

        CLIENT_ADMIT: if (admit_ready) client_state <= CLIENT_ADMIT_WAIT;

        CLIENT_ADMIT_WAIT: begin
          if (grant_valid) begin
            client_cell_list <= grant.cell_list;
            if (grant.result == HOLD_ADMITTED) begin
              client_state <= CLIENT_APPEND;
            end else begin
              client_events[LC_HOLD_REFUSED_RATE] <= grant.result == HOLD_REFUSED_RATE;
              client_events[LC_HOLD_REFUSED_QUOTA] <= grant.result == HOLD_REFUSED_QUOTA;
              client_events[LC_HOLD_REFUSED_CELLS] <= grant.result == HOLD_REFUSED_CELLS;
              verdict_valid <= client_table_verdict;
              verdict_forward <= 1'b0;
              verdict_hold <= 1'b0;
              client_state <= CLIENT_IDLE;
            end
          end
        end

        CLIENT_APPEND: if (grant_append) client_state <= CLIENT_APPEND_WAIT;

        // The frame is held, or its cells went back because its context is gone meanwhile.
        default: begin
          if (result_valid && result_op == TABLE_APPEND) begin
            if (result_retry) begin
              client_state <= CLIENT_APPEND;
            end else begin
              verdict_valid <= client_table_verdict;
              verdict_forward <= !result_ok && client_is_hit;
              verdict_hold <= result_ok;
              client_state <= CLIENT_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Neighbour index of the client segment, summed over its 14 bytes from the cycle after the
  // derive step, two nibble shares a cycle. It is complete 16 cycles after the derive step, and
  // only a validated ACK uses it, after its hash (asserted below).
  (* rom_style = "block" *) logic [NEIGHBOUR_W-1:0] nibble_memory [512];
  logic [111:0] neighbour_bytes;
  logic [3:0] neighbour_step;
  logic neighbour_summing, neighbour_adding, neighbour_done;
  logic [7:0] neighbour_byte;
  logic [NEIGHBOUR_W-1:0] share_low, share_high;

  initial for (int i = 0; i < 512; i++) nibble_memory[i] = NIBBLE_SHARES[i];

  assign neighbour_bytes = {client.destination_mac, client.source_mac, client.vlan_valid ? client.vlan_tci : 16'd0};
  assign neighbour_byte = neighbour_bytes[8 * neighbour_step +: 8];

  always_ff @(posedge clk) begin
    share_low <= nibble_memory[{neighbour_step, 1'b0, neighbour_byte[3:0]}];
    share_high <= nibble_memory[{neighbour_step, 1'b1, neighbour_byte[7:4]}];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      neighbour_summing <= 1'b0;
      neighbour_adding <= 1'b0;
      neighbour_done <= 1'b0;
    end else if (client_state == CLIENT_DERIVE) begin
      client_neighbour <= NEIGHBOUR_CRC.constant;
      neighbour_step <= '0;
      neighbour_summing <= 1'b1;
      neighbour_adding <= 1'b0;
      neighbour_done <= 1'b0;
    end else begin
      neighbour_adding <= neighbour_summing;
      if (neighbour_summing) neighbour_step <= neighbour_step + 1'b1;
      if (neighbour_summing && neighbour_step == 4'd13) neighbour_summing <= 1'b0;
      if (neighbour_adding) client_neighbour <= client_neighbour ^ share_low ^ share_high;
      if (neighbour_adding && !neighbour_summing) neighbour_done <= 1'b1;
    end
  end

  // Server segments
  typedef enum logic [3:0] {
    SERVER_IDLE,
    SERVER_DISPATCH,
    SERVER_CHECK,
    SERVER_CHECK_WAIT,
    SERVER_HASH,
    SERVER_HASH_WAIT,
    SERVER_COMMIT,
    SERVER_COMMIT_WAIT,
    SERVER_RST,
    SERVER_RST_WAIT
  } server_state_t;

  server_state_t server_state;
  /* verilator lint_off UNUSEDSIGNAL */
  segment_t server;  // held whole, the MAC addresses and options are not needed
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] server_client_isn;
  logic [4:0] server_fields;
  logic server_epoch;
  logic server_ipv6;
  logic [31:0] server_cookie;
  logic [31:0] server_delta;
  logic server_delta_changed;
  logic tracker_idle;

  assign server_segment_ready = server_state == SERVER_IDLE && !clearing && !reset;

  // A repeated SYN-ACK keeps Δ when its cookie equals the ISN less the offset of its hit, that is
  // when the new Δ equals that offset. Both hold from the hash to the commit's result.
  assign server_delta_changed = server_delta != server.offset;

  always_ff @(posedge clk) begin
    server_events <= '0;
    if (reset) begin
      server_state <= SERVER_IDLE;
      server_hash_turn <= 1'b0;
    end else begin
      case (server_state)
        SERVER_IDLE: begin
          if (server_segment_valid && server_segment_ready) begin
            server <= server_segment;
            server_state <= SERVER_DISPATCH;
          end
        end

        SERVER_DISPATCH: begin
          server_client_isn <= server.acknowledgment_number - 32'd1;
          if (server.ipv6 && !IPV6_ENABLE) begin
            server_events[LC_SEGMENT_DROPS] <= 1'b1;
            server_state <= SERVER_IDLE;
          end else if (server.kind == SEGMENT_SERVER_SYNACK || server.kind == SEGMENT_SERVER_SYNACK_HIT) begin
            server_state <= SERVER_CHECK;
          end else if (server.kind == SEGMENT_SERVER_RST) begin
            server_state <= SERVER_RST;
          end else begin
            server_events[LC_SEGMENT_DROPS] <= 1'b1;
            server_state <= SERVER_IDLE;
          end
        end

        SERVER_CHECK: if (grant_server) server_state <= SERVER_CHECK_WAIT;

        SERVER_CHECK_WAIT: begin
          if (result_valid && result_op == TABLE_SYNACK_CHECK) begin
            server_fields <= result_cookie[COOKIE_W-1 -: 5];
            server_epoch <= result_epoch;
            server_ipv6 <= result_ipv6;
            if (IPV6_ENABLE) begin
              server_cookie <= 32'(result_cookie);
              server_delta <= server.sequence_number - 32'(result_cookie);
            end
            server_state <= result_retry ? SERVER_CHECK : !result_ok ? SERVER_IDLE :
                            IPV6_ENABLE ? SERVER_COMMIT : SERVER_HASH;
            server_hash_turn <= !IPV6_ENABLE && !result_retry && result_ok;
          end
        end

        SERVER_HASH: begin
          if (cookie_grant_server) begin
            server_state <= SERVER_HASH_WAIT;
            server_hash_turn <= 1'b0;
          end
        end

        SERVER_HASH_WAIT: begin
          if (cookie_result_valid && cookie_owner == COOKIE_OWNER_SERVER) begin
            server_cookie <= cookie_result;
            server_delta <= server.sequence_number - cookie_result;
            server_state <= SERVER_COMMIT;
          end
        end

        SERVER_COMMIT: if (grant_server) server_state <= SERVER_COMMIT_WAIT;

        SERVER_COMMIT_WAIT: begin
          if (result_valid && result_op == TABLE_SYNACK_COMMIT)
            server_state <= result_retry ? SERVER_COMMIT : SERVER_IDLE;
        end

        SERVER_RST: if (grant_server) server_state <= SERVER_RST_WAIT;

        default: begin
          if (result_valid && result_op == TABLE_SERVER_RST) server_state <= result_retry ? SERVER_RST : SERVER_IDLE;
        end
      endcase
    end
  end

  // Insert tracker: the one flow whose insert is outstanding, in state ESTABLISHING, and the
  // delete that follows when an RST freed its context meanwhile
  typedef enum logic [2:0] {
    TRACKER_IDLE,
    TRACKER_INSERT,
    TRACKER_WAIT,
    TRACKER_DONE,
    TRACKER_DONE_WAIT,
    TRACKER_DELETE,
    TRACKER_DELETE_WAIT
  } tracker_state_t;

  tracker_state_t tracker_state;
  logic [INDEX_W-1:0] tracker_index;
  flow_t tracker_flow;
  logic [BUCKET_W-1:0] tracker_bucket;
  logic [TAG_W-1:0] tracker_tag;
  logic [31:0] tracker_delta;
  logic [31:0] tracker_isn;
  logic [31:0] tracker_cookie;
  logic [31:0] tracker_server_isn;
  logic tracker_refused;
  logic tracker_load, tracker_skip, tracker_release, tracker_orphaned;

  assign tracker_idle = tracker_state == TRACKER_IDLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      tracker_state <= TRACKER_IDLE;
    end else begin
      case (tracker_state)
        TRACKER_IDLE: if (tracker_load) tracker_state <= tracker_skip ? TRACKER_DONE : TRACKER_INSERT;
        TRACKER_INSERT: if (splice_load_tracker) tracker_state <= TRACKER_WAIT;
        TRACKER_DELETE: if (splice_load_tracker) tracker_state <= TRACKER_DELETE_WAIT;
        TRACKER_DELETE_WAIT: if (splice_response_valid && !splice_owner_client) tracker_state <= TRACKER_IDLE;
        TRACKER_WAIT: begin
          if (splice_response_valid && !splice_owner_client) begin
            tracker_refused <= splice_response.status == STATUS_REFUSED || splice_response.status == STATUS_ERROR;
            tracker_state <= TRACKER_DONE;
          end
        end
        TRACKER_DONE: if (grant_tracker) tracker_state <= TRACKER_DONE_WAIT;
        default: begin
          if (tracker_release) tracker_state <= tracker_orphaned ? TRACKER_DELETE : TRACKER_IDLE;
          else if (result_valid && result_op == TABLE_INSERT_DONE && result_retry) tracker_state <= TRACKER_DONE;
        end
      endcase
    end

    if (tracker_load) begin
      tracker_refused <= 1'b0;
      tracker_index <= server.tuple_hash[31 -: INDEX_W];
      tracker_flow <= flow_of(server.tuple);
      tracker_bucket <= server.bucket;
      tracker_tag <= server.tag;
      tracker_delta <= server_delta;
      tracker_isn <= server_client_isn;
      tracker_cookie <= server_cookie;
      tracker_server_isn <= server.sequence_number;
    end
  end

  // Splice port, one request outstanding
  always_ff @(posedge clk) begin
    if (reset) begin
      splice_request_valid <= 1'b0;
      splice_outstanding <= 1'b0;
      splice_owner_client <= 1'b0;
    end else begin
      if (splice_load_tracker) begin
        splice_request_valid <= 1'b1;
        splice_owner_client <= 1'b0;
        splice_request <= '{op: tracker_state == TRACKER_DELETE ? OP_DELETE : OP_INSERT, from_server: 1'b0,
                            bucket: tracker_bucket, tag: tracker_tag, tuple: tuple_of(tracker_flow),
                            offset: tracker_delta};
      end else if (splice_load_client) begin
        splice_request_valid <= 1'b1;
        splice_owner_client <= 1'b1;
        splice_request <= '{op: OP_DELETE, from_server: 1'b0, bucket: client.bucket, tag: client.tag,
                            tuple: client.tuple, offset: 32'd0};
      end
      if (splice_request_valid && splice_request_ready) begin
        splice_request_valid <= 1'b0;
        splice_outstanding <= 1'b1;
      end
      if (splice_response_valid) splice_outstanding <= 1'b0;
    end
  end

  always_comb begin
    splice_load_tracker = 1'b0;
    splice_load_client = 1'b0;
    if (!splice_request_valid && !splice_outstanding && !reset) begin
      if (tracker_state == TRACKER_INSERT || tracker_state == TRACKER_DELETE) splice_load_tracker = 1'b1;
      else if (client_state == CLIENT_DELETE) splice_load_client = 1'b1;
    end
  end

  // Action queue and engine
  typedef enum logic [2:0] {
    ACTION_IDLE,
    ACTION_READ,
    ACTION_HASH,
    ACTION_HASH_WAIT,
    ACTION_SEND,
    ACTION_SEND_CLIENT
  } action_state_t;

  // The flow, the widest field, is queued in a memory of its own, which the dual-stack variant
  // keeps in block RAM: 16 flows of 288 bits would take 72 LUT RAM blocks there.
  typedef struct packed {
    action_kind_t           kind;
    logic                   need_hash;
    logic                   ipv6;
    logic [31:0]            isn;
    logic [31:0]            other;
    logic [4:0]             cookie_fields;
    logic                   epoch;
    logic [NEIGHBOUR_W-1:0] neighbour;
  } action_head_t;

  action_head_t action_head_memory [ACTION_DEPTH];
  (* ram_style = IPV6_ENABLE ? "block" : "distributed", no_rw_check *) flow_t action_flow_memory [ACTION_DEPTH];
  logic [ACTION_DEPTH_LOG2-1:0] action_write_pointer, action_read_pointer;
  logic [ACTION_DEPTH_LOG2:0] action_count;
  logic action_push_valid;
  action_t action_push;
  logic action_pop;

  action_state_t action_state;
  action_head_t action_head;
  flow_t action_flow;
  /* verilator lint_off UNUSEDSIGNAL */
  action_t action;  // its other field is kept in action_cookie
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] action_cookie;
  neighbour_t action_neighbour;

  assign action = '{kind: action_head.kind, need_hash: action_head.need_hash, ipv6: action_head.ipv6,
                    flow: action_flow, isn: action_head.isn, other: action_head.other,
                    cookie_fields: action_head.cookie_fields, epoch: action_head.epoch,
                    neighbour: action_head.neighbour};

  always_ff @(posedge clk) begin
    if (action_push_valid) begin
      action_head_memory[action_write_pointer] <= '{kind: action_push.kind, need_hash: action_push.need_hash,
                                                    ipv6: action_push.ipv6, isn: action_push.isn,
                                                    other: action_push.other,
                                                    cookie_fields: action_push.cookie_fields,
                                                    epoch: action_push.epoch, neighbour: action_push.neighbour};
      action_flow_memory[action_write_pointer] <= action_push.flow;
    end
  end

  // A pop never reads the entry being pushed, since the queue is never full at a push.
  always_ff @(posedge clk) begin
    if (action_pop) action_flow <= action_flow_memory[action_read_pointer];
  end

  assign action_pop = action_state == ACTION_IDLE && action_count != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      action_write_pointer <= '0;
      action_read_pointer <= '0;
      action_count <= '0;
    end else begin
      if (action_push_valid) action_write_pointer <= action_write_pointer + 1'b1;
      if (action_pop) action_read_pointer <= action_read_pointer + 1'b1;
      action_count <= action_count + (ACTION_DEPTH_LOG2 + 1)'(action_push_valid) - (ACTION_DEPTH_LOG2 + 1)'(action_pop);
    end
  end

  logic action_to_server_done, action_to_client_done;

  // The port that the action's frame is due on, registered as the action enters its send states
  logic action_client_turn, action_server_turn;

  assign action_to_client_done = client_frame_from_action;

  always_ff @(posedge clk) begin
    if (reset) begin
      action_state <= ACTION_IDLE;
      action_client_turn <= 1'b0;
      action_server_turn <= 1'b0;
    end else begin
      case (action_state)
        ACTION_IDLE: begin
          if (action_pop) begin
            action_head <= action_head_memory[action_read_pointer];
            action_cookie <= action_head_memory[action_read_pointer].other;
            action_state <= ACTION_READ;
          end
        end
        ACTION_READ: begin
          action_state <= action.need_hash ? ACTION_HASH : ACTION_SEND;
          action_client_turn <= !action.need_hash && action.kind == ACTION_RST_CLIENT;
          action_server_turn <= !action.need_hash && action.kind != ACTION_RST_CLIENT;
        end
        ACTION_HASH: if (cookie_grant_action) action_state <= ACTION_HASH_WAIT;
        ACTION_HASH_WAIT: begin
          if (cookie_result_valid && cookie_owner == COOKIE_OWNER_ACTION) begin
            action_cookie <= cookie_result;
            action_state <= ACTION_SEND;
            action_client_turn <= action.kind == ACTION_RST_CLIENT;
            action_server_turn <= action.kind != ACTION_RST_CLIENT;
          end
        end
        ACTION_SEND: begin
          if (action.kind == ACTION_RST_CLIENT) begin
            if (action_to_client_done) begin
              action_state <= ACTION_IDLE;
              action_client_turn <= 1'b0;
            end
          end else if (action_to_server_done) begin
            action_state <= action.kind == ACTION_RST_BOTH ? ACTION_SEND_CLIENT : ACTION_IDLE;
            action_client_turn <= action.kind == ACTION_RST_BOTH;
            action_server_turn <= 1'b0;
          end
        end
        default: begin
          if (action_to_client_done) begin
            action_state <= ACTION_IDLE;
            action_client_turn <= 1'b0;
          end
        end
      endcase
    end
  end

  // Neighbour table, learnt when a context opens
  logic neighbour_write_valid;
  logic [NEIGHBOUR_W-1:0] neighbour_write_index;

  // The neighbour RAM reads an entry being written in the same cycle as undefined, so an action's
  // frame is not offered in the cycle after such a read and takes the new entry a cycle later.
  logic neighbour_collided;

  always_ff @(posedge clk) neighbour_collided <= neighbour_write_valid && neighbour_write_index == action.neighbour;

  neighbour_table #(.INDEX_W(NEIGHBOUR_W)) neighbours (
    .clk,
    .write_valid(neighbour_write_valid),
    .write_index(neighbour_write_index),
    .write_entry('{destination_mac: client.destination_mac, source_mac: client.source_mac,
                   vlan_valid: client.vlan_valid, vlan_tci: client.vlan_valid ? client.vlan_tci : 16'd0}),
    .read_index(action.neighbour),
    .read_entry(action_neighbour)
  );

  // Frame requests
  // Every frame is given in the direction of the server port. The builder swaps the addresses of
  // a frame to the client, which goes back the way the client's frames came.
  logic action_sends_client, client_fsm_frame, frame_valid;
  logic [1:0] builder_slot_free;
  frame_request_t frame;
  logic [31:0] isn_next, cookie_next;

  // An ACK action pushes no hash, so its action_cookie is the server ISN it carries. A SYN's ISN is
  // its sequence number, so the SYN-ACK and the action share one adder for the ISN plus one.
  assign client_builder_slot_free = builder_slot_free[0];
  // The request's fields follow a registered copy of the SYN-ACK's turn, so the port's free slot
  // gates only the valid. An action's frame waits while a SYN-ACK has the turn, also in the cycle
  // in which the SYN-ACK is dropped for want of a slot.
  assign client_fsm_frame = synack_turn && client_builder_slot_free;
  assign isn_next = (synack_turn ? client_isn : action.isn) + 32'd1;
  assign cookie_next = action_cookie + 32'd1;

  always_comb begin
    action_sends_client = !neighbour_collided && action_client_turn;
    server_frame_valid = !neighbour_collided && action_server_turn;

    if (synack_turn) begin
      frame = '{kind: FRAME_SYNACK,
                destination_mac: client.destination_mac, source_mac: client.source_mac,
                vlan_valid: client.vlan_valid, vlan_tci: client.vlan_tci, ipv6: IPV6_ENABLE && client.ipv6,
                source_addr: 128'(client.tuple.client_addr[ADDR_W-1:0]),
                destination_addr: 128'(client.tuple.server_addr[ADDR_W-1:0]),
                source_port: client.tuple.client_port, destination_port: client.tuple.server_port,
                sequence_number: client_cookie, acknowledgment_number: isn_next,
                mss_index: client_mss_index};
    end else begin
      frame = '{kind: FRAME_RST_SERVER,
                destination_mac: action_neighbour.destination_mac, source_mac: action_neighbour.source_mac,
                vlan_valid: action_neighbour.vlan_valid, vlan_tci: action_neighbour.vlan_tci, ipv6: action.ipv6,
                source_addr: 128'(action.flow.client_addr), destination_addr: 128'(action.flow.server_addr),
                source_port: action.flow.client_port, destination_port: action.flow.server_port,
                sequence_number: isn_next, acknowledgment_number: 32'd0,
                mss_index: action.cookie_fields[1:0]};
      if (action_sends_client) begin
        frame.kind = FRAME_RST_CLIENT;
        frame.sequence_number = cookie_next;
        frame.acknowledgment_number = isn_next;
      end else if (action.kind == ACTION_SYN) begin
        frame.kind = FRAME_SYN;
        frame.sequence_number = action.isn;
      end else if (action.kind == ACTION_ACK) begin
        frame.kind = FRAME_ACK;
        frame.acknowledgment_number = cookie_next;
      end
    end

    // A SYN-ACK goes first, and an action's frame waits for the builder and a free slot of its port.
    frame_valid = client_fsm_frame ||
                  (!synack_turn && ((action_sends_client && builder_slot_free[0]) ||
                                    (server_frame_valid && builder_slot_free[1])));
    client_frame_from_action = !synack_turn && action_sends_client && builder_slot_free[0] && builder_ready;
    action_to_server_done = !synack_turn && server_frame_valid && builder_slot_free[1] && builder_ready;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] frame_sent;               // server frames are not counted by the link
  frame_kind_t [1:0] frame_sent_kind;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] local_valid, local_ready;
  lane_t [1:0] local_word;

  frame_builder #(.IPV6_ENABLE(IPV6_ENABLE)) builder (
    .clk, .reset(reset_copies[1]), .link_config,
    .request_valid(frame_valid), .request_ready(builder_ready), .slot_free(builder_slot_free),
    .request(frame),
    .frame_valid(local_valid), .frame_ready(local_ready), .frame_word(local_word),
    .frame_sent, .frame_sent_kind
  );

  assign {server_local_valid, client_local_valid} = local_valid;
  assign local_ready = {server_local_ready, client_local_ready};
  assign {server_local_word, client_local_word} = local_word;

  always_comb begin
    builder_events = '0;
    builder_events[LC_SYNACK_SENT] = frame_sent[0] && frame_sent_kind[0] == FRAME_SYNACK;
  end

  // Cookie engine, shared by the client segments, the server SYN-ACKs and the actions. The
  // dual-stack contexts keep their cookies, so only client segments hash there.
  logic cookie_request_valid;
  cookie_op_t cookie_request_op;
  tuple_t cookie_request_tuple;
  logic cookie_request_ipv6;
  logic [31:0] cookie_request_isn, cookie_request_cookie;

  // The core is ready again one cycle before its result leaves the engine, so a new hash waits
  // until the result is out. Granted in that cycle, it would move the owner before the result it
  // names arrived, and two users would wait for one result.
  logic cookie_outstanding;

  always_comb begin
    cookie_request_valid = (client_state == CLIENT_HASH ||
                            (!IPV6_ENABLE && (server_state == SERVER_HASH || action_state == ACTION_HASH))) &&
                           !cookie_outstanding;
    cookie_grant_client = client_state == CLIENT_HASH && cookie_ready && !cookie_outstanding;
    cookie_grant_server = !IPV6_ENABLE && server_state == SERVER_HASH && cookie_ready && !cookie_outstanding &&
                          client_state != CLIENT_HASH;
    cookie_grant_action = !IPV6_ENABLE && action_state == ACTION_HASH && cookie_ready && !cookie_outstanding &&
                          client_state != CLIENT_HASH && server_state != SERVER_HASH;

    if (IPV6_ENABLE || client_state == CLIENT_HASH) begin
      cookie_request_op = client_is_syn ? COOKIE_ISSUE : COOKIE_VALIDATE;
      cookie_request_ipv6 = IPV6_ENABLE && client.ipv6;
      cookie_request_tuple = client.tuple;
      cookie_request_isn = client_isn;
      cookie_request_cookie = client_is_syn ? {3'd0, client_mss_index, 27'd0} : client_claimed;
    end else if (server_state == SERVER_HASH) begin
      cookie_request_op = COOKIE_RECOMPUTE;
      cookie_request_ipv6 = server_ipv6;
      cookie_request_tuple = server.tuple;
      cookie_request_isn = server_client_isn;
      cookie_request_cookie = {server_fields, 27'd0};
    end else begin
      cookie_request_op = COOKIE_RECOMPUTE;
      cookie_request_ipv6 = action.ipv6;
      cookie_request_tuple = tuple_of(action.flow);
      cookie_request_isn = action.isn;
      cookie_request_cookie = {action.cookie_fields, 27'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (cookie_grant_client) cookie_owner <= COOKIE_OWNER_CLIENT;
    else if (cookie_grant_server) cookie_owner <= COOKIE_OWNER_SERVER;
    else if (cookie_grant_action) cookie_owner <= COOKIE_OWNER_ACTION;

    if (reset) cookie_outstanding <= 1'b0;
    else if (cookie_grant_client || cookie_grant_server || cookie_grant_action) cookie_outstanding <= 1'b1;
    else if (cookie_result_valid) cookie_outstanding <= 1'b0;
  end

  // A rebuild of a context opened on the retired slot timeline hashes with that timeline's counter.
  // The counter is chosen by registered copies of the client's and the server's hash states, so
  // that the choice stays out of the request's decode.
  logic cookie_retired;
  logic [31:0] cookie_slot_counter;

  assign cookie_retired = !IPV6_ENABLE && !client_hash_turn &&
                          (server_hash_turn ? server_epoch : action.epoch) != slot_epoch;
  assign cookie_slot_counter = cookie_retired ? slot_retired : slot_counter;

  /* verilator lint_off PINCONNECTEMPTY */
  cookie_engine #(.IPV6_ENABLE(IPV6_ENABLE)) cookies (
    .clk, .reset(reset_copies[2]), .slot_counter(cookie_slot_counter), .key_current, .key_previous, .key_id_current,
    .request_valid(cookie_request_valid), .request_ready(cookie_ready),
    .request_op(cookie_request_op), .request_ipv6(cookie_request_ipv6), .request_tuple(cookie_request_tuple),
    .request_isn(cookie_request_isn), .request_cookie(cookie_request_cookie),
    .result_valid(cookie_result_valid), .result_cookie(cookie_result), .result_match(cookie_result_match)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Hold chains: the chain operations that the update stage issues, in its order
  localparam int CHAIN_DEPTH_LOG2 = 4;
  localparam int CHAIN_DEPTH = 1 << CHAIN_DEPTH_LOG2;

  chain_op_t chain_memory [CHAIN_DEPTH];
  logic [CHAIN_DEPTH_LOG2-1:0] chain_write_pointer, chain_read_pointer;
  logic [CHAIN_DEPTH_LOG2:0] chain_count;
  logic chain_push_valid;
  chain_op_t chain_push;

  assign chain_valid = chain_count != '0;
  assign chain_op = chain_memory[chain_read_pointer];

  always_ff @(posedge clk) begin
    if (chain_push_valid) chain_memory[chain_write_pointer] <= chain_push;
    if (reset) begin
      chain_write_pointer <= '0;
      chain_read_pointer <= '0;
      chain_count <= '0;
    end else begin
      if (chain_push_valid) chain_write_pointer <= chain_write_pointer + 1'b1;
      if (chain_valid && chain_ready) chain_read_pointer <= chain_read_pointer + 1'b1;
      chain_count <= chain_count + (CHAIN_DEPTH_LOG2 + 1)'(chain_push_valid) - (CHAIN_DEPTH_LOG2 + 1)'(chain_valid && chain_ready);
    end
  end

  // Replays: flows whose insert was answered while they held data, one replayed at a time
  typedef struct packed {
    logic [INDEX_W-1:0] index;
    logic [31:0]        delta;
    logic [7:0]         ack;     // ACKs pushed up to this flow's own
  } replay_entry_t;

  // An entry's number is its write position with one more bit, so the at most 17 replays that are
  // queued or running at once all have different numbers.
  localparam int REPLAY_DEPTH_LOG2 = 4;
  localparam int REPLAY_DEPTH = 1 << REPLAY_DEPTH_LOG2;
  replay_entry_t replay_memory [REPLAY_DEPTH];
  logic [REPLAY_DEPTH_LOG2:0] replay_write_pointer, replay_read_pointer, replay_number;
  logic [REPLAY_DEPTH_LOG2:0] replay_count;
  logic replay_push_valid, replay_pop;
  replay_entry_t replay_push, replay;
  logic [7:0] acks_pushed, acks_sent;

  typedef enum logic [2:0] {
    REPLAY_IDLE,
    REPLAY_ACK,
    REPLAY_STEP,
    REPLAY_STEP_WAIT,
    REPLAY_FRAME,
    REPLAY_DRAIN,
    REPLAY_WRITES
  } replay_state_t;

  typedef enum logic [2:0] {STEP_AGAIN, STEP_FRAME, STEP_WAIT, STEP_DONE, STEP_WRITES} step_t;

  replay_state_t replay_state;
  logic [1:0] replay_pop_cells;
  logic grant_replay, grant_lost;
  logic writes_changed;  // a write slot has changed since the replay's last step was issued
  step_t result_step;

  always_ff @(posedge clk) begin
    if (replay_push_valid) replay_memory[replay_write_pointer[REPLAY_DEPTH_LOG2-1:0]] <= replay_push;
    if (reset) begin
      replay_write_pointer <= '0;
      replay_read_pointer <= '0;
      replay_count <= '0;
    end else begin
      if (replay_push_valid) replay_write_pointer <= replay_write_pointer + 1'b1;
      if (replay_pop) replay_read_pointer <= replay_read_pointer + 1'b1;
      replay_count <= replay_count + (REPLAY_DEPTH_LOG2 + 1)'(replay_push_valid) - (REPLAY_DEPTH_LOG2 + 1)'(replay_pop);
    end
  end

  assign replay_pop = replay_state == REPLAY_IDLE && replay_count != '0;

  // A flow's replay starts once its ACK has left the builder, so the ACK reaches the server first.
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_state <= REPLAY_IDLE;
    end else begin
      case (replay_state)
        REPLAY_IDLE: begin
          replay_pop_cells <= 2'd0;
          if (replay_pop) begin
            replay <= replay_memory[replay_read_pointer[REPLAY_DEPTH_LOG2-1:0]];
            replay_number <= replay_read_pointer;
            replay_state <= REPLAY_ACK;
          end
        end
        REPLAY_ACK: if (8'(acks_sent - replay.ack) < 8'd128) replay_state <= REPLAY_STEP;
        REPLAY_STEP: if (grant_replay) replay_state <= REPLAY_STEP_WAIT;
        // A retried step keeps the cells it has to pop.
        REPLAY_STEP_WAIT: begin
          if (result_valid && result_op == TABLE_REPLAY) begin
            if (result_retry) replay_state <= REPLAY_STEP;
            else begin
              replay_pop_cells <= 2'd0;
              case (result_step)
                STEP_AGAIN: replay_state <= REPLAY_STEP;
                STEP_FRAME: replay_state <= REPLAY_FRAME;
                STEP_WAIT: replay_state <= REPLAY_DRAIN;
                STEP_WRITES: replay_state <= REPLAY_WRITES;
                default: replay_state <= REPLAY_IDLE;
              endcase
            end
          end
        end
        REPLAY_FRAME: begin
          if (frame_done) begin
            replay_pop_cells <= frame_done_cells;
            replay_state <= REPLAY_STEP;
          end
        end
        REPLAY_WRITES: if (writes_changed) replay_state <= REPLAY_STEP;
        default: if (!replay_busy) replay_state <= REPLAY_STEP;
      endcase
    end
  end

  // Appended frames, in the order of their appends, until the hold manager has settled their
  // writes. A slot is freed once its chain has left the context, by any op of its index that
  // ends the chain, so a lost frame frees its chain only while the context still holds it.
  localparam int WRITE_SLOTS = 4;

  logic [WRITE_SLOTS-1:0][INDEX_W-1:0] slot_index;
  logic [WRITE_SLOTS-1:0] slot_busy, slot_settled, slot_lost, slot_freed;
  logic [1:0] slot_push, slot_settle, slot_release;
  logic slot_room, slot_head_lost, slot_head_done;
  logic append_push, chain_ended, lost_resolved;
  logic [WRITE_SLOTS-1:0] slot_match;  // slots of the op in U

  assign slot_room = !slot_busy[slot_push];
  assign slot_head_lost = slot_busy[slot_release] && slot_settled[slot_release] && slot_lost[slot_release] &&
                          !slot_freed[slot_release];
  assign slot_head_done = slot_busy[slot_release] && slot_settled[slot_release] &&
                          (!slot_lost[slot_release] || slot_freed[slot_release]);

  // Lost frames, oldest first: the head slot's chain is freed by an op of its context.
  typedef enum logic [1:0] {LOST_IDLE, LOST_ISSUE, LOST_WAIT} lost_state_t;
  lost_state_t lost_state;

  always_ff @(posedge clk) begin
    if (reset) begin
      lost_state <= LOST_IDLE;
    end else begin
      case (lost_state)
        LOST_IDLE: if (slot_head_lost) lost_state <= LOST_ISSUE;
        LOST_ISSUE: if (grant_lost) lost_state <= LOST_WAIT;
        default: begin
          if (result_valid && result_op == TABLE_LOST) lost_state <= result_retry ? LOST_ISSUE : LOST_IDLE;
        end
      endcase
    end
  end

  // The client port learns that the link holds data from the cells in use and the replays.
  always_ff @(posedge clk) begin
    link_holds_data <= !reset && (link_cells != '0 || replay_count != '0 || replay_state != REPLAY_IDLE);
  end

  // Pending table issue: clear after reset, then insert responses, server, client, and the sweep
  logic [INDEX_W-1:0] sweep_index;
  logic sweep_epoch;
  logic [2:0] table_occupancy;
  logic replay_room;

  always_comb begin
    // Only the end of an insert can start a replay, so only it waits for room in the replay queue;
    // the replay steps that empty that queue must never wait for it. The tracker has one end of an
    // insert in the pipeline at a time, and its push has landed before the tracker's next one is
    // issued, so the queue's own count is the whole test.
    issue_allowed = 32'(action_count) + 32'(table_occupancy) < ACTION_DEPTH &&
                    32'(chain_count) + 32'(table_occupancy) < CHAIN_DEPTH;
    replay_room = 32'(replay_count) < REPLAY_DEPTH;
    grant_tracker = 1'b0;
    grant_server = 1'b0;
    grant_client = 1'b0;
    grant_append = 1'b0;
    grant_replay = 1'b0;
    grant_lost = 1'b0;
    grant_sweep = 1'b0;
    issue_valid = 1'b0;
    issue_op = TABLE_CLEAR;
    issue_index = clear_index;
    if (reset) begin
      issue_valid = 1'b0;
    end else if (clearing) begin
      issue_valid = 1'b1;
    end else if (issue_allowed) begin
      issue_valid = 1'b1;
      if (tracker_state == TRACKER_DONE && replay_room) begin
        grant_tracker = 1'b1;
        issue_op = TABLE_INSERT_DONE;
        issue_index = tracker_index;
      end else if (server_state == SERVER_CHECK || server_state == SERVER_RST ||
                   (server_state == SERVER_COMMIT && tracker_idle)) begin
        grant_server = 1'b1;
        issue_op = server_state == SERVER_CHECK ? TABLE_SYNACK_CHECK :
                   server_state == SERVER_RST ? TABLE_SERVER_RST : TABLE_SYNACK_COMMIT;
        issue_index = server.tuple_hash[31 -: INDEX_W];
      end else if (client_state == CLIENT_TABLE) begin
        grant_client = 1'b1;
        issue_op = TABLE_CLIENT;
        issue_index = client.tuple_hash[31 -: INDEX_W];
      end else if (client_state == CLIENT_APPEND && slot_room) begin
        grant_append = 1'b1;
        issue_op = TABLE_APPEND;
        issue_index = client.tuple_hash[31 -: INDEX_W];
      end else if (replay_state == REPLAY_STEP) begin
        grant_replay = 1'b1;
        issue_op = TABLE_REPLAY;
        issue_index = replay.index;
      end else if (lost_state == LOST_ISSUE) begin
        grant_lost = 1'b1;
        issue_op = TABLE_LOST;
        issue_index = slot_index[slot_release];
      end else begin
        grant_sweep = 1'b1;
        issue_op = TABLE_TIMER;
        issue_index = sweep_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else begin
      if (clearing) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == INDEX_W'(CONTEXTS - 1)) clearing <= 1'b0;
      end
    end
  end

  logic update_valid, update_retry, update_discard, update_hold_failed, correct_valid;
  logic [INDEX_W-1:0] update_index, correct_index;
  logic [4:0] update_tag;  // {sweep epoch, op}
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] read_tag, correct_tag;  // the epoch is used in U only
  /* verilator lint_on UNUSEDSIGNAL */
  context_t update_context;
  /* verilator lint_off UNUSEDSIGNAL */
  context_t next_context;  // the IPv4 variant stores it without its kind bit
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STORED_W-1:0] stored_update, stored_next, stored_candidate;
  /* verilator lint_off UNUSEDSIGNAL */
  context_t correct_candidate;  // compared by flow and ISN only
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  logic update_scrub;  // watched by the unit test only
  /* verilator lint_on UNUSEDSIGNAL */
  localparam int SIDE_STORED_W = $bits(side_t) - (IPV6_ENABLE ? 1 : 0);

  side_t update_side;
  /* verilator lint_off UNUSEDSIGNAL */
  side_t next_side;  // the dual-stack variant stores it without its epoch bit
  side_t correct_side;  // compared by the opened field only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SIDE_STORED_W-1:0] stored_update_side, stored_next_side, stored_correct_side;

  // The hold tail and count keep a parity bit of their own, so a flipped bit elsewhere in the side
  // word leaves the chain named.
  localparam side_t HOLD_FIELDS = '{hold_tail: '1, hold_count: '1, default: '0};

  // An IPv4 context and its nine check bits fill 16 block RAMs of nine bits. A dual-stack context
  // leaves 31 bits of its 11 block RAMs of 36 bits free, so its code takes 14 check bits of weight
  // three (SECDED(369,355)), whose trees and correction are smaller than those of ten.
  pending_table #(
    .INDEX_W(INDEX_W), .CONTEXT_W(STORED_W), .SIDE_W(SIDE_STORED_W), .TAG_W(5),
    .HOLD_MASK(HOLD_FIELDS[SIDE_STORED_W-1:0]), .WEIGHT_THREE(IPV6_ENABLE)
  ) table_pipeline (
    .clk, .reset(reset_copies[3]),
    .issue_valid, .issue_index, .issue_tag({sweep_epoch, issue_op}),
    .read_tag, .correct_valid, .correct_index, .correct_tag,
    .update_valid, .update_index, .update_tag, .update_context(stored_update), .update_side(stored_update_side),
    .update_retry, .update_scrub, .update_discard, .update_hold_failed, .correct_candidate(stored_candidate),
    .correct_side(stored_correct_side), .next_context(stored_next), .next_side(stored_next_side),
    .occupancy(table_occupancy)
  );

  // An IPv4 context is stored without its kind bit, which is always zero there, and a dual-stack
  // side word without its epoch bit.
  assign update_context = context_t'(stored_update);
  assign correct_candidate = context_t'(stored_candidate);
  assign stored_next = next_context[STORED_W-1:0];
  assign update_side = side_t'(stored_update_side);
  assign correct_side = side_t'(stored_correct_side);
  assign stored_next_side = next_side[SIDE_STORED_W-1:0];

  // Operands of the ops in C and U. Every owner holds its fields from issue until the result, and
  // each field below is used only by ops of the owner it is read from.
  typedef struct packed {
    logic                   ipv6;
    flow_t                  flow;
    logic [31:0]            isn;
    logic [COOKIE_W-1:0]    cookie;
    logic [31:0]            delta;
    logic                   rst;
    logic                   fin;
    logic                   data;
    logic                   cookie_valid;
    logic                   epoch;
    logic                   reopen;
    logic                   refused;
    logic                   hit;
    logic [NEIGHBOUR_W-1:0] neighbour;
    logic                   client_hit;
    logic [10:0]            length;
    logic [1:0]             cells;
    logic [2:0][CELL_W-1:0] cell_list;
    logic [7:0]             payload_offset;
    logic [6:0]             tcp_offset;
    logic                   offset_refused;
    logic [1:0]             pop_cells;
  } operand_t;

  operand_t operand;
  logic correct_from_client;
  table_op_t read_op, correct_op, update_op;

  assign read_op = table_op_t'(read_tag[3:0]);
  assign correct_op = table_op_t'(correct_tag[3:0]);
  assign update_op = table_op_t'(update_tag[3:0]);

  // A visit that is to be issued again sends the sweep back to its index, but only a visit issued
  // since the last rewind does. The visits behind an earlier rewind are made again as the sweep
  // comes back over them, and letting one of them rewind too would skip the earlier visit's index
  // for a whole pass. Each rewind flips the epoch that a visit carries in its tag.
  logic sweep_rewind;

  assign sweep_rewind = update_valid && update_retry && update_op == TABLE_TIMER && update_tag[4] == sweep_epoch;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_index <= '0;
      sweep_epoch <= 1'b0;
    end else if (sweep_rewind) begin
      sweep_index <= update_index;
      sweep_epoch <= !sweep_epoch;
    end else if (grant_sweep) begin
      sweep_index <= sweep_index + 1'b1;
    end
  end

  assign operand = '{ipv6: IPV6_ENABLE && client.ipv6, flow: flow_of(client.tuple), isn: client_isn,
                     cookie: client_claimed[31 -: COOKIE_W], delta: server_delta,
                     rst: (client.flags & TCP_RST) != 0, fin: (client.flags & TCP_FIN) != 0,
                     data: client.payload_length != 16'd0, cookie_valid: client_cookie_valid && client_wants_cookie,
                     reopen: client_reopen, refused: tracker_refused, hit: server.kind == SEGMENT_SERVER_SYNACK_HIT,
                     epoch: client_epoch, neighbour: client_neighbour,
                     client_hit: client_is_hit, length: client_length, cells: client_cells,
                     cell_list: client_cell_list, payload_offset: client.payload_offset,
                     tcp_offset: client.tcp_offset, offset_refused: client_offset_refused,
                     pop_cells: replay_pop_cells};

  // Ops of the tracker and the sweep compare nothing, so the op in C compares the client's or the
  // server's fields, which their owners hold from issue to result.
  always_ff @(posedge clk) correct_from_client <= read_op == TABLE_CLIENT || read_op == TABLE_APPEND;

  // Flow and ISN are compared in C, a cycle early, with the uncorrected RAM fields. A corrected
  // value is only written back and its op issued again, so no compare decides on a flipped bit.
  // The client's and the server's fields are each compared as pairs of bits and parts of eight,
  // kept as nets, and the op's owner then takes one result. That maps two bits to a LUT, where a
  // select in front of the compare left one bit and the select in each.
  localparam int COMPARE_W = $bits(flow_t) + 32;
  localparam int COMPARE_PAIRS = COMPARE_W / 2;
  localparam int COMPARE_PARTS = (COMPARE_PAIRS + 3) / 4;

  logic flow_equal, isn_equal;
  logic [COMPARE_W-1:0] client_compared, server_compared, candidate_compared;
  (* keep *) logic [COMPARE_PAIRS-1:0] client_pair, server_pair;
  (* keep *) logic [COMPARE_PARTS-1:0] client_part, server_part;

  always_comb begin
    client_compared = {operand.flow, client_isn};
    server_compared = {flow_of(server.tuple), server_client_isn};
    candidate_compared = {correct_candidate.flow, correct_candidate.isn};
    for (int i = 0; i < COMPARE_PAIRS; i++) begin
      client_pair[i] = client_compared[2 * i +: 2] == candidate_compared[2 * i +: 2];
      server_pair[i] = server_compared[2 * i +: 2] == candidate_compared[2 * i +: 2];
    end
    client_part = '1;
    server_part = '1;
    for (int i = 0; i < COMPARE_PAIRS; i++) begin
      client_part[i / 4] = client_part[i / 4] && client_pair[i];
      server_part[i / 4] = server_part[i / 4] && server_pair[i];
    end
  end

  always_ff @(posedge clk) begin
    flow_equal <= correct_from_client ? &client_part[COMPARE_PARTS-1:4] : &server_part[COMPARE_PARTS-1:4];
    isn_equal <= correct_from_client ? &client_part[3:0] : &server_part[3:0];
  end

  // A replay's own context is the one in REPLAY that holds the replay's number, compared in C as
  // the flow is.
  logic replay_owned;

  always_ff @(posedge clk)
    replay_owned <= correct_candidate.state == CONTEXT_REPLAY && correct_side.opened == 8'(replay_number);

  // The slots of the op's index are found in C, for the op's own marks in U and for the replay
  // step's test. A chain with a frame not yet written, or lost and not yet freed, is not
  // replayed. A slot can only stop blocking between C and U, so the test errs toward waiting. A
  // slot pushed between them holds another index, because two ops of one index reach U at least
  // five cycles apart, so its stale compare is dropped.
  logic writes_pending;

  always_ff @(posedge clk) begin
    automatic logic pending = 1'b0;
    for (int s = 0; s < WRITE_SLOTS; s++) begin
      slot_match[s] <= slot_index[s] == correct_index && !(append_push && slot_push == 2'(s));
      if (slot_busy[s] && !slot_freed[s] && (!slot_settled[s] || slot_lost[s]) && slot_index[s] == correct_index)
        pending = 1'b1;
    end
    writes_pending <= pending;
  end

  // Update stage
  logic live, syn_sent, establishing, fired;
  logic match;
  logic is_clear, is_timer, is_client, is_check, is_commit, is_server_rst, is_insert_done;
  logic timer_due, timer_retry, timer_give_up;
  logic client_close, client_open, client_busy, client_invalid;
  logic takeable, client_take;
  logic recent_unit, recent_tick;
  logic commit_ok, server_rst_hit, insert_done_own, insert_done_orphaned, insert_done_retained;
  logic synack_pending, synack_repeated, repeat_ok, commit_any;
  logic [11:0] retry_delay, retry_deadline;
  logic update_action_valid;
  action_t update_action;
  logic update_neighbour_write;
  logic [LINK_COUNTERS-1:0] update_event_bits;
  logic is_append, is_replay, is_lost;
  logic replaying, waiting, holds, abort, held_rules;
  logic client_fin_refused, client_candidate, candidate_too_long, candidate_over_limit, candidate_refused;
  logic client_admit;
  logic client_forward, client_replay_close, append_ok;
  logic chain_free, hold_timeout_hit, replay_start;
  logic discard_chain, chain_handoff;
  logic step_own, step_orphan, step_holds, step_end_early, step_waits, step_abort_free;
  logic lost_live;
  logic [4:0] held_count, step_count, count_after_pop;
  logic orphan_valid;
  logic [13:0] orphan_tail;
  logic [4:0] orphan_count;
  chain_op_t update_chain;
  logic update_chain_valid;
  step_t update_step;

  logic [9:0] update_kinds;
  logic replay_busy_seen;

  // The flow limit is compared with the client's cells a cycle early, as they are held from the
  // op's issue, so the open's decision no longer feeds an adder in the update stage.
  logic cells_over_limit;
  logic [4:0] held_room;

  always_ff @(posedge clk) begin
    cells_over_limit <= 5'(client_cells) > 5'(link_config.flow_cell_limit);
    held_room <= 5'(link_config.flow_cell_limit) - 5'(client_cells);
  end

  // The drain test reads a registered copy; nothing of the link can be replayed while it waits.
  always_ff @(posedge clk) replay_busy_seen <= replay_busy;

  always_ff @(posedge clk) begin
    update_kinds <= '0;
    if (!reset) update_kinds[correct_op] <= correct_valid;
  end

  // An op to be issued again decides nothing. A scrubbing one writes its corrected value back and a
  // discarded one writes a free context.
  always_comb begin
    {is_lost, is_replay, is_append, is_insert_done, is_server_rst, is_commit, is_check, is_client, is_timer,
     is_clear} = update_kinds & ~{{9{update_retry}}, 1'b0};

    live = update_context.state != CONTEXT_FREE;
    syn_sent = update_context.state == CONTEXT_SYN_SENT;
    establishing = update_context.state == CONTEXT_ESTABLISHING;
    replaying = update_context.state == CONTEXT_REPLAY;
    waiting = syn_sent || establishing;
    held_count = update_side.hold_count;
    holds = held_count != 5'd0;
    // In REPLAY the retries field has no use, and its low bit marks a replay to end early.
    abort = update_side.retries[0];
    fired = !(now - update_side.deadline >= 12'd2048);
    match = live && flow_equal;

    // Decisions
    timer_due = is_timer && syn_sent && fired;
    timer_retry = timer_due && update_side.retries != 2'd3;
    timer_give_up = timer_due && update_side.retries == 2'd3;
    // A handshake of another flow is taken once it has waited two ticks or retransmitted its SYN.
    // The tick bits wrap at 256, so a context opened before the last two timer units (its first
    // deadline not one of the last two) is taken by its unit age, and the eight bits decide only
    // below 250 ticks. Both ages are compared with registered values of the last two units and
    // ticks, to keep carry chains out of the update stage. The take only frees the context; the
    // client op is issued again and opens it.
    recent_unit = update_side.deadline == open_deadline || update_side.deadline == open_deadline_previous;
    recent_tick = update_side.opened == tick_count || update_side.opened == tick_count_previous;
    takeable = syn_sent && (update_side.retries != 2'd0 || !recent_unit || !recent_tick);

    // A segment that hit follows the hold rules only for a replaying context or a waiting one
    // that holds data, and is otherwise forwarded spliced, changing nothing.
    held_rules = match && (replaying || (waiting && (!operand.client_hit || holds)));
    client_close = is_client && held_rules && waiting && operand.rst;
    client_replay_close = is_client && held_rules && replaying && operand.rst;
    client_fin_refused = is_client && held_rules && !operand.rst && operand.fin;
    client_open = is_client && !operand.client_hit && !live && operand.cookie_valid;
    client_take = is_client && !operand.client_hit && !match && operand.cookie_valid && takeable;
    client_busy = is_client && !operand.client_hit && !match && live && operand.cookie_valid && !takeable;
    client_invalid = is_client && !operand.client_hit && !match && !operand.cookie_valid;
    client_forward = is_client && operand.client_hit && (!held_rules || (replaying && !operand.fin && !operand.data));

    // Data: held by the opening segment or a context that follows the hold rules
    client_candidate = is_client && !operand.rst && !operand.fin && operand.data &&
                       (held_rules || client_open);
    candidate_too_long = operand.length > 11'(HOLD_FRAME_MAX) || operand.offset_refused;
    candidate_over_limit = cells_over_limit || (!client_open && held_count > held_room);
    candidate_refused = client_candidate && candidate_too_long;
    client_admit = client_candidate && !candidate_refused && !candidate_over_limit;

    // The append finds the context still holding the flow, waiting or replaying.
    append_ok = is_append && match && (waiting || replaying);

    // Chain ways out: timers, RSTs, a takeover, a refused insert, a lost frame
    hold_timeout_hit = timer_retry && holds && hold_timeout != 2'd0 && update_side.retries + 2'd1 == hold_timeout;
    // A SYN-ACK that hit may also repeat the handshake of a free context, which a successful
    // insert left with its flow, client ISN and cookie fields. It is committed like a first one,
    // and the tracker skips the insert when Δ is unchanged, so its ACK comes from the end of the
    // insert as usual and no action is decided on the compares of this stage.
    synack_pending = match && syn_sent && isn_equal;
    synack_repeated = operand.hit && !live && flow_equal && isn_equal;
    commit_ok = is_commit && synack_pending;
    repeat_ok = is_commit && synack_repeated;
    commit_any = is_commit && flow_equal && isn_equal && (syn_sent || (operand.hit && !live));
    server_rst_hit = is_server_rst && match && (syn_sent || establishing);
    // The one context in ESTABLISHING is the tracker's (asserted below), so no flow is compared.
    // When an RST has freed it, an entry that the insert placed is deleted.
    insert_done_own = is_insert_done && establishing;
    insert_done_orphaned = is_insert_done && !establishing && !operand.refused;
    insert_done_retained = insert_done_own && !operand.refused;
    replay_start = insert_done_own && !operand.refused && holds;
    // A lost frame acts only while its slot shows that its chain is still the context's.
    lost_live = is_lost && !slot_freed[slot_release];
    chain_free = holds && (timer_give_up || client_take || client_close || server_rst_hit || hold_timeout_hit ||
                           (insert_done_own && operand.refused) || (lost_live && waiting));

    // A value that failed its check frees the chain its side word names, unless the hold fields
    // failed their own parity, and except in the clear after reset, which reads the words left
    // from before it. The running replay's index may have a frame in flight whose cells must not
    // be reused while they are read, so its chain is handed to the replay, which frees it after
    // that frame.
    discard_chain = update_discard && !update_hold_failed && holds && update_op != TABLE_CLEAR;
    chain_handoff = discard_chain && replay_state != REPLAY_IDLE && update_index == replay.index && !orphan_valid;

    // Replay steps act on the replay's own context, or else on a chain handed to the replay: pop
    // the frame just replayed, free what an early end leaves, replay the next frame, or free the
    // context once the chain is empty and its segments have left. A step that finds neither ends
    // the replay and changes nothing.
    step_own = is_replay && replay_owned;
    step_orphan = is_replay && !replay_owned && orphan_valid;
    step_count = replay_owned ? held_count : orphan_count;
    step_holds = (replay_owned || orphan_valid) && step_count != 5'd0;
    step_end_early = !replay_owned || abort;
    count_after_pop = step_count - 5'(operand.pop_cells);
    step_waits = step_own && !abort && holds && writes_pending;
    step_abort_free = step_own && operand.pop_cells == 2'd0 && abort && holds;
    update_step = STEP_DONE;
    if (step_own || step_orphan) begin
      if (operand.pop_cells != 2'd0 || (step_end_early && step_holds)) update_step = STEP_AGAIN;
      else if (step_waits) update_step = STEP_WRITES;
      else if (step_holds) update_step = STEP_FRAME;
      else if (step_own && replay_busy_seen) update_step = STEP_WAIT;
    end

    // Each later deadline follows the previous deadline, not the sweep that found it due.
    case (update_side.retries)
      2'd0: retry_delay = FIRST_RETRY_UNITS * 12'd2;
      2'd1: retry_delay = FIRST_RETRY_UNITS * 12'd4;
      default: retry_delay = FIRST_RETRY_UNITS * 12'd8;
    endcase
    retry_deadline = update_side.deadline + retry_delay;

    // Next value
    next_context = update_context;
    next_side = update_side;
    if (client_open) begin
      next_context = '{ipv6: operand.ipv6, flow: operand.flow, isn: operand.isn, state: CONTEXT_SYN_SENT,
                       cookie: operand.cookie};
      next_side = '{epoch: operand.epoch, opened: tick_count, deadline: open_deadline, retries: 2'd0,
                    hold_tail: '0, hold_count: '0, options: '0, neighbour: operand.neighbour};
    end
    if (timer_retry) begin
      next_side.deadline = retry_deadline;
      next_side.retries = update_side.retries + 2'd1;
    end
    if (commit_any) begin
      next_context.isn = operand.delta;
      next_context.state = CONTEXT_ESTABLISHING;
    end
    if (insert_done_retained) next_context.isn = tracker_isn;
    if (timer_give_up || client_take || client_close || server_rst_hit || (insert_done_own && !replay_start))
      next_context.state = CONTEXT_FREE;
    if (replay_start) begin
      next_context.state = CONTEXT_REPLAY;
      next_side.retries = 2'd0;
      next_side.opened = 8'(replay_write_pointer);
    end
    if (client_replay_close || (lost_live && replaying && holds)) next_side.retries[0] = 1'b1;
    if (append_ok) begin
      next_side.hold_tail = operand.cell_list[operand.cells - 2'd1];
      next_side.hold_count = held_count + 5'(operand.cells);
    end
    if (chain_free) next_side.hold_count = 5'd0;
    if (step_own) begin
      if (operand.pop_cells != 2'd0) next_side.hold_count = count_after_pop;
      else if (abort && holds) next_side.hold_count = 5'd0;
      else if (!holds && !replay_busy_seen) next_context.state = CONTEXT_FREE;
    end
    if (is_clear || update_discard) begin
      next_context = '0;
      next_side = '0;
    end

    // The release 2 options are not built, so their field is written as zero.
    next_side.options = '0;

    // Chain operation, one at most an op
    update_chain_valid = chain_free || (discard_chain && !chain_handoff) || is_append ||
                         (is_replay && (update_step == STEP_AGAIN || update_step == STEP_FRAME));
    update_chain = '{kind: CHAIN_FREE, context_index: 11'(update_index),
                     tail: step_orphan ? orphan_tail : update_side.hold_tail,
                     count: step_orphan ? orphan_count : held_count, cells: operand.cells,
                     cell_list: operand.cell_list,
                     length: operand.length, payload_offset: operand.payload_offset,
                     tcp_offset: operand.tcp_offset, offset: replay.delta};
    if (is_append) update_chain.kind = append_ok ? CHAIN_APPEND : CHAIN_RETURN;
    if (is_replay) begin
      if (operand.pop_cells != 2'd0) update_chain.kind = CHAIN_POP;
      else if (step_end_early && step_holds) update_chain.kind = CHAIN_FREE;
      else update_chain.kind = CHAIN_REPLAY;
    end

    // Actions
    // The server's ACK waits for the insert, and a refused insert resets both ends instead.
    update_action_valid = timer_due || client_take || client_close || client_open || server_rst_hit ||
                          insert_done_own;
    // An action's flow, fields and neighbour are an open's own or else the ones read, which every
    // op that pushes an action leaves as they are, so they are the next value's and share its
    // registers. Its ISN is not the next value's, which depends on the commit's compares. A SYN
    // ignores other.
    update_action = '{kind: ACTION_RST_CLIENT, need_hash: 1'b0,
                      ipv6: client_open ? operand.ipv6 : update_context.ipv6,
                      flow: next_context.flow,
                      isn: establishing ? tracker_isn : client_open ? operand.isn : update_context.isn,
                      other: tracker_cookie,
                      cookie_fields: next_context.cookie[COOKIE_W-1 -: 5],
                      epoch: next_side.epoch, neighbour: next_side.neighbour};
    if (timer_retry || client_open) update_action.kind = ACTION_SYN;
    if (timer_give_up || client_take || (server_rst_hit && syn_sent)) begin
      if (IPV6_ENABLE) update_action.other = 32'(update_context.cookie);
      else update_action.need_hash = 1'b1;
    end
    if (client_close) update_action.kind = ACTION_RST_SERVER;
    if (insert_done_own && operand.refused) update_action.kind = ACTION_RST_BOTH;
    if (insert_done_own && !operand.refused) begin
      update_action.kind = ACTION_ACK;
      update_action.other = tracker_server_isn;
    end
    update_neighbour_write = client_open;
    tracker_load = commit_any;
    tracker_skip = repeat_ok && !server_delta_changed;
    tracker_release = is_insert_done;
    tracker_orphaned = insert_done_orphaned;

    update_event_bits = '0;
    update_event_bits[LC_SYN_RETRIES] = timer_retry;
    update_event_bits[LC_GIVE_UPS] = timer_give_up;
    update_event_bits[LC_CLIENT_RST] = client_close || client_replay_close;
    update_event_bits[LC_ACK_VALID] = (client_open || client_busy) && !operand.reopen;
    update_event_bits[LC_CONTEXT_OPENED] = client_open;
    update_event_bits[LC_CONTEXT_BUSY] = client_busy;
    update_event_bits[LC_CONTEXT_TAKEN] = client_take;
    update_event_bits[LC_ACK_INVALID] = client_invalid;
    update_event_bits[LC_SERVER_SYNACK] = commit_ok;
    update_event_bits[LC_SERVER_RST] = server_rst_hit;
    update_event_bits[LC_INSERT_REFUSED] = is_insert_done && operand.refused;
    update_event_bits[LC_SYNACK_REPEATED] = repeat_ok;
    update_event_bits[LC_SEGMENT_DROPS] = (is_check && !(synack_pending || synack_repeated)) ||
                                          (is_commit && !(synack_pending || synack_repeated)) ||
                                          (is_server_rst && !server_rst_hit);
    update_event_bits[LC_DATA_REFUSED] = client_fin_refused || (client_open && operand.fin && operand.data) ||
                                         candidate_refused ||
                                         (is_append && !append_ok && !operand.client_hit);
    update_event_bits[LC_HOLD_REFUSED_FLOW] = client_candidate && !candidate_refused && candidate_over_limit;
    update_event_bits[LC_DATA_HELD] = append_ok;
    update_event_bits[LC_HOLD_TIMEOUTS] = hold_timeout_hit;
  end

  // Chain handed to the replay
  always_ff @(posedge clk) begin
    if (reset) begin
      orphan_valid <= 1'b0;
    end else if (chain_handoff) begin
      orphan_valid <= 1'b1;
      orphan_tail <= update_side.hold_tail;
      orphan_count <= held_count;
    end else if (step_orphan) begin
      orphan_count <= operand.pop_cells != 2'd0 ? count_after_pop : 5'd0;
      if (update_step == STEP_DONE) orphan_valid <= 1'b0;
    end
  end

  // Write slots: pushed by an append, settled by the hold manager in the same order, freed by an
  // op that ends the chain, and released in order
  assign append_push = append_ok;
  assign chain_ended = update_valid && (chain_free || update_discard || step_abort_free);
  assign lost_resolved = is_lost;

  // The head stays while its lost op is in flight, so the op finds it at its update.
  always_ff @(posedge clk) begin
    for (int s = 0; s < WRITE_SLOTS; s++)
      if (chain_ended && slot_match[s]) slot_freed[s] <= 1'b1;
    if (lost_resolved) slot_freed[slot_release] <= 1'b1;
    if (append_push) begin
      slot_index[slot_push] <= update_index;
      slot_busy[slot_push] <= 1'b1;
      slot_settled[slot_push] <= 1'b0;
      slot_freed[slot_push] <= 1'b0;
      slot_push <= slot_push + 1'b1;
    end
    if (write_settled) begin
      slot_settled[slot_settle] <= 1'b1;
      slot_lost[slot_settle] <= write_lost;
      slot_settle <= slot_settle + 1'b1;
    end
    if (slot_head_done && lost_state == LOST_IDLE) begin
      slot_busy[slot_release] <= 1'b0;
      slot_release <= slot_release + 1'b1;
    end
    writes_changed <= write_settled || chain_ended || lost_resolved || (writes_changed && !grant_replay);
    if (reset) begin
      slot_busy <= '0;
      slot_push <= '0;
      slot_settle <= '0;
      slot_release <= '0;
    end
  end

  // ACKs pushed and ACKs that have left the builder, so a replay can wait for its flow's ACK
  always_ff @(posedge clk) begin
    if (reset) begin
      acks_pushed <= '0;
      acks_sent <= '0;
    end else begin
      if (update_action_valid && update_action.kind == ACTION_ACK) acks_pushed <= acks_pushed + 1'b1;
      if (frame_sent[1] && frame_sent_kind[1] == FRAME_ACK) acks_sent <= acks_sent + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    action_push_valid <= update_action_valid && !reset;
    action_push <= update_action;
    result_valid <= update_valid && !reset;
    result_op <= update_op;
    result_ok <= is_append ? append_ok : synack_pending || synack_repeated;
    result_retry <= update_retry || client_take;
    result_admit <= client_admit;
    result_forward <= client_forward || (is_append && !append_ok && operand.client_hit);
    result_step <= update_step;
    chain_push_valid <= update_chain_valid && !reset;
    chain_push <= update_chain;
    replay_push_valid <= replay_start && !reset;
    replay_push <= '{index: update_index, delta: tracker_delta, ack: acks_pushed + 8'd1};
    result_cookie <= update_context.cookie;
    result_epoch <= update_side.epoch;
    result_ipv6 <= update_context.ipv6;
    neighbour_write_valid <= update_neighbour_write && !reset;
    slot_opened <= !IPV6_ENABLE && client_open && !reset;
    slot_opened_epoch <= operand.epoch;
    neighbour_write_index <= operand.neighbour;
    update_events <= update_event_bits;
  end

  // Counter events. Only segment drops and valid ACKs are raised by more than one unit, and two
  // of them may come in one cycle, so only those two keep a count of pulses still to pass on.
  localparam int EVENT_SOURCES = 4;
  localparam logic [LINK_COUNTERS-1:0] MERGED_EVENTS = (LINK_COUNTERS'(1) << LC_SEGMENT_DROPS) |
                                                       (LINK_COUNTERS'(1) << LC_ACK_VALID);
  logic [EVENT_SOURCES-1:0][LINK_COUNTERS-1:0] event_sources;
  logic [LINK_COUNTERS-1:0][2:0] event_pending;

  assign event_sources = {client_events, server_events, update_events, builder_events};

  always_ff @(posedge clk) begin
    for (int counter = 0; counter < LINK_COUNTERS; counter++) begin
      automatic logic [2:0] total = MERGED_EVENTS[counter] ? event_pending[counter] : 3'd0;
      for (int source = 0; source < EVENT_SOURCES; source++)
        total = total + 3'(event_sources[source][counter]);
      events[counter] <= total != 3'd0;
      event_pending[counter] <= !MERGED_EVENTS[counter] || total == 3'd0 ? 3'd0 : total - 3'd1;
    end
    if (reset) begin
      events <= '0;
      event_pending <= '0;
    end
  end

`ifndef SYNTHESIS
  // The written-out payload limit agrees with the package's for every offset.
  initial begin
    for (int offset = 0; offset < 256; offset++)
      assert (payload_late(8'(offset)) == (offset > HOLD_PAYLOAD_MAX))
        else $error("link_controller: payload limit written out wrong at offset %0d", offset);
  end

  // Settles come in append order, and a slot not freed names its context's chain.
  always_ff @(posedge clk) begin
    if (!reset && write_settled)
      assert (slot_busy[slot_settle] && !slot_settled[slot_settle])
        else $error("link_controller: a write settled with no frame appended");
    if (!reset && append_push)
      assert (slot_room) else $error("link_controller: frame appended with no write slot");
    if (!reset && lost_live)
      assert (holds && (waiting || replaying))
        else $error("link_controller: lost frame's slot names context %0d, which holds no chain", update_index);
  end

  // Every other event has one source at most in a cycle.
  always_ff @(posedge clk) begin
    for (int counter = 0; counter < LINK_COUNTERS; counter++) begin
      automatic int raised = 0;
      for (int source = 0; source < EVENT_SOURCES; source++) raised += int'(event_sources[source][counter]);
      if (!reset && !MERGED_EVENTS[counter])
        assert (raised <= 1) else $error("link_controller: event %0d raised twice in a cycle", counter);
    end
  end

  // The flow limit decided from registered copies agrees with the op's own cells and limit. A limit
  // that the host writes reaches the decision a cycle later, so that cycle is not checked.
  always_ff @(posedge clk) begin
    if (!reset && is_client && $stable(link_config.flow_cell_limit))
      assert (candidate_over_limit ==
              (6'(client_open ? 5'd0 : held_count) + 6'(operand.cells) > 6'(link_config.flow_cell_limit)))
        else $error("link_controller: flow limit of context %0d decided on stale cells", update_index);
  end

  // The action's turns follow its state and kind.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (action_client_turn == (action_state == ACTION_SEND_CLIENT ||
                                     (action_state == ACTION_SEND && action.kind == ACTION_RST_CLIENT)))
        else $error("link_controller: action's client turn differs from its state");
      assert (action_server_turn == (action_state == ACTION_SEND && action.kind != ACTION_RST_CLIENT))
        else $error("link_controller: action's server turn differs from its state");
    end
  end

  // The SYN-ACK's turn is the client's state, and so are the hash turns.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (synack_turn == (client_state == CLIENT_SYNACK))
        else $error("link_controller: SYN-ACK turn differs from the client's state");
      assert (client_hash_turn == (client_state == CLIENT_HASH))
        else $error("link_controller: client hash turn differs from the client's state");
      assert (server_hash_turn == (server_state == SERVER_HASH))
        else $error("link_controller: server hash turn differs from the server's state");
    end
  end

  // An open takes the whole neighbour index of its client segment.
  always_ff @(posedge clk) begin
    if (!reset && client_open)
      assert (neighbour_done && client_neighbour == neighbour_index_of(neighbour_bytes))
        else $error("link_controller: context %0d opened before its neighbour index was summed", update_index);
  end

  // The one context in ESTABLISHING belongs to the insert tracker.
  always_ff @(posedge clk) begin
    if (!reset && update_valid && !update_retry && update_context.state == CONTEXT_ESTABLISHING)
      assert (!tracker_idle && tracker_index == update_index && update_context.flow == tracker_flow)
        else $error("link_controller: context %0d establishing without its insert", update_index);
  end

  // The server side leaves its commit wait only on the result of its own commit; another op's
  // result in that window must neither release it nor start the commit again.
  logic server_commit_held;

  always_ff @(posedge clk) begin
    server_commit_held <= !reset && server_state == SERVER_COMMIT_WAIT
                          && !(result_valid && result_op == TABLE_SYNACK_COMMIT);
    if (!reset && server_commit_held)
      assert (server_state == SERVER_COMMIT_WAIT)
        else $error("link_controller: commit wait left without the commit's result");
    if (!reset && replay_push_valid)
      assert (replay_count < (REPLAY_DEPTH_LOG2 + 1)'(REPLAY_DEPTH) || replay_pop)
        else $error("link_controller: replay queue overflow");
  end

  // A replay's number is the write position of its own push, and a chain handed to the replay is
  // freed before the replay ends. A handed chain means that the replay's own context is gone.
  always_ff @(posedge clk) begin
    if (!reset && replay_start)
      assert (!replay_push_valid) else $error("link_controller: replay of context %0d numbered behind a push", update_index);
    if (!reset && orphan_valid)
      assert (replay_state != REPLAY_IDLE) else $error("link_controller: chain handed to a replay that has ended");
    if (!reset && is_replay && orphan_valid)
      assert (!replay_owned) else $error("link_controller: replay of context %0d owns it with a chain handed over", update_index);
  end
`endif

  // The timers keep their own coarse time, and server frames are never dropped for want of a slot.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{time_ticks, 32'(LINK)};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
