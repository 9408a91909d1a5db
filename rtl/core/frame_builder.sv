// Frame builder of one link: TCP frames built into slots of the two ports and sent whole
//
// One build engine serves both ports of the link. A request is expanded one lane word a cycle into
// a free slot of the port that its kind names, while the IPv4 header and TCP checksums are summed,
// and the two checksum words are written last. Only then is the slot queued, so a frame is whole
// in its port's buffer before that port's valid rises. Each port has its own slots, buffer and
// emitter, so a port that stalls holds up only its own frames. Frames leave unpadded, since the
// TX MAC pads them to 60 bytes. The dual-stack builder also lays out IPv6 frames, which have no
// header checksum, in slots of 64 words.
module frame_builder
  import synproxy_pkg::*, cookie_common_pkg::*;
#(
  parameter int SLOTS_LOG2 = 3,
  parameter bit IPV6_ENABLE = 1'b0
) (
  input  logic                   clk,
  input  logic                   reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  link_config_t           link_config,  // MSS table and windows only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   request_valid,
  output logic                   request_ready,
  output logic [1:0]             slot_free,      // index 0 is the client port, 1 the server port
  input  frame_request_t         request,
  output logic [1:0]             frame_valid,
  input  logic [1:0]             frame_ready,
  output lane_t [1:0]            frame_word,
  output logic [1:0]             frame_sent,
  output frame_kind_t [1:0]      frame_sent_kind
);
  localparam int SLOTS = 1 << SLOTS_LOG2;
  localparam int WORD_W = IPV6_ENABLE ? 6 : 5;
  localparam int ADDR_W = IPV6_ENABLE ? 128 : 32;
  localparam int ADDRESS_W = SLOTS_LOG2 + WORD_W;

  // Frames to the client port are given in the server port's direction and swapped here.
  function automatic logic to_client(input frame_kind_t kind);
    return kind == FRAME_SYNACK || kind == FRAME_RST_CLIENT;
  endfunction

  // Header fields of the frame being built
  frame_kind_t kind;
  logic        build_client;
  logic [47:0] destination_mac, source_mac;
  logic        vlan_valid;
  logic [15:0] vlan_tci;
  logic        ipv6;
  logic [ADDR_W-1:0] source_addr, destination_addr;
  logic [15:0] source_port, destination_port;
  logic [31:0] sequence_number, acknowledgment_number;
  logic [7:0]  flags;
  logic [15:0] window;
  logic        with_mss;
  logic [15:0] mss;

  typedef enum logic [2:0] {
    BUILD_IDLE,
    BUILD_WORDS,
    BUILD_DRAIN,
    BUILD_IP_CHECKSUM,
    BUILD_TCP_CHECKSUM
  } build_state_t;

  build_state_t build_state;
  logic [WORD_W-1:0] word_index, last_index;
  logic [1:0][SLOTS_LOG2-1:0] build_slot;
  logic [19:0] ip_sum, tcp_sum;  // the TCP sum moves to ip_sum for its fold

  logic [1:0] emit_done;
  logic accept, commit, request_port;

  // The requester offers a frame only when its port has a free slot, so readiness depends on the
  // engine alone and stays off the path from the request to the field registers.
  assign request_port = to_client(request.kind) ? 1'b0 : 1'b1;
  assign request_ready = build_state == BUILD_IDLE && !reset;
  assign accept = request_valid && request_ready;

  // Header position of the word, which skips the VLAN tag, and the field that fills it. Both
  // layouts share one field table: the IPv6 layout has the TCP header ten words later and its
  // addresses in sixteen words, of which the IPv4 layout takes the low two of each address. A
  // client-port frame takes the MAC addresses, IP addresses and ports from the other half of the
  // same field pair. The field is kept a word ahead in a register, to keep the word mux short.
  localparam logic [5:0] FIELD_ETHER_IPV4 = 6'd6;      // MAC words before it, destination first
  localparam logic [5:0] FIELD_ETHER_IPV6 = 6'd7;
  localparam logic [5:0] FIELD_IPV4_FIRST = 6'd8;
  localparam logic [5:0] FIELD_IPV4_LENGTH = 6'd9;
  localparam logic [5:0] FIELD_IPV4_FRAGMENT = 6'd10;
  localparam logic [5:0] FIELD_IPV4_PROTOCOL = 6'd11;
  localparam logic [5:0] FIELD_IPV6_FIRST = 6'd12;
  localparam logic [5:0] FIELD_IPV6_LENGTH = 6'd13;
  localparam logic [5:0] FIELD_IPV6_NEXT = 6'd14;
  localparam logic [5:0] FIELD_ZERO = 6'd15;
  localparam logic [5:0] FIELD_ADDRESS = 6'd16;   // address word i of {source, destination}
  localparam logic [5:0] FIELD_TCP = 6'd32;       // ports, sequence, acknowledgment, offset, window
  localparam logic [5:0] FIELD_MSS_KIND = 6'd40;
  localparam logic [5:0] FIELD_MSS = 6'd41;
  localparam logic [5:0] FIELD_VLAN_TYPE = 6'd42;   // tag words, chosen by word index, not position
  localparam logic [5:0] FIELD_VLAN_TCI = 6'd43;

  function automatic logic [5:0] field_of(input logic [5:0] at, input logic layout_ipv6, input logic swap);
    logic [5:0] chosen = FIELD_ZERO;
    logic [5:0] tcp = layout_ipv6 ? at - 6'd10 : at;
    logic [3:0] address_word;
    logic [3:0] other_half = swap ? 4'd8 : 4'd0;
    if (at <= 6'd5) begin
      chosen = swap ? (at <= 6'd2 ? at + 6'd3 : at - 6'd3) : at;
    end else if (at == 6'd6) begin
      chosen = layout_ipv6 ? FIELD_ETHER_IPV6 : FIELD_ETHER_IPV4;
    end else if (at == 6'd7) begin
      chosen = layout_ipv6 ? FIELD_IPV6_FIRST : FIELD_IPV4_FIRST;
    end else if (layout_ipv6 && at == 6'd9) begin
      chosen = FIELD_IPV6_LENGTH;
    end else if (layout_ipv6 && at == 6'd10) begin
      chosen = FIELD_IPV6_NEXT;
    end else if (layout_ipv6 && at >= 6'd11 && at <= 6'd26) begin
      address_word = 4'd15 - 4'(at - 6'd11);
      chosen = FIELD_ADDRESS + {2'd0, address_word ^ other_half};
    end else if (!layout_ipv6 && at == 6'd8) begin
      chosen = FIELD_IPV4_LENGTH;
    end else if (!layout_ipv6 && at == 6'd10) begin
      chosen = FIELD_IPV4_FRAGMENT;
    end else if (!layout_ipv6 && at == 6'd11) begin
      chosen = FIELD_IPV4_PROTOCOL;
    end else if (!layout_ipv6 && at >= 6'd13 && at <= 6'd16) begin
      address_word = {at >= 6'd15 ? 1'b0 : 1'b1, 2'd0, at[0]};
      chosen = FIELD_ADDRESS + {2'd0, address_word ^ other_half};
    end else if (tcp == 6'd17 || tcp == 6'd18) begin
      chosen = FIELD_TCP + {5'd0, !(tcp[0] ^ swap)};
    end else if (tcp >= 6'd19 && tcp <= 6'd24) begin
      chosen = FIELD_TCP + tcp - 6'd17;
    end else if (tcp == 6'd27) begin
      chosen = FIELD_MSS_KIND;
    end else if (tcp == 6'd28) begin
      chosen = FIELD_MSS;
    end
    return chosen;
  endfunction

  // The field of every header position and layout, as a table
  typedef logic [3:0][63:0][5:0] field_table_t;

  function automatic field_table_t field_table();
    field_table_t fields;
    for (int layout = 0; layout < 4; layout++)
      for (int at = 0; at < 64; at++) fields[layout][at] = field_of(6'(at), layout[1], layout[0]);
    return fields;
  endfunction

  localparam field_table_t FIELDS = field_table();

  // The word is formed in two halves, the MAC and IP address words and the rest, each registered,
  // and the write stage takes one of them. Each half is a shorter multiplexer than the whole.
  logic [WORD_W-1:0] position, next_position;
  logic [5:0] field;
  logic [15:0] address_word, other_word;
  logic        from_address, in_ip_header, in_tcp_sum;
  logic [5:0]  next_field;
  logic [15:0][15:0] address_words;  // source address first, most significant word first

  assign next_position = vlan_valid && word_index == WORD_W'(7) ? WORD_W'(6) : position + 1'b1;
  assign address_words = {128'(source_addr), 128'(destination_addr)};

  always_comb begin
    if (vlan_valid && word_index == WORD_W'(5)) next_field = FIELD_VLAN_TYPE;
    else if (vlan_valid && word_index == WORD_W'(6)) next_field = FIELD_VLAN_TCI;
    else next_field = FIELDS[{IPV6_ENABLE && ipv6, build_client}][6'(next_position)];

    from_address = field < FIELD_ETHER_IPV4 || (field >= FIELD_ADDRESS && field < FIELD_TCP);

    case (field)
      6'd0:    address_word = destination_mac[47:32];
      6'd1:    address_word = destination_mac[31:16];
      6'd2:    address_word = destination_mac[15:0];
      6'd3:    address_word = source_mac[47:32];
      6'd4:    address_word = source_mac[31:16];
      6'd5:    address_word = source_mac[15:0];
      default: address_word = address_words[field[3:0]];
    endcase

    case (field)
      FIELD_ETHER_IPV4:    other_word = 16'h0800;
      FIELD_ETHER_IPV6:    other_word = 16'h86dd;
      FIELD_IPV4_FIRST:    other_word = 16'h4500;
      FIELD_IPV4_LENGTH:   other_word = with_mss ? 16'd44 : 16'd40;
      FIELD_IPV4_FRAGMENT: other_word = 16'h4000;
      FIELD_IPV4_PROTOCOL: other_word = 16'h4006;
      FIELD_IPV6_FIRST:    other_word = 16'h6000;
      FIELD_IPV6_LENGTH:   other_word = with_mss ? 16'd24 : 16'd20;
      FIELD_IPV6_NEXT:     other_word = 16'h0640;
      FIELD_TCP:           other_word = source_port;
      FIELD_TCP + 6'd1:    other_word = destination_port;
      FIELD_TCP + 6'd2:    other_word = sequence_number[31:16];
      FIELD_TCP + 6'd3:    other_word = sequence_number[15:0];
      FIELD_TCP + 6'd4:    other_word = acknowledgment_number[31:16];
      FIELD_TCP + 6'd5:    other_word = acknowledgment_number[15:0];
      FIELD_TCP + 6'd6:    other_word = {with_mss ? 4'd6 : 4'd5, 4'd0, flags};
      FIELD_TCP + 6'd7:    other_word = window;
      FIELD_MSS_KIND:      other_word = 16'h0204;
      FIELD_MSS:           other_word = mss;
      FIELD_VLAN_TYPE:     other_word = 16'h8100;
      FIELD_VLAN_TCI:      other_word = vlan_tci;
      default:             other_word = 16'h0000;
    endcase

    // The IPv6 pseudo-header sums the addresses, the TCP length and the next header as the IPv4
    // one does, so both sums start at the TCP length plus 6 and take the addresses and every TCP
    // word. Words of the zero field add nothing to either sum, and an IPv6 frame's IP sum is not
    // written, so the IP sum takes the IPv6 header words too.
    in_ip_header = field >= FIELD_IPV4_FIRST && field < FIELD_TCP;
    in_tcp_sum = field >= FIELD_ADDRESS && field < FIELD_VLAN_TYPE;
  end

  function automatic logic [15:0] fold(input logic [19:0] sum);
    logic [16:0] partial;
    partial = 17'(sum[15:0]) + 17'(sum[19:16]);
    return partial[15:0] + 16'(partial[16]);
  endfunction

  // Build: a word is formed in one cycle, and written and summed in the next
  logic generated_valid, generated_ip, generated_tcp;
  logic [WORD_W-1:0] generated_index;
  logic [15:0] generated_address_word, generated_other_word, generated_word;
  logic generated_from_address;

  assign generated_word = generated_from_address ? generated_address_word : generated_other_word;
  logic write_enable;
  logic [ADDRESS_W-1:0] write_address;
  logic [15:0] write_word;

  always_comb begin
    write_enable = generated_valid;
    write_address = {build_slot[build_client ? 0 : 1], generated_index};
    write_word = generated_word;
    case (build_state)
      BUILD_IP_CHECKSUM: begin
        write_enable = !(IPV6_ENABLE && ipv6);
        write_address[WORD_W-1:0] = vlan_valid ? WORD_W'(14) : WORD_W'(12);
        write_word = ~fold(ip_sum);
      end
      BUILD_TCP_CHECKSUM: begin
        write_enable = 1'b1;
        write_address[WORD_W-1:0] = IPV6_ENABLE && ipv6 ? (vlan_valid ? WORD_W'(37) : WORD_W'(35)) :
                                    (vlan_valid ? WORD_W'(27) : WORD_W'(25));
        write_word = ~fold(ip_sum);
      end
      default: ;
    endcase
  end

  assign commit = build_state == BUILD_TCP_CHECKSUM;

  // The last word follows from the registered layout flags, so the request's flags, which come
  // from the neighbour RAM for an action's frame, reach no register beyond their own.
  always_comb begin
    case ({ipv6, with_mss, vlan_valid})
      3'b000:          last_index = WORD_W'(26);
      3'b001, 3'b010:  last_index = WORD_W'(28);
      3'b011:          last_index = WORD_W'(30);
      3'b100:          last_index = WORD_W'(36);
      3'b101, 3'b110:  last_index = WORD_W'(38);
      default:         last_index = WORD_W'(40);
    endcase
  end

  always_ff @(posedge clk) begin
    generated_valid <= build_state == BUILD_WORDS && !reset;
    generated_index <= word_index;
    generated_address_word <= address_word;
    generated_other_word <= other_word;
    generated_from_address <= from_address;
    generated_ip <= in_ip_header;
    generated_tcp <= in_tcp_sum;

    if (reset) begin
      build_state <= BUILD_IDLE;
      build_slot <= '0;
    end else begin
      case (build_state)
        BUILD_IDLE: if (accept) build_state <= BUILD_WORDS;
        BUILD_WORDS: if (word_index == last_index) build_state <= BUILD_DRAIN;
        BUILD_DRAIN: build_state <= BUILD_IP_CHECKSUM;
        BUILD_IP_CHECKSUM: build_state <= BUILD_TCP_CHECKSUM;
        default: begin
          build_state <= BUILD_IDLE;
          build_slot[build_client ? 0 : 1] <= build_slot[build_client ? 0 : 1] + 1'b1;
        end
      endcase
    end

    if (accept) begin
      automatic logic mss_option = request.kind == FRAME_SYNACK || request.kind == FRAME_SYN;
      kind <= request.kind;
      build_client <= !request_port;
      destination_mac <= request.destination_mac;
      source_mac <= request.source_mac;
      vlan_valid <= request.vlan_valid;
      vlan_tci <= request.vlan_tci;
      ipv6 <= IPV6_ENABLE && request.ipv6;
      source_addr <= request.source_addr[ADDR_W-1:0];
      destination_addr <= request.destination_addr[ADDR_W-1:0];
      source_port <= request.source_port;
      destination_port <= request.destination_port;
      sequence_number <= request.sequence_number;
      acknowledgment_number <= request.acknowledgment_number;
      case (request.kind)
        FRAME_SYNACK:     begin flags <= TCP_SYN | TCP_ACK; window <= link_config.synack_window; end
        FRAME_RST_CLIENT: begin flags <= TCP_RST | TCP_ACK; window <= 16'd0; end
        FRAME_SYN:        begin flags <= TCP_SYN; window <= link_config.syn_window; end
        FRAME_ACK:        begin flags <= TCP_ACK; window <= link_config.syn_window; end
        default:          begin flags <= TCP_RST; window <= 16'd0; end
      endcase
      with_mss <= mss_option;
      mss <= link_config.mss_table[request.mss_index];
      word_index <= '0;
      position <= '0;
      field <= FIELDS[{IPV6_ENABLE && request.ipv6, !request_port}][0];
      ip_sum <= '0;
      tcp_sum <= mss_option ? 20'd30 : 20'd26;
    end else begin
      if (build_state == BUILD_WORDS) begin
        word_index <= word_index + 1'b1;
        position <= next_position;
        field <= next_field;
      end
      if (generated_valid && generated_ip) ip_sum <= ip_sum + 20'(generated_word);
      if (generated_valid && generated_tcp) tcp_sum <= tcp_sum + 20'(generated_word);
      if (build_state == BUILD_IP_CHECKSUM) ip_sum <= tcp_sum;
    end
  end

  // Ports: slots, buffer and emission
  typedef enum logic [1:0] {
    EMIT_IDLE,
    EMIT_PRIME,
    EMIT_SEND
  } emit_state_t;

  for (genvar p = 0; p < 2; p++) begin : g_port
    // The emitter reads the slot being built only while it waits, and discards that word, so
    // synthesis adds no collision bypass (asserted below).
    (* no_rw_check *) logic [15:0] buffer [1 << ADDRESS_W];
    logic [WORD_W-1:0] slot_last [SLOTS];
    frame_kind_t slot_kind [SLOTS];
    logic building, port_accept, port_accepted, port_commit;
    logic [SLOTS_LOG2:0] slots_used, slots_ready;

    assign building = build_client == (p == 0);
    assign port_accept = accept && request_port == 1'(p);
    assign port_commit = commit && building;
    assign slot_free[p] = slots_used != (SLOTS_LOG2 + 1)'(SLOTS);

    always_ff @(posedge clk) begin
      if (write_enable && building) buffer[write_address] <= write_word;
    end

    always_ff @(posedge clk) begin
      if (port_commit) begin
        slot_last[build_slot[p]] <= last_index;
        slot_kind[build_slot[p]] <= kind;
      end
    end

    always_ff @(posedge clk) begin
      // An accepted frame is counted a cycle later, while the engine is busy with it, so that the
      // count stays off the path from the request; no request can be accepted in that cycle.
      port_accepted <= port_accept && !reset;
      if (reset) begin
        slots_used <= '0;
        slots_ready <= '0;
      end else begin
        slots_used <= slots_used + (SLOTS_LOG2 + 1)'(port_accepted) - (SLOTS_LOG2 + 1)'(emit_done[p]);
        slots_ready <= slots_ready + (SLOTS_LOG2 + 1)'(port_commit) - (SLOTS_LOG2 + 1)'(emit_done[p]);
      end
    end

    emit_state_t emit_state;
    logic [SLOTS_LOG2-1:0] head_slot;
    logic [WORD_W-1:0] emit_index, read_index;
    logic [15:0] read_word;
    logic last_word, transfer;

    assign frame_valid[p] = emit_state == EMIT_SEND;
    assign last_word = emit_index == slot_last[head_slot];
    assign transfer = frame_valid[p] && frame_ready[p];
    assign emit_done[p] = transfer && last_word;
    assign read_index = transfer && !last_word ? emit_index + 1'b1 : emit_index;

    // The read address follows the handshake, so the RAM output is always the current word.
    always_ff @(posedge clk) begin
      read_word <= buffer[{head_slot, read_index}];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        emit_state <= EMIT_IDLE;
        emit_index <= '0;
        head_slot <= '0;
      end else begin
        case (emit_state)
          EMIT_IDLE: if (slots_ready != '0) emit_state <= EMIT_PRIME;
          EMIT_PRIME: emit_state <= EMIT_SEND;
          default: begin
            if (transfer) emit_index <= read_index;
            if (emit_done[p]) begin
              emit_index <= '0;
              head_slot <= head_slot + 1'b1;
              emit_state <= EMIT_IDLE;
            end
          end
        endcase
      end
    end

    assign frame_word[p] = '{sof: emit_index == '0, eof: last_word, odd: 1'b0, good: 1'b1, data: read_word};
    assign frame_sent[p] = emit_done[p];
    assign frame_sent_kind[p] = slot_kind[head_slot];

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (!reset && port_accept)
        assert (slot_free[p]) else $error("frame_builder: port %0d offered a frame with every slot taken", p);
      if (!reset && emit_state != EMIT_IDLE && write_enable && building)
        assert (write_address != {head_slot, read_index})
          else $error("frame_builder: port %0d reads the word being written", p);
    end
`endif
  end

endmodule
