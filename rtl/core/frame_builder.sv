// Frame builder of one port: IPv4 TCP frames built into slots and sent whole
//
// A request is expanded one lane word a cycle into a free slot while the IPv4 header and TCP
// checksums are summed, and the two checksum words are written last. Only then is the slot
// queued, so a frame is whole in the buffer before its valid rises. Frames leave unpadded, since
// the TX MAC pads them to 60 bytes.
module frame_builder
  import synproxy_pkg::*, cookie_common_pkg::*;
#(
  parameter int SLOTS_LOG2 = 3
) (
  input  logic           clk,
  input  logic           reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  link_config_t   link_config,  // MSS table and windows only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           request_valid,
  output logic           request_ready,
  output logic           slot_free,
  input  frame_request_t request,
  output logic           frame_valid,
  input  logic           frame_ready,
  output lane_t          frame_word,
  output logic           frame_sent,
  output frame_kind_t    frame_sent_kind
);
  localparam int SLOTS = 1 << SLOTS_LOG2;
  localparam int WORD_W = 5;
  localparam int ADDRESS_W = SLOTS_LOG2 + WORD_W;

  logic [15:0] buffer [1 << ADDRESS_W];

  // Header fields of the frame being built
  frame_kind_t kind;
  logic [47:0] destination_mac, source_mac;
  logic        vlan_valid;
  logic [15:0] vlan_tci;
  logic [31:0] source_addr, destination_addr;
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
  logic [SLOTS_LOG2-1:0] build_slot;
  logic [19:0] ip_sum, tcp_sum;  // the TCP sum moves to ip_sum for its fold

  logic [SLOTS_LOG2:0] slots_used, slots_ready;
  logic [SLOTS_LOG2-1:0] head_slot;
  logic [WORD_W-1:0] slot_last [SLOTS];
  frame_kind_t slot_kind [SLOTS];

  logic accept, commit, emit_done;

  assign slot_free = slots_used != (SLOTS_LOG2 + 1)'(SLOTS);
  assign request_ready = build_state == BUILD_IDLE && slot_free && !reset;
  assign accept = request_valid && request_ready;

  // Word at the build position
  logic [4:0]  position;
  logic [15:0] word;
  logic        in_ip_header, in_tcp_sum;

  always_comb begin
    position = word_index;
    if (vlan_valid && word_index >= 5'd8) position = word_index - 5'd2;

    word = 16'h0000;
    case (position)
      5'd0:  word = destination_mac[47:32];
      5'd1:  word = destination_mac[31:16];
      5'd2:  word = destination_mac[15:0];
      5'd3:  word = source_mac[47:32];
      5'd4:  word = source_mac[31:16];
      5'd5:  word = source_mac[15:0];
      5'd6:  word = 16'h0800;
      5'd7:  word = 16'h4500;
      5'd8:  word = with_mss ? 16'd44 : 16'd40;
      5'd10: word = 16'h4000;
      5'd11: word = 16'h4006;
      5'd13: word = source_addr[31:16];
      5'd14: word = source_addr[15:0];
      5'd15: word = destination_addr[31:16];
      5'd16: word = destination_addr[15:0];
      5'd17: word = source_port;
      5'd18: word = destination_port;
      5'd19: word = sequence_number[31:16];
      5'd20: word = sequence_number[15:0];
      5'd21: word = acknowledgment_number[31:16];
      5'd22: word = acknowledgment_number[15:0];
      5'd23: word = {with_mss ? 4'd6 : 4'd5, 4'd0, flags};
      5'd24: word = window;
      5'd27: word = 16'h0204;
      5'd28: word = mss;
      default: word = 16'h0000;
    endcase
    if (vlan_valid && word_index == 5'd6) word = 16'h8100;
    if (vlan_valid && word_index == 5'd7) word = vlan_tci;

    in_ip_header = position >= 5'd7 && position <= 5'd16 && !(vlan_valid && (word_index == 5'd6 || word_index == 5'd7));
    in_tcp_sum = position >= 5'd13 && !(vlan_valid && (word_index == 5'd6 || word_index == 5'd7));
  end

  function automatic logic [15:0] fold(input logic [19:0] sum);
    logic [16:0] partial;
    partial = 17'(sum[15:0]) + 17'(sum[19:16]);
    return partial[15:0] + 16'(partial[16]);
  endfunction

  // Build: a word is formed in one cycle, and written and summed in the next
  logic generated_valid, generated_ip, generated_tcp;
  logic [WORD_W-1:0] generated_index;
  logic [15:0] generated_word;
  logic write_enable;
  logic [ADDRESS_W-1:0] write_address;
  logic [15:0] write_word;

  always_comb begin
    write_enable = generated_valid;
    write_address = {build_slot, generated_index};
    write_word = generated_word;
    case (build_state)
      BUILD_IP_CHECKSUM: begin
        write_enable = 1'b1;
        write_address = {build_slot, vlan_valid ? 5'd14 : 5'd12};
        write_word = ~fold(ip_sum);
      end
      BUILD_TCP_CHECKSUM: begin
        write_enable = 1'b1;
        write_address = {build_slot, vlan_valid ? 5'd27 : 5'd25};
        write_word = ~fold(ip_sum);
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (write_enable) buffer[write_address] <= write_word;
  end

  assign commit = build_state == BUILD_TCP_CHECKSUM;

  always_ff @(posedge clk) begin
    generated_valid <= build_state == BUILD_WORDS && !reset;
    generated_index <= word_index;
    generated_word <= word;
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
          build_slot <= build_slot + 1'b1;
        end
      endcase
    end

    if (accept) begin
      automatic logic mss_option = request.kind == FRAME_SYNACK || request.kind == FRAME_SYN;
      kind <= request.kind;
      destination_mac <= request.destination_mac;
      source_mac <= request.source_mac;
      vlan_valid <= request.vlan_valid;
      vlan_tci <= request.vlan_tci;
      source_addr <= request.source_addr;
      destination_addr <= request.destination_addr;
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
      last_index <= 5'd26 + (mss_option ? 5'd2 : 5'd0) + (request.vlan_valid ? 5'd2 : 5'd0);
      ip_sum <= '0;
      tcp_sum <= mss_option ? 20'd30 : 20'd26;
    end else begin
      if (build_state == BUILD_WORDS) word_index <= word_index + 1'b1;
      if (generated_valid && generated_ip) ip_sum <= ip_sum + 20'(generated_word);
      if (generated_valid && generated_tcp) tcp_sum <= tcp_sum + 20'(generated_word);
      if (build_state == BUILD_IP_CHECKSUM) ip_sum <= tcp_sum;
    end

    if (commit) begin
      slot_last[build_slot] <= last_index;
      slot_kind[build_slot] <= kind;
    end
  end

  // Slot accounting
  always_ff @(posedge clk) begin
    if (reset) begin
      slots_used <= '0;
      slots_ready <= '0;
    end else begin
      slots_used <= slots_used + (SLOTS_LOG2 + 1)'(accept) - (SLOTS_LOG2 + 1)'(emit_done);
      slots_ready <= slots_ready + (SLOTS_LOG2 + 1)'(commit) - (SLOTS_LOG2 + 1)'(emit_done);
    end
  end

  // Emission
  typedef enum logic [1:0] {
    EMIT_IDLE,
    EMIT_PRIME,
    EMIT_SEND
  } emit_state_t;

  emit_state_t emit_state;
  logic [WORD_W-1:0] emit_index, read_index;
  logic [15:0] read_word;
  logic last_word, transfer;

  assign frame_valid = emit_state == EMIT_SEND;
  assign last_word = emit_index == slot_last[head_slot];
  assign transfer = frame_valid && frame_ready;
  assign emit_done = transfer && last_word;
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
          if (emit_done) begin
            emit_index <= '0;
            head_slot <= head_slot + 1'b1;
            emit_state <= EMIT_IDLE;
          end
        end
      endcase
    end
  end

  assign frame_word = '{sof: emit_index == '0, eof: last_word, odd: 1'b0, good: 1'b1, data: read_word};
  assign frame_sent = emit_done;
  assign frame_sent_kind = slot_kind[head_slot];

endmodule
