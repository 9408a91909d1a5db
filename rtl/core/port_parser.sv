// Header parser, classification and splice rewrite of one port
//
// Lane words are written to the frame buffer as they arrive while the headers are parsed. A frame
// is parsed into the front record up to its tuple, then handed to the back record, which issues
// the splice lookup, waits for what its classification needs (response, good end and TCP
// checksum, verdict) and decides: forward through the splice rewrite, or skip in the buffer. The
// front record takes the next frame's headers while the back record waits for its lookup, so a
// lookup overlaps the previous frame's forwarding. A FIN or RST segment is looked up and forwarded
// like any other, and its close update (OP_LOOKUP_FIN, OP_LOOKUP_RST) is a second request that the
// close record sends after the segment's good end and TCP checksum. An ICMP error is parsed into
// the same records from the segment it quotes, and a hit rewrites the quoted field.
module port_parser
  import synproxy_pkg::*;
#(
  parameter int PORT = 0,
  parameter bit IPV6_ENABLE = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             egress_reset,
  input  logic             ready_reset,
  input  logic             proxy_enable,
  input  logic             pass_unchecked,
  input  logic             rx_valid,
  output logic             rx_ready,
  /* verilator lint_off UNUSEDSIGNAL */  // sof is not needed: a frame starts on the word after an eof
  input  lane_t            rx_word,
  /* verilator lint_on UNUSEDSIGNAL */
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
  input  logic             verdict_hold,
  input  logic             link_holds_data,
  output logic             hold_valid,
  input  logic             hold_ready,
  output lane_t            hold_word,
  output logic [8:0]       events
);
  localparam bit SERVER = PORT >= LINKS;

  // A frame still undecided at this many words is forwarded unchanged, so a frame that waits for
  // its own end can never fill the buffer and stall the port.
  localparam logic [10:0] HELD_WORDS_MAX = 11'd960;

  // Words kept free in the buffer: one for the read the egress may issue beyond an eof, one for
  // the word written while the registered room flag lags, and one for a read pointer rewind in
  // that same cycle.
  localparam logic [10:0] BUFFER_SLACK = 11'd3;

  // Unchecked frames carry TCP in a form that the parser does not check (IPv4 fragments, stacked
  // tags, IPv6). They occur on client ports only.
  typedef enum logic [2:0] {KIND_BRIDGE, KIND_TCP, KIND_RUNT, KIND_UNCHECKED, KIND_ICMP} frame_kind_t;

  typedef enum logic [3:0] {
    PARSE_ETHERNET, PARSE_VLAN, PARSE_IPV4, PARSE_IPV6, PARSE_ICMP, PARSE_QUOTE, PARSE_TCP,
    PARSE_OPTIONS, PARSE_REST, PARSE_EXTENSION
  } parse_state_t;

  // Segment classes: client SYN (no lookup), server SYN (insert after a good end), FIN or RST
  // (plain lookup as soon as the flags are known, close update after a good end), and all others
  typedef enum logic [1:0] {CLASS_LOOKUP, CLASS_CLOSE, CLASS_CLIENT_SYN, CLASS_SERVER_SYN} segment_class_t;

  // What a TCP segment's lookup answer calls for, one-hot, classified as it arrives
  typedef struct packed {
    logic bridge;
    logic error;
    logic splice;
    logic reopen;
    logic synack;
    logic consume;
  } answer_t;

  logic take;
  assign take = rx_valid && rx_ready;

  // Frame buffer
  logic [10:0] write_pointer, read_pointer;
  logic [10:0] write_pointer_next;
  logic [17:0] write_data;
  logic        buffer_read_enable;
  logic [9:0]  buffer_read_address;
  logic [17:0] buffer_read_data;
  logic        buffer_room;

  // Room while the fill is below 1,024 less the slack, tested on the fill's bits after the
  // subtraction rather than by a second carry chain
  logic [10:0] buffer_fill;

  assign write_pointer_next = write_pointer + 11'd1;
  assign buffer_fill = write_pointer - read_pointer;

  always_ff @(posedge clk or posedge ready_reset) begin
    if (ready_reset) buffer_room <= 1'b0;
    else buffer_room <= !buffer_fill[10] && !(buffer_fill[9:2] == 8'hFF && buffer_fill[1:0] >= 2'(4 - BUFFER_SLACK));
  end

  always_comb begin
    write_data = {2'b00, rx_word.data};
    if (rx_word.eof) begin
      if (rx_word.odd) write_data = {2'b11, rx_word.data[15:8], 7'd0, rx_word.good};
      else write_data[17:16] = rx_word.good ? 2'b01 : 2'b10;
    end
  end

  parser_frame_buffer buffer (
    .clk,
    .write_enable(take), .write_address(write_pointer[9:0]), .write_data,
    .read_enable(buffer_read_enable), .read_address(buffer_read_address), .read_data(buffer_read_data)
  );

  // Ingress position
  logic [10:0]  word_index;
  logic [10:0]  word_at;
  logic         word_at_held_max;
  parse_state_t parse_state;
  logic [4:0]   header_word;
  logic [4:0]   ipv4_last_word, quote_last_word, options_last_word;  // header lengths in words, less one
  logic         in_back;
  logic         in_ip;
  logic         in_segment;
  logic [15:0]  ip_remaining;
  logic [3:1]   ip_remaining_at_least;
  logic [16:0]  tcp_length;
  logic [16:0]  checksum_sum;
  logic         checksum_pending;
  logic [15:0]  taken_word;    // the word of the previous cycle's take

  // IPv6 header walk of the dual-stack variant: the extension header being read, its word, and
  // its start and the next header's in 8-byte units of the IPv6 payload
  logic [5:0]   extension_word, extension_last_word;
  logic [7:0]   extension_type, extension_next;
  logic [3:0]   extension_units;
  logic [3:0]   extension_next_units;
  logic         extension_may_carry_tcp;
  logic         extension_stops;

  // Front record: the current frame up to its tuple
  logic              front_ready;
  frame_kind_t       front_kind;
  logic              front_ended;
  logic              front_proxy_enable;
  logic              front_pass_unchecked;
  logic              front_stacked;
  logic              front_fragment;
  logic              front_icmp;
  logic [3:0]        front_quote_ihl;
  logic [6:0]        front_tcp_start;  // word index of the TCP header, or of an ICMP error's checksum
  logic              front_vlan_valid;
  logic [3:0]        front_ihl;
  logic              front_ipv6_parsed;
  logic              front_ipv6;
  logic [7:0]        front_next_header;

  // Back record: the frame being decided
  logic              back_valid;
  frame_kind_t       back_kind;
  logic              back_pass_unchecked;
  logic [3:0]        back_quote_ihl;
  logic              back_quote_done;
  logic              back_sequence_quoted;
  logic              back_flags_quoted;
  logic              back_checksum_quoted;
  logic              back_vlan_valid;
  logic [3:0]        back_ihl;
  logic [31:0]       back_client_address, back_server_address;
  logic [15:0]       back_client_port, back_server_port;
  logic              back_ipv6_parsed;
  logic              back_ipv6;
  logic [3:0]        back_extension_units;
  logic [6:0]        tcp_start;
  logic [6:0]        rewrite_field_word, rewrite_checksum_word;  // word indices of the rewritten words
  logic [6:0]        checksum_word_at;  // word index of TCP header word 8
  logic [31:0]       back_sequence, back_acknowledgment;
  logic [31:0]       back_field;  // the one that a rewrite changes
  logic [3:0]        back_data_offset;
  logic [7:0]        back_flags;
  logic [15:0]       back_tcp_checksum;
  logic [15:0]       back_payload_length;
  logic              back_pure_ack;
  logic              back_synack;
  logic [16:0]       payload_length;
  logic              back_flags_known;
  logic              back_malformed;
  logic              back_header_complete;
  segment_class_t    back_class;
  logic              back_ended;
  logic              back_good;
  logic              back_ip_complete;
  logic              back_checksum_done;
  logic              back_checksum_ok;
  logic              back_oversize;
  logic [31:0]       back_crc;
  logic [15:0]       back_crc_word;
  logic              back_crc_word_valid;
  logic              back_crc_last;
  logic              back_tuple_loaded;
  logic              back_hash_complete;
  logic              back_hash_done;
  logic              back_hash_ready;
  logic              back_lookup_issued;
  logic              back_lookup_done;
  splice_status_t    back_status;
  logic [31:0]       back_offset;
  answer_t           back_answer;
  logic              back_waiting_verdict;
  logic              back_verdict_received;
  logic              back_verdict_forward;
  logic              back_verdict_hold;
  logic              mss_valid;
  logic [15:0]       mss;

  // Upper 96 bits of the tuple's addresses, zero for IPv4
  logic [95:0] back_client_upper, back_server_upper;
  logic [95:0] summary_client_upper, summary_server_upper;

  // A segment that may want a close update keeps the back record until its end and checksum are
  // known, about four cycles after its last word. A short frame behind it would otherwise take
  // over the back record, and with it the segment's flags and tuple, before the checksum is in.
  logic close_armed;
  logic back_free;
  logic handoff;
  logic request_busy;
  assign back_free = !back_valid && !close_armed;
  assign handoff = front_ready && back_free && !request_busy;

  // The port stops at the end of a front record's span until the cycle after its handoff, so the
  // words of the back record are known from the in_back register alone. Reset reaches the ready
  // only through buffer_room, which a copy of the reset of its own clears asynchronously, so no
  // reset net sits in the path from the ready to the take enable.
  assign rx_ready = buffer_room && !front_ready;

  // Word positions
  logic       frame_start;
  logic       short_end;
  logic       parse_quote;
  logic       source_is_server;
  logic       word_quoted;
  logic        segment_word_used;
  logic [8:0]  extension_header_units;

  assign frame_start = word_at[0];
  assign extension_header_units = {1'b0, rx_word.data[7:0]} + 9'd1;
  assign short_end = rx_word.eof && (word_at[5:0] != 6'd0 || (word_at[6] && rx_word.odd));

  // In an ICMP error the quoted segment runs the other way, and a quoted word counts only when it
  // lies wholly inside the outer total length and the frame.
  assign source_is_server = SERVER != parse_quote;
  assign word_quoted = in_ip && ip_remaining_at_least[2] && !(rx_word.eof && rx_word.odd);

  // Checksum contribution: the pseudo-header (protocol 6 preloaded), then the segment up to the IPv4
  // total length. The TCP length is added as the total length less the header length, the latter
  // as its ones' complement in the header's first word. An IPv6 segment's TCP length is its
  // payload length, added with the header's own word, less the length of each extension header,
  // added the same way in the extension header's first word. The term is formed a cycle later
  // from the taken word, so only its kind is decoded here.
  typedef enum logic [1:0] {SUM_DATA, SUM_HIGH, SUM_HEADER_LENGTH, SUM_EXTENSION} sum_term_t;

  sum_term_t segment_term;

  always_comb begin
    segment_term = SUM_DATA;
    segment_word_used = 1'b0;
    if (parse_state == PARSE_IPV4 && header_word == 5'd0) begin
      segment_term = SUM_HEADER_LENGTH;
      segment_word_used = 1'b1;
    end else if (parse_state == PARSE_IPV4 && (header_word == 5'd1 || word_in(header_word, 6, 9))) begin
      segment_word_used = 1'b1;
    end else if (IPV6_ENABLE && parse_state == PARSE_IPV6 && (header_word == 5'd2 || word_in(header_word, 4, 31))) begin
      segment_word_used = 1'b1;
    end else if (IPV6_ENABLE && parse_state == PARSE_EXTENSION && extension_word == 6'd0) begin
      segment_term = SUM_EXTENSION;
      segment_word_used = 1'b1;
    end else if (in_segment || parse_state == PARSE_TCP) begin
      segment_word_used = ip_remaining_at_least[1];
      if (!ip_remaining_at_least[2]) segment_term = SUM_HIGH;
    end
  end

  // A header word position within a range, as a table of the 32 positions, which keeps these
  // compares off the carry chains
  function automatic logic word_in(input logic [4:0] word, input int low, input int high);
    logic [31:0] positions;
    for (int i = 0; i < 32; i++) positions[i] = i >= low && i <= high;
    return positions[word];
  endfunction

  // A byte count of at least a small bound, as a zero test of the upper bits and a table of the low
  // four, which keeps these compares off the carry chains
  function automatic logic at_least(input logic [15:0] count, input logic [3:0] bound);
    logic [15:0] low_table;
    for (int i = 0; i < 16; i++) low_table[i] = 4'(i) >= bound;
    return count[15:4] != 12'd0 || low_table[count[3:0]];
  endfunction

  // Unchecked TCP: the taken word shows a client frame to carry TCP that the parser does not check.
  // The IPv4 variant takes every IPv6 frame whose first next header may carry TCP, and so does the
  // dual-stack variant behind stacked tags. The dual-stack walk otherwise decides at the end of the
  // IPv6 header or at the second word of an extension header, once its first four bytes are known
  // to lie inside the frame and the payload length.
  function automatic logic ipv6_may_carry_tcp(input logic [7:0] next_header);
    unique case (next_header)
      8'd0, 8'd6, 8'd43, 8'd44, 8'd60, 8'd135, 8'd139, 8'd140, 8'd253, 8'd254: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Headers that the walk follows, and TCP
  function automatic logic ipv6_walk_continues(input logic [7:0] next_header);
    unique case (next_header)
      8'd0, 8'd6, 8'd43, 8'd44, 8'd60: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  logic ipv6_walked;
  logic routing_segments_left;
  logic unchecked_word;

  assign ipv6_walked = IPV6_ENABLE && !front_stacked;
  assign routing_segments_left = extension_type == 8'd43 && rx_word.data[7:0] != 8'd0;

  always_comb begin
    unchecked_word = 1'b0;
    if (!SERVER) begin
      unique case (parse_state)
        PARSE_VLAN: unchecked_word = word_at[10]
                                     && (rx_word.data == 16'h8100 || rx_word.data == 16'h88A8);
        PARSE_IPV4: unchecked_word = header_word == 5'd4 && rx_word.data[7:0] == 8'd6
                                     && (front_fragment || front_stacked);
        PARSE_IPV6: begin
          if (ipv6_walked)
            unchecked_word = header_word == 5'd19 && !parse_quote && !(rx_word.eof && rx_word.odd)
                             && ipv6_may_carry_tcp(front_next_header) && !ipv6_walk_continues(front_next_header);
          else
            unchecked_word = header_word == 5'd3 && ipv6_may_carry_tcp(rx_word.data[15:8]);
        end
        PARSE_EXTENSION: unchecked_word = IPV6_ENABLE && extension_word == 6'd1 && word_quoted
                                          && (routing_segments_left || (extension_may_carry_tcp && extension_stops));
        default: ;
      endcase
    end
  end

  // Ingress parse
  always_ff @(posedge clk) begin
    if (handoff) begin
      front_ready <= 1'b0;
      if (!front_ended) in_back <= 1'b1;
    end

    if (take) begin
      write_pointer <= write_pointer_next;
      if (rx_word.eof) word_index <= 11'd0;
      else if (word_index != 11'h7FF) word_index <= word_index + 11'd1;

      // The first eleven word positions one-hot, and the oversize position, so that no word is
      // decoded through an 11-bit compare
      word_at <= rx_word.eof ? 11'd1 : word_at << 1;
      word_at_held_max <= !rx_word.eof && word_index == HELD_WORDS_MAX - 11'd1;

      if (frame_start) begin
        in_ip <= 1'b0;
        in_segment <= 1'b0;
        front_proxy_enable <= proxy_enable;
        front_pass_unchecked <= pass_unchecked;
        front_stacked <= 1'b0;
        front_fragment <= 1'b0;
        front_icmp <= 1'b0;
        front_ipv6_parsed <= 1'b0;
        parse_quote <= 1'b0;
        front_ended <= 1'b0;
        front_vlan_valid <= 1'b0;
      end
      // Bytes left in the datagram, with flags for one, two and three left, which are set from the
      // count before the step so that no word's decoding waits for the subtraction. An IPv4 count
      // is loaded with the total length itself and runs four bytes above the bytes left, which
      // saves a subtraction at the load.
      if (in_ip) begin
        ip_remaining <= ip_remaining_at_least[3] ? ip_remaining - 16'd2 : 16'd0;
        if (front_ipv6)
          ip_remaining_at_least <= {at_least(ip_remaining, 4'd5), at_least(ip_remaining, 4'd4), at_least(ip_remaining, 4'd3)};
        else
          ip_remaining_at_least <= {at_least(ip_remaining, 4'd9), at_least(ip_remaining, 4'd8), at_least(ip_remaining, 4'd7)};
      end

      unique case (parse_state)
        PARSE_ETHERNET: begin
          if (word_at[6]) begin
            header_word <= 5'd0;
            parse_state <= PARSE_REST;
            front_ready <= 1'b1;
            if (front_proxy_enable) begin
              if (rx_word.data == 16'h8100 || (!SERVER && rx_word.data == 16'h88A8)) begin
                parse_state <= PARSE_VLAN;
                front_ready <= 1'b0;
                front_stacked <= rx_word.data == 16'h88A8;
              end else if (rx_word.data == 16'h0800) begin
                parse_state <= PARSE_IPV4;
                front_ready <= 1'b0;
              end else if ((IPV6_ENABLE || !SERVER) && rx_word.data == 16'h86DD) begin
                parse_state <= PARSE_IPV6;
                front_ready <= 1'b0;
              end
            end
          end
        end

        // One tag with TPID 0x8100 is parsed. A client frame with stacked tags is followed as far
        // as the EtherType behind its second tag, to find unchecked TCP; a server port bridges it.
        PARSE_VLAN: begin
          if (word_at[7]) begin
            front_vlan_valid <= 1'b1;
          end else if (word_at[8] && !SERVER && (rx_word.data == 16'h8100 || rx_word.data == 16'h88A8)) begin
            front_stacked <= 1'b1;
          end else if (!word_at[9]) begin
            parse_state <= PARSE_REST;
            front_ready <= 1'b1;
            if (rx_word.data == 16'h0800) begin
              parse_state <= PARSE_IPV4;
              front_ready <= 1'b0;
            end else if ((IPV6_ENABLE || !SERVER) && rx_word.data == 16'h86DD) begin
              parse_state <= PARSE_IPV6;
              front_ready <= 1'b0;
            end
          end
        end

        // The dual-stack walk counts the IPv6 payload from the end of the fixed header and goes on
        // to TCP, the first extension header or ICMPv6. The IPv6 header that an ICMPv6 error
        // quotes must be followed by TCP. Behind stacked tags the version is not checked, so a
        // frame that may carry TCP is unchecked whatever its version nibble.
        PARSE_IPV6: begin
          header_word <= header_word + 5'd1;
          if (IPV6_ENABLE && header_word == 5'd2 && !parse_quote) ip_remaining <= rx_word.data;
          if ((header_word == 5'd0 && !front_stacked && rx_word.data[15:12] != 4'd6) || (!ipv6_walked && header_word == 5'd3)
              || (parse_quote && header_word == 5'd3 && rx_word.data[15:8] != 8'd6)) begin
            parse_state <= PARSE_REST;
            front_ready <= 1'b1;
          end
          if (parse_quote && header_word == 5'd19) begin
            parse_state <= PARSE_TCP;
            header_word <= 5'd0;
          end
          if (ipv6_walked && !parse_quote && header_word == 5'd19) begin
            in_ip <= 1'b1;
            ip_remaining_at_least <= {at_least(ip_remaining, 4'd3), at_least(ip_remaining, 4'd2), at_least(ip_remaining, 4'd1)};
            front_ipv6_parsed <= 1'b1;
            extension_units <= 4'd0;
            extension_word <= 6'd0;
            extension_type <= front_next_header;
            header_word <= 5'd0;
            if (front_next_header == 8'd6) begin
              parse_state <= PARSE_TCP;
            end else if (ipv6_walk_continues(front_next_header)) begin
              parse_state <= PARSE_EXTENSION;
            end else if (front_next_header == 8'd58) begin
              parse_state <= PARSE_ICMP;
            end else begin
              parse_state <= PARSE_REST;
              front_ready <= 1'b1;
            end
          end
        end

        // Extension header: its first word gives the next header and the length, and the second
        // ends the walk at a fragment header, a routing header with segments left, a next header
        // that starts at byte 128 or later, or one that the walk does not follow.
        PARSE_EXTENSION: begin
          extension_word <= extension_word + 6'd1;
          if (extension_word == 6'd0) begin
            extension_next <= rx_word.data[15:8];
            extension_last_word <= {rx_word.data[3:0], 2'b11};
            extension_next_units <= 4'(9'(extension_units) + extension_header_units);
            extension_may_carry_tcp <= ipv6_may_carry_tcp(rx_word.data[15:8]);
            extension_stops <= extension_type == 8'd44 || 9'(extension_units) + extension_header_units >= 9'd16
                               || !ipv6_walk_continues(rx_word.data[15:8]);
          end
          if (extension_word == 6'd1 && (!word_quoted || routing_segments_left || extension_stops)) begin
            parse_state <= PARSE_REST;
            front_ready <= 1'b1;
          end else if (extension_word != 6'd0 && extension_word == extension_last_word) begin
            extension_units <= extension_next_units;
            extension_word <= 6'd0;
            extension_type <= extension_next;
            if (extension_next == 8'd6) parse_state <= PARSE_TCP;
          end
        end

        PARSE_IPV4: begin
          header_word <= header_word + 5'd1;
          case (header_word)
            5'd0: begin
              if (rx_word.data[15:12] != 4'd4 || rx_word.data[11:8] < 4'd5) begin
                parse_state <= PARSE_REST;
                front_ready <= 1'b1;
              end
            end
            5'd1: begin
              in_ip <= 1'b1;
              ip_remaining <= rx_word.data;
              ip_remaining_at_least <= {at_least(rx_word.data, 4'd7), at_least(rx_word.data, 4'd6), at_least(rx_word.data, 4'd5)};
            end
            5'd3: front_fragment <= rx_word.data[13] || rx_word.data[12:0] != 13'd0;
            5'd4: begin
              if (rx_word.data[7:0] == 8'd1 && !front_fragment && !front_stacked) front_icmp <= 1'b1;
              else if (rx_word.data[7:0] != 8'd6 || front_fragment || front_stacked) begin
                parse_state <= PARSE_REST;
                front_ready <= 1'b1;
              end
            end
            default: ;
          endcase
          if (header_word == ipv4_last_word && header_word != 5'd0) begin
            parse_state <= front_icmp ? PARSE_ICMP : PARSE_TCP;
            header_word <= 5'd0;
          end
        end

        // ICMP destination unreachable (3) and time exceeded (11), and ICMPv6 destination
        // unreachable (1), packet too big (2) and time exceeded (3), go on to the quoted header.
        PARSE_ICMP: begin
          header_word <= header_word + 5'd1;
          if (header_word == 5'd0 && (front_ipv6 ? rx_word.data[15:8] == 8'd0 || rx_word.data[15:8] > 8'd3
                                                  : rx_word.data[15:8] != 8'd3 && rx_word.data[15:8] != 8'd11)) begin
            parse_state <= PARSE_REST;
            front_ready <= 1'b1;
          end
          if (header_word == 5'd3) begin
            parse_state <= front_ipv6 ? PARSE_IPV6 : PARSE_QUOTE;
            header_word <= 5'd0;
            if (front_ipv6) parse_quote <= 1'b1;
          end
        end

        // Quoted IPv4 header: TCP, not a later fragment
        PARSE_QUOTE: begin
          header_word <= header_word + 5'd1;
          if ((header_word == 5'd0 && (rx_word.data[15:12] != 4'd4 || rx_word.data[11:8] < 4'd5))
              || (header_word == 5'd3 && rx_word.data[12:0] != 13'd0)
              || (header_word == 5'd4 && rx_word.data[7:0] != 8'd6)) begin
            parse_state <= PARSE_REST;
            front_ready <= 1'b1;
          end else if (header_word == quote_last_word && header_word != 5'd0) begin
            parse_state <= PARSE_TCP;
            header_word <= 5'd0;
            parse_quote <= 1'b1;
          end
        end

        PARSE_TCP: begin
          header_word <= header_word + 5'd1;
          case (header_word)
            5'd0: in_segment <= 1'b1;
            5'd1: front_ready <= 1'b1;
            5'd9: parse_state <= !parse_quote && back_data_offset > 4'd5 ? PARSE_OPTIONS : PARSE_REST;
            default: ;
          endcase
        end

        PARSE_OPTIONS: begin
          header_word <= header_word + 5'd1;
          if (header_word == options_last_word) parse_state <= PARSE_REST;
        end

        default: ;
      endcase

      // Frame end
      if (rx_word.eof) begin
        parse_state <= PARSE_ETHERNET;
        in_back <= 1'b0;
        if (!in_back) begin
          front_ready <= 1'b1;
          front_ended <= 1'b1;
        end
      end
    end

    // Kind of the front frame, settled by the word that ends its span
    if (take && !in_back) begin
      if (short_end) front_kind <= KIND_RUNT;
      else if (unchecked_word) front_kind <= KIND_UNCHECKED;
      else if (parse_state == PARSE_TCP && header_word == 5'd1 && !rx_word.eof)
        front_kind <= !parse_quote ? KIND_TCP : word_quoted ? KIND_ICMP : KIND_BRIDGE;
      else front_kind <= KIND_BRIDGE;
    end

    if (reset) begin
      write_pointer <= 11'd0;
      word_index <= 11'd0;
      word_at <= 11'd1;
      word_at_held_max <= 1'b0;
      parse_state <= PARSE_ETHERNET;
      in_back <= 1'b0;
      front_ready <= 1'b0;
      parse_quote <= 1'b0;
    end
  end

  // Header fields, loaded by word position alone. A position moves only when its word is taken,
  // so the last load at a position is the taken word, and a field is read only once its position
  // has passed. This keeps some 300 field bits off the take enable, which the full placement
  // showed reaching flip-flops across the die. The front record loads while it is the current
  // frame's, and the back record only while the words belong to it.
  always_ff @(posedge clk) begin
    unique case (parse_state)
      PARSE_IPV4: begin
        case (header_word)
          5'd0: begin
            front_ihl <= rx_word.data[11:8];
            ipv4_last_word <= 5'({rx_word.data[11:8], 1'b0} - 5'd1);
          end
          5'd1: tcp_length <= {1'b0, rx_word.data} - {11'd0, front_ihl, 2'd0};
          default: ;
        endcase
      end

      // IPv6 next header
      PARSE_IPV6: begin
        if (IPV6_ENABLE) begin
          case (header_word)
            5'd3: if (!parse_quote) front_next_header <= rx_word.data[15:8];
            default: ;
          endcase
        end
      end

      PARSE_ICMP: if (header_word == 5'd1) front_tcp_start <= word_index[6:0];

      PARSE_QUOTE: begin
        case (header_word)
          5'd0: begin
            front_quote_ihl <= rx_word.data[11:8];
            quote_last_word <= 5'({rx_word.data[11:8], 1'b0} - 5'd1);
          end
          default: ;
        endcase
      end

      PARSE_TCP: begin
        if (!in_back) begin
          if (header_word == 5'd0 && IPV6_ENABLE && front_ipv6_parsed) tcp_length <= {1'b0, ip_remaining};
          if (header_word == 5'd0 && !parse_quote) front_tcp_start <= word_index[6:0];
        end else begin
          case (header_word)
            5'd2: begin
              back_sequence[31:16] <= rx_word.data;
              if (SERVER != parse_quote) begin
                back_field[31:16] <= rx_word.data;
                rewrite_field_word <= word_index[6:0];
              end
            end
            5'd3: begin
              back_sequence[15:0] <= rx_word.data;
              if (SERVER != parse_quote) back_field[15:0] <= rx_word.data;
            end
            5'd4: begin
              back_acknowledgment[31:16] <= rx_word.data;
              if (SERVER == parse_quote) begin
                back_field[31:16] <= rx_word.data;
                rewrite_field_word <= word_index[6:0];
              end
            end
            5'd5: begin
              back_acknowledgment[15:0] <= rx_word.data;
              if (SERVER == parse_quote) back_field[15:0] <= rx_word.data;
            end
            5'd6: begin
              back_data_offset <= rx_word.data[15:12];
              options_last_word <= 5'({rx_word.data[15:12], 1'b0} - 5'd1);
              back_flags <= rx_word.data[7:0];
              back_payload_length <= payload_length[15:0];
              back_pure_ack <= payload_length[15:0] == 16'd0
                               && (rx_word.data[7:0] & (TCP_SYN | TCP_FIN | TCP_RST | TCP_ACK)) == TCP_ACK;
              back_synack <= (rx_word.data[7:0] & (TCP_SYN | TCP_FIN | TCP_RST | TCP_ACK)) == (TCP_SYN | TCP_ACK);
              back_malformed <= rx_word.data[15:12] < 4'd5 || tcp_length[16] || payload_length[16];
              if ((rx_word.data[7:0] & (TCP_SYN | TCP_ACK)) == TCP_SYN)
                back_class <= SERVER ? CLASS_SERVER_SYN : CLASS_CLIENT_SYN;
              else if ((rx_word.data[7:0] & (TCP_FIN | TCP_RST)) != 8'd0) back_class <= CLASS_CLOSE;
              else back_class <= CLASS_LOOKUP;
            end
            5'd8: begin
              back_tcp_checksum <= rx_word.data;
              checksum_word_at <= word_index[6:0];
            end
            default: ;
          endcase
        end
      end

      default: ;
    endcase
  end

  // Summary words in LUT RAM: both MAC addresses, the VLAN tag, and the window of a segment or the
  // checksum of an ICMP error, words 0 to 7 of a slot. The front frame writes its slot and the
  // back frame the other, and the slots change over at each handoff. Only the summary and the
  // descriptor of an ICMP error read them, so they need no flip-flops of their own.
  logic        front_slot;
  logic [15:0] summary_words [16];
  logic        summary_write;
  logic [3:0]  summary_write_address;
  logic [3:0]  summary_read_address;
  logic [15:0] summary_read_data;
  logic        summary_filling;
  logic        fill_active;
  logic        fill_sent;
  logic        fill_start;
  logic        prefilled;
  logic        fill_slot;
  logic [2:0]  fill_word;

  always_comb begin
    summary_write = 1'b0;
    summary_write_address = {front_slot, word_index[2:0]};
    unique case (parse_state)
      PARSE_ETHERNET: summary_write = word_at[5:0] != 6'd0;
      PARSE_VLAN: begin
        summary_write = word_at[7];
        summary_write_address = {front_slot, 3'd6};
      end
      PARSE_ICMP: begin
        summary_write = header_word == 5'd1;
        summary_write_address = {front_slot, 3'd7};
      end
      PARSE_TCP: begin
        summary_write = in_back && !parse_quote && header_word == 5'd7;
        summary_write_address = {!front_slot, 3'd7};
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (take && summary_write) summary_words[summary_write_address] <= rx_word.data;
    if (handoff) front_slot <= !front_slot;
    if (reset) front_slot <= 1'b0;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && fill_active && take && summary_write && summary_write_address[3] == fill_slot
        && summary_write_address[2:0] > fill_word)
      $error("port_parser: summary word overwritten before the summary took it");
    if (!reset && summary_filling && carried)
      $error("port_parser: frame decided while its summary words are read");
  end
`endif

  assign summary_read_address = fill_active ? {fill_slot, fill_word} : {!front_slot, 3'd7};
  assign summary_read_data = summary_words[summary_read_address];

  // Tuple words in LUT RAM: the low 32 bits of the client and server addresses and the two ports,
  // words 0 to 5 in the order of the canonical tuple. They have three slots, the front frame's,
  // the back frame's and one that a waiting close update keeps, so the addresses and the ports
  // are in RAMs of their own, four and two words a slot. The request registers (back_client_address
  // and the rest) load a tuple one word a cycle from a slot: the back frame's from its handoff, when
  // the hash takes the same words as they pass, and the close update's before it goes. The
  // request lines are these registers alone, with no select between a lookup and a close update.
  logic [15:0] address_words [16];
  logic [15:0] port_words [16];
  logic        tuple_write;
  logic [2:0]  tuple_write_index;
  logic [1:0]  tuple_front_slot, tuple_back_slot, close_slot;
  logic [2:0]  slot_ipv6;
  logic        tuple_load;
  logic        tuple_load_hash;
  logic        tuple_load_ipv6;
  logic [1:0]  tuple_load_slot;
  logic [4:0]  tuple_load_index;
  logic        tuple_load_last;
  logic [15:0] address_load_data, port_load_data, hash_address_data;
  logic        request_loading, request_load_hash, request_load_ipv6;
  logic [1:0]  request_load_slot;
  logic [4:0]  request_load_index;
  logic        request_tuple_valid;
  logic [1:0]  request_tuple_slot;
  logic        request_tuple_back, request_tuple_close;
  logic        reload_start;
  logic [1:0]  reload_slot;

  // Word of the canonical tuple for an address word (its high or low half) or a port, from the
  // source or the destination of a header whose source may be the server
  function automatic logic [2:0] tuple_word_of(input logic port, input logic source, input logic low,
                                               input logic source_server);
    logic client;
    client = source != source_server;
    return port ? {2'b10, !client} : {1'b0, !client, low};
  endfunction

  always_comb begin
    tuple_write = 1'b0;
    tuple_write_index = 3'd0;
    unique case (parse_state)
      PARSE_IPV4, PARSE_QUOTE: begin
        tuple_write = header_word == 5'd6 || header_word == 5'd7 || header_word == 5'd8 || header_word == 5'd9;
        tuple_write_index = tuple_word_of(1'b0, !header_word[3], header_word[0],
                                          parse_state == PARSE_IPV4 ? SERVER : !SERVER);
      end
      PARSE_IPV6: begin
        tuple_write = IPV6_ENABLE && (header_word == 5'd10 || header_word == 5'd11
                                      || header_word == 5'd18 || header_word == 5'd19);
        tuple_write_index = tuple_word_of(1'b0, !header_word[4], header_word[0], source_is_server);
      end
      PARSE_TCP: begin
        tuple_write = !in_back && header_word[4:1] == 4'd0;
        tuple_write_index = tuple_word_of(1'b1, !header_word[0], 1'b0, source_is_server);
      end
      default: ;
    endcase
  end

  // Address words are written a cycle after their take, from the taken word's register, which
  // keeps the take off the RAM's write enable; the last of them is taken at least two words before
  // the front record's span ends. The ports end the span, so they are written as they are taken.
  logic       address_write;
  logic [1:0] address_write_index;
  logic       port_write;

  assign port_write = parse_state == PARSE_TCP && !in_back && header_word[4:1] == 4'd0;

  always_ff @(posedge clk) begin
    address_write <= take && tuple_write && !tuple_write_index[2];
    address_write_index <= tuple_write_index[1:0];
    if (reset) address_write <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (address_write) address_words[{tuple_front_slot, address_write_index}] <= taken_word;
    if (take && port_write) port_words[{1'b0, tuple_front_slot, tuple_write_index[0]}] <= rx_word.data;
  end

  // Load steps: 0 to 15 for the address words, 16 and 17 for the ports. The address RAMs are read
  // at bits [1:0] of the step, so a reload and an IPv4 load take steps 0 to 3, 16 and 17. The
  // dual-stack hash reads the back frame's address words in the canonical order from a RAM of its
  // own, words 0 to 15 of an IPv6 tuple and 4 to 7 of an IPv4 one, so its IPv4 load takes steps 4
  // to 7 instead. The slot is the front frame's in the handoff cycle. A handoff starts its load at
  // once, also over a reload.
  assign tuple_load = handoff || request_loading;
  assign tuple_load_hash = handoff || request_load_hash;
  assign tuple_load_ipv6 = IPV6_ENABLE && (handoff ? front_ipv6 : request_load_ipv6);
  assign tuple_load_slot = handoff ? tuple_front_slot : request_load_slot;
  assign tuple_load_index = handoff ? (IPV6_ENABLE && !front_ipv6 ? 5'd4 : 5'd0) : request_load_index;
  assign tuple_load_last = tuple_load_index == 5'd17;
  assign address_load_data = address_words[{tuple_load_slot, tuple_load_index[1:0]}];
  assign port_load_data = port_words[{1'b0, tuple_load_slot, tuple_load_index[0]}];

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && (word_at != (word_index <= 11'd10 ? 11'd1 << word_index : 11'd0)
                   || word_at_held_max != (word_index == HELD_WORDS_MAX)))
      $error("port_parser: word position flags differ from the word index");
    if (!reset && in_ip && ip_remaining_at_least != {ip_remaining >= (front_ipv6 ? 16'd3 : 16'd7), ip_remaining >= (front_ipv6 ? 16'd2 : 16'd6),
                                                     ip_remaining >= (front_ipv6 ? 16'd1 : 16'd5)})
      $error("port_parser: datagram byte flags differ from the count");
  end

  // The tuple loads by position, so a segment's front record must be handed over only once the
  // position has left the front fields.
  always_ff @(posedge clk) begin
    if (!reset && handoff && (front_kind == KIND_TCP || front_kind == KIND_ICMP)
        && !(parse_state == PARSE_TCP && header_word >= 5'd2))
      $error("port_parser: segment handed over while its front fields still load");
  end
`endif

  // Checksum sum, one cycle behind the take, so that its adder and enable do not hang on the
  // take. The sum is 17 bits, its carry added back with the next word as the end-around carry.
  // The fold takes the sum with the last word added, so it still starts one cycle after the end
  // of a frame held in the back record.
  logic        checksum_clear, checksum_add;
  sum_term_t   checksum_term;
  logic [15:0] checksum_word;
  /* verilator lint_off UNUSEDSIGNAL */  // bit 0 only carries the end-around carry in
  logic [17:0] checksum_carry_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0] checksum_total;

  always_comb begin
    unique case (checksum_term)
      SUM_DATA: checksum_word = taken_word;
      SUM_HIGH: checksum_word = {taken_word[15:8], 8'h00};
      SUM_HEADER_LENGTH: checksum_word = ~{10'd0, taken_word[11:8], 2'd0};
      SUM_EXTENSION: checksum_word = ~{4'd0, 9'({1'b0, taken_word[7:0]} + 9'd1), 3'd0};
    endcase
  end

  assign checksum_carry_sum = {1'b0, checksum_sum[15:0], 1'b1}
                              + {1'b0, checksum_add ? checksum_word : 16'd0, checksum_sum[16]};
  assign checksum_total = checksum_carry_sum[17:1];

  always_ff @(posedge clk) begin
    checksum_clear <= take && frame_start;
    checksum_add <= take && !frame_start && segment_word_used;
    checksum_term <= segment_term;
    taken_word <= rx_word.data;
    checksum_pending <= take && rx_word.eof && in_back;

    if (checksum_clear) checksum_sum <= 17'd6;
    else if (checksum_add) checksum_sum <= checksum_total;

    if (reset) begin
      checksum_clear <= 1'b0;
      checksum_add <= 1'b0;
      checksum_pending <= 1'b0;
    end
  end

  // TCP checksum check. The sum is never zero, since it starts at 6, and stays below 0x20000, so
  // it folds to 0xFFFF exactly when it is 0xFFFF or 0x1FFFE. The registered sum is compared in
  // the cycle after the last word's add, before a next frame's clear can reach it, so the adder
  // stays off the compare, and the result is ready two cycles after the sum as before.
  logic       checksum_check_ok;
  logic [1:0] checksum_check_valid;

  always_ff @(posedge clk) begin
    checksum_check_valid <= {checksum_check_valid[0], checksum_pending};
    if (checksum_check_valid[0]) checksum_check_ok <= checksum_sum == 17'h0_FFFF || checksum_sum == 17'h1_FFFE;
    if (reset) checksum_check_valid <= 2'b00;
  end

  // MSS option of the back frame, one cycle behind the take like the checksum
  logic        option_start, option_word_valid;

  always_ff @(posedge clk) begin
    option_start <= take && parse_state == PARSE_TCP && header_word == 5'd9;
    option_word_valid <= take && parse_state == PARSE_OPTIONS;
    if (reset) begin
      option_start <= 1'b0;
      option_word_valid <= 1'b0;
    end
  end

  parser_option_scan options (
    .clk, .reset,
    .start(option_start), .word_valid(option_word_valid), .word(taken_word),
    .mss_valid, .mss
  );

  assign back_hash_complete = back_hash_done && back_tuple_loaded;

  // Tuple hash, a word a cycle over the canonical tuple as it loads, six words for IPv4 and 18
  // for IPv6
  logic [31:0] hash_next;
  logic [31:0] tuple_hash;
  logic [BUCKET_W-1:0] tuple_bucket;
  logic [TAG_W-1:0]    tuple_tag;

  crc32c_update #(.DATA_W(16)) hash_step (.crc(back_crc), .data(back_crc_word), .crc_next(hash_next));

  assign tuple_hash = ~back_crc;
  if (IPV6_ENABLE) begin : g_dual_stack_hash
    assign tuple_bucket = {1'b0, tuple_hash[15:0]};
    assign tuple_tag = tuple_hash[22:16];
  end else begin : g_ipv4_hash
    assign tuple_bucket = tuple_hash[16:0];
    assign tuple_tag = tuple_hash[23:17];
  end


  // Decision
  logic           lookup_pending;
  logic           end_known;
  logic           segment_good;
  logic           reopen_candidate;
  logic           synack;
  logic           deferred_good;
  logic           issue_lookup;
  splice_op_t     issue_op;
  logic           decide;
  logic           reopen_verdict;
  logic           decide_ready;
  logic           back_tcp_ready;
  logic           planned;
  logic           decision, decision_forward, decision_splice, decision_hold;
  logic           decision_rewrite;
  logic           decision_close;
  logic           summary_wanted, summary_awaited, summary_reopen;
  segment_kind_t  decision_summary_kind;
  logic [6:0]     decision_counts;
  logic           carried;
  logic           verdict_awaited;
  logic           summary_drop;
  logic           back_miss_wants_verdict;
  logic           back_server_reply;
  logic           back_server_synack;
  logic           decide_forward;
  logic           decide_splice;
  logic           decide_hold;
  logic           want_summary;
  logic           send_summary;
  logic           segment_free;
  logic           await_verdict;
  segment_kind_t  summary_kind;
  logic           count_bridged, count_spliced, count_consumed, count_error, count_runt, count_unchecked;
  logic           count_icmp;
  logic           descriptor_valid, descriptor_ready;
  logic           icmp_decidable;
  logic           icmp_rewritable;
  logic           back_is_icmp;
  logic           bad_forwarded;

  // Close record: the close update of one FIN or RST hit, from its decision to its response
  logic                close_pending;
  logic                close_outstanding;
  logic                close_decided;
  logic                close_wanted;
  logic                close_drop;
  logic                close_first;
  logic                close_issue;
  logic                close_error;
  logic                close_error_late;
  logic                frame_waiting;
  splice_op_t          close_op;
  logic [BUCKET_W-1:0] close_bucket;
  logic [TAG_W-1:0]    close_tag;
  logic                close_held;
  logic [31:0]         summary_client_address, summary_server_address;
  logic [15:0]         summary_client_port, summary_server_port;
  logic                summary_tuple_copy;

  assign front_ipv6 = IPV6_ENABLE && front_ipv6_parsed;
  assign back_ipv6 = IPV6_ENABLE && back_ipv6_parsed;
  assign lookup_pending = back_lookup_issued && !back_lookup_done;
  assign end_known = back_ended && back_checksum_done;
  assign segment_good = back_good && back_checksum_ok;
  assign reopen_candidate = !SERVER && back_pure_ack;
  assign synack = SERVER && back_synack;
  assign deferred_good = end_known && segment_good;
  assign segment_free = !summary_filling && (!segment_valid || segment_ready);
  // An ICMP error's header sits where a segment's TCP header would, and the quoted TCP header
  // follows its 8 bytes and the quoted IPv4 header. A client port rewrites the quoted sequence
  // number, a server port the quoted acknowledgment number of a segment with ACK set.
  assign back_is_icmp = back_kind == KIND_ICMP;

  // Rewrite positions are the word indices at which the parser meets the fields, taken as the
  // words pass, so no position is added up from the header lengths. An ICMP error whose quote ends
  // before the TCP checksum has its own checksum patched, at the position kept in tcp_start.
  assign rewrite_checksum_word = !back_is_icmp || back_checksum_quoted ? checksum_word_at : tcp_start;

`ifndef SYNTHESIS
  // The registered rewrite positions must have settled by the time a rewrite is decided.
  logic [6:0] segment_start_now, quoted_start_now, field_word_now, checksum_word_now;

  always_comb begin
    segment_start_now = 7'd7 + 7'(back_vlan_valid) * 7'd2
                        + (back_ipv6 ? 7'd20 + 7'(back_extension_units) * 7'd4 : 7'(back_ihl) * 7'd2);
    quoted_start_now = segment_start_now + 7'd4 + (back_ipv6 ? 7'd20 : 7'(back_quote_ihl) * 7'd2);
    if (back_kind != KIND_ICMP) begin
      field_word_now = segment_start_now + (SERVER ? 7'd2 : 7'd4);
      checksum_word_now = segment_start_now + 7'd8;
    end else begin
      field_word_now = quoted_start_now + (SERVER ? 7'd4 : 7'd2);
      checksum_word_now = back_checksum_quoted ? quoted_start_now + 7'd8 : segment_start_now + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && carried && decision_splice && (rewrite_field_word != field_word_now || rewrite_checksum_word != checksum_word_now))
      $error("port_parser: rewrite decided before its positions settled");
  end
`endif
  assign icmp_decidable = back_quote_done || back_ended;
  assign icmp_rewritable = SERVER ? back_flags_quoted && (back_flags & TCP_ACK) != 8'd0 : back_sequence_quoted;

  // A waiting close update gives way to the lookups of later frames, so it costs them no lookup
  // time while the port has a backlog. It goes first only when no frame waits for a lookup, or
  // when the next lookup has the same bucket and tag, so a later segment of the same flow sees
  // the close bits of the update that waits.
  //
  // The bucket and tag compare is registered. It is used only from the cycle after the hash is
  // done (back_hash_ready), and only while a close update waits, whose bucket and tag are fixed,
  // so it always compares the settled values (simulation assertion below).
  logic close_match;

  always_ff @(posedge clk) begin
    close_match <= close_pending && tuple_bucket == close_bucket && tuple_tag == close_tag;
  end

  assign frame_waiting = front_ready || (back_valid && !back_lookup_issued);
  assign close_first = close_pending && close_match && back_valid && back_hash_ready && !back_lookup_issued;

  // A lookup waits for the registered compare only while a close update waits.
  logic lookup_hash_ok;

  assign lookup_hash_ok = back_tuple_loaded && request_tuple_back && (back_hash_ready || (back_hash_done && !close_pending));

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && close_pending && back_valid && back_hash_ready
        && close_match != (tuple_bucket == close_bucket && tuple_tag == close_tag))
      $error("port_parser: close update compared with an unsettled bucket or tag");
  end
`endif

  // The issue condition is registered so that close_pending is cleared from flip-flops alone, which
  // costs a waiting update one cycle. It stays exclusive with a lookup issue: a lookup one cycle
  // after the condition held needs a frame that was already waiting, which the condition only
  // allows with close_first, and close_first still blocks that lookup (simulation assertion below).
  logic close_clear;

  always_ff @(posedge clk) begin
    close_clear <= !close_outstanding && !lookup_pending && (!frame_waiting || close_first);
    if (reset) close_clear <= 1'b0;
  end

  assign close_issue = close_pending && close_clear && request_tuple_close;

  // A FIN or RST hit wants its close update once its end is good. Only one close update waits,
  // so one wanted while another waits or is outstanding is lost and counted as a segment drop.
  // The only decision carried out without `decision` is a reopen candidate's, a pure ACK.
  assign close_decided = decision && decision_close;
  assign close_wanted = (close_decided || close_armed) && end_known && segment_good;
  assign close_drop = close_wanted && (close_pending || close_outstanding);
  assign close_error = splice_response_valid && close_outstanding && splice_response.status == STATUS_ERROR;

  // Lookup issue
  always_comb begin
    issue_lookup = back_valid && back_kind == KIND_ICMP && icmp_decidable && icmp_rewritable && lookup_hash_ok
                   && !back_lookup_issued && !back_oversize && !close_first && !close_outstanding;
    issue_op = OP_LOOKUP;
    if (back_valid && back_kind == KIND_TCP && back_flags_known && !back_malformed && lookup_hash_ok
        && !back_lookup_issued && !back_oversize && !(back_ended && !back_header_complete)
        && !close_first && !close_outstanding) begin
      unique case (back_class)
        CLASS_LOOKUP, CLASS_CLOSE: issue_lookup = 1'b1;
        CLASS_SERVER_SYN: begin
          issue_lookup = deferred_good && back_header_complete;
          issue_op = OP_INSERT;
        end
        default: ;
      endcase
    end
  end

  // Lookup answer of a TCP segment. A server SYN's insert answer is bridged whatever it is.
  answer_t answer;

  always_comb begin
    answer = '0;
    if (splice_response.status == STATUS_ERROR || back_class == CLASS_SERVER_SYN) begin
      answer.bridge = 1'b1;
      answer.error = splice_response.status == STATUS_ERROR;
    end else if (splice_response.status == STATUS_HIT) begin
      if (reopen_candidate && splice_response.close == 2'b11) answer.reopen = 1'b1;
      else if (synack) answer.synack = 1'b1;
      else answer.splice = 1'b1;
    end else if (!SERVER || back_server_reply) begin
      answer.consume = 1'b1;
    end else begin
      answer.bridge = 1'b1;
    end
  end

  // Flag classes of a miss, registered behind the flags. They are read only once the lookup is
  // answered, at least three cycles after the flags are in.
  always_ff @(posedge clk) begin
    back_miss_wants_verdict <= segment_wants_verdict(SEGMENT_CLIENT_MISS, back_flags, back_payload_length);
    back_server_reply <= (back_flags & (TCP_SYN | TCP_ACK)) == (TCP_SYN | TCP_ACK) || (back_flags & TCP_RST) != 8'd0;
    back_server_synack <= (back_flags & TCP_SYN) != 8'd0;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && back_valid && back_tcp_ready
        && !(back_kind == KIND_TCP && back_flags_known && !back_malformed && back_header_complete && back_hash_complete))
      $error("port_parser: TCP segment taken as ready before its header and hash");
    if (!reset && back_valid && back_lookup_done
        && (back_miss_wants_verdict != segment_wants_verdict(SEGMENT_CLIENT_MISS, back_flags, back_payload_length)
            || back_server_reply != ((back_flags & (TCP_SYN | TCP_ACK)) == (TCP_SYN | TCP_ACK) || (back_flags & TCP_RST) != 8'd0)))
      $error("port_parser: flag classes read before they settled");
  end
`endif

  // Action of the back frame, per the classification tables. The cases are exclusive, so each
  // output is a plain sum of them. Whether the summary channel has room is left to the cycle that
  // carries the decision out (below): a summary that waits for a verdict is sent then if there is
  // room and tried again otherwise, and a reopen candidate without room is spliced instead.
  logic case_runt, case_unchecked, case_icmp_bridge, case_icmp_answered, case_bridge, case_verdict;
  logic case_no_flags, case_malformed, case_client_syn, case_server_syn_bad;
  logic tcp_open, tcp_answered;
  logic case_answer_bridge, case_answer_splice, case_answer_reopen, case_answer_synack, case_answer_consume;
  logic hit_held, splice_now, icmp_hit;

  always_comb begin
    case_runt = back_kind == KIND_RUNT;
    case_unchecked = back_kind == KIND_UNCHECKED || (!SERVER && back_kind == KIND_TCP && back_oversize);
    case_icmp_bridge = back_kind == KIND_ICMP && !back_oversize && icmp_decidable && !icmp_rewritable;
    case_icmp_answered = back_kind == KIND_ICMP && !back_oversize && icmp_decidable && icmp_rewritable && back_lookup_done;
    case_bridge = back_kind == KIND_BRIDGE || (back_oversize && (back_kind == KIND_ICMP || (SERVER && back_kind == KIND_TCP)));
    case_verdict = back_kind == KIND_TCP && !back_oversize && back_waiting_verdict && back_verdict_received;
    case_no_flags = back_kind == KIND_TCP && !back_oversize && !back_waiting_verdict && !back_flags_known && back_ended;
    case_malformed = back_kind == KIND_TCP && !back_oversize && !back_waiting_verdict && back_flags_known
                     && (back_malformed || (back_ended && !back_header_complete));

    tcp_open = back_tcp_ready && !back_oversize && !back_waiting_verdict;
    case_client_syn = tcp_open && back_class == CLASS_CLIENT_SYN && end_known;
    case_server_syn_bad = tcp_open && back_class == CLASS_SERVER_SYN && end_known && !segment_good;

    // A server SYN is looked up only with a good end, and a client SYN never.
    tcp_answered = tcp_open && back_lookup_done;
    case_answer_bridge = tcp_answered && back_answer.bridge;
    case_answer_splice = tcp_answered && back_answer.splice;
    case_answer_reopen = tcp_answered && back_answer.reopen && end_known;
    case_answer_synack = tcp_answered && back_answer.synack && end_known;
    case_answer_consume = tcp_answered && back_answer.consume && end_known;

    // While the link holds data, a good hit goes to the link controller for its verdict.
    hit_held = !SERVER && link_holds_data;
    splice_now = (case_answer_splice && (!hit_held || (end_known && !segment_good)))
                 || (case_answer_reopen && !segment_good);
    icmp_hit = back_status == STATUS_HIT;
  end

  assign decide_ready = back_valid && !descriptor_valid && !lookup_pending && !planned && !summary_filling;

  always_comb begin
    decide = decide_ready && (case_runt || case_unchecked || case_icmp_bridge || case_icmp_answered || case_bridge
                              || case_verdict || case_no_flags || case_malformed || case_client_syn
                              || case_server_syn_bad || case_answer_bridge || splice_now || case_answer_synack
                              || (case_answer_consume && !(segment_good && back_miss_wants_verdict && !SERVER)));
    await_verdict = decide_ready && ((case_answer_splice && hit_held && end_known && segment_good)
                                     || (!SERVER && case_answer_consume && segment_good && back_miss_wants_verdict));
    reopen_verdict = decide_ready && case_answer_reopen && segment_good;
    want_summary = decide_ready && segment_good && (case_client_syn || case_answer_synack
                                                    || (case_answer_consume && !(back_miss_wants_verdict && !SERVER)));

    // A frame that is not forwarded is read out of the buffer and thrown away, as it arrives if it
    // is dropped unchecked TCP, since a frame over the oversize limit may be longer than the buffer.
    decide_forward = (case_unchecked && back_pass_unchecked) || case_icmp_bridge || case_icmp_answered || case_bridge
                     || (case_verdict && (back_verdict_forward || back_verdict_hold)) || case_no_flags || case_malformed
                     || case_server_syn_bad || case_answer_bridge || splice_now || case_answer_reopen;
    decide_splice = (case_icmp_answered && icmp_hit) || (case_verdict && back_verdict_forward) || splice_now
                    || case_answer_reopen;
    decide_hold = case_verdict && back_verdict_hold;

    count_runt = case_runt;
    count_unchecked = case_unchecked;
    count_icmp = case_icmp_answered && icmp_hit;
    count_error = (case_icmp_answered && back_status == STATUS_ERROR) || (case_answer_bridge && back_answer.error);
    count_bridged = (case_unchecked && back_pass_unchecked) || case_icmp_bridge || (case_icmp_answered && !icmp_hit)
                    || case_bridge || case_no_flags || case_malformed || case_server_syn_bad || case_answer_bridge;
    count_spliced = decide_splice;
    count_consumed = (case_verdict && !back_verdict_forward) || case_client_syn || case_answer_synack
                     || case_answer_consume;

    summary_kind = SEGMENT_CLIENT_MISS;
    if (case_client_syn) summary_kind = SEGMENT_CLIENT_SYN;
    if (case_answer_synack) summary_kind = SEGMENT_SERVER_SYNACK_HIT;
    if (case_answer_splice) summary_kind = SEGMENT_CLIENT_HIT;
    if (case_answer_reopen) summary_kind = SEGMENT_CLIENT_REOPEN;
    if (SERVER && case_answer_consume) summary_kind = back_server_synack ? SEGMENT_SERVER_SYNACK : SEGMENT_SERVER_RST;
  end

  // The decision is taken from registers into registers and carried out in the next cycle, where
  // only the room in the summary channel is added, so the wide enables of the descriptor, the
  // summary and the back record hang on a few flip-flops. The back record stays valid, and
  // nothing that the decision read can change, until it is carried out: no decision is taken
  // while one is carried out, the descriptor and the summary register are filled only by it, and
  // a frame decided without its lookup can no longer issue one (simulation assertion below).
  always_ff @(posedge clk) begin
    planned <= decide || await_verdict || reopen_verdict;
    decision <= decide;
    decision_forward <= decide_forward;
    decision_splice <= decide_splice;
    decision_hold <= decide_hold;
    decision_rewrite <= decide_splice && (back_is_icmp || SERVER || (back_flags & TCP_ACK) != 8'd0);
    decision_close <= decide_splice && back_kind == KIND_TCP && back_class == CLASS_CLOSE;
    summary_wanted <= want_summary;
    summary_awaited <= await_verdict;
    summary_reopen <= reopen_verdict;
    decision_summary_kind <= summary_kind;
    decision_counts <= {count_icmp, count_unchecked, count_runt, count_error, count_consumed, count_spliced,
                        count_bridged};
    if (reset) begin
      planned <= 1'b0;
      decision <= 1'b0;
      summary_wanted <= 1'b0;
      summary_awaited <= 1'b0;
      summary_reopen <= 1'b0;
    end
  end

  assign carried = decision || (summary_reopen && !segment_free);
  assign verdict_awaited = (summary_awaited || summary_reopen) && segment_free;
  assign send_summary = (summary_wanted || summary_awaited || summary_reopen) && segment_free;
  assign summary_drop = (summary_wanted || summary_reopen) && !segment_free;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && planned && (!back_valid || descriptor_valid || lookup_pending || issue_lookup))
      $error("port_parser: decided frame changed before its decision was carried out");
  end
`endif

  // The borrows of the two length subtractions flag a total length shorter than the headers.
  assign payload_length = {1'b0, tcp_length[15:0]} - {11'd0, rx_word.data[15:12], 2'd0};

  // Back record
  always_ff @(posedge clk) begin
    if (handoff) begin
      back_valid <= 1'b1;
      back_kind <= front_kind;
      back_pass_unchecked <= front_pass_unchecked;
      back_quote_ihl <= front_quote_ihl;
      back_quote_done <= 1'b0;
      back_sequence_quoted <= 1'b0;
      back_flags_quoted <= 1'b0;
      back_checksum_quoted <= 1'b0;
      back_vlan_valid <= front_vlan_valid;
      back_ihl <= front_ihl;
      back_ipv6_parsed <= front_ipv6_parsed;
      back_extension_units <= extension_units;
      tcp_start <= front_tcp_start;
      back_ended <= front_ended;
      back_good <= 1'b0;
      back_ip_complete <= 1'b0;
      back_flags_known <= 1'b0;
      back_header_complete <= 1'b0;
      back_checksum_done <= 1'b0;
      back_oversize <= 1'b0;
      back_crc <= 32'hFFFF_FFFF;
      back_hash_done <= 1'b0;
      back_tuple_loaded <= 1'b0;
      back_lookup_issued <= 1'b0;
      back_lookup_done <= 1'b0;
      back_waiting_verdict <= 1'b0;
      back_verdict_received <= 1'b0;
    end

    // Tuple load, and the hash a cycle behind it. An IPv6 load reads the address RAMs four times
    // over and loads the same words again.
    back_crc_word_valid <= 1'b0;
    summary_tuple_copy <= 1'b0;
    if (tuple_load) begin
      if (!tuple_load_index[4]) begin
        unique case (tuple_load_index[1:0])
          2'd0: back_client_address[31:16] <= address_load_data;
          2'd1: back_client_address[15:0] <= address_load_data;
          2'd2: back_server_address[31:16] <= address_load_data;
          2'd3: back_server_address[15:0] <= address_load_data;
        endcase
      end else if (!tuple_load_index[0]) begin
        back_client_port <= port_load_data;
      end else begin
        back_server_port <= port_load_data;
      end
      back_crc_word <= tuple_load_index[4] ? port_load_data : hash_address_data;
      back_crc_word_valid <= tuple_load_hash;
      back_crc_last <= tuple_load_last;
      if (tuple_load_hash && tuple_load_last) begin
        back_tuple_loaded <= 1'b1;
        summary_tuple_copy <= 1'b1;
      end
    end

    // The summary keeps the back frame's tuple, taken from the request registers as its load ends,
    // since a close update may reload them before the summary is sent.
    if (summary_tuple_copy) begin
      summary_client_address <= back_client_address;
      summary_server_address <= back_server_address;
      summary_client_port <= back_client_port;
      summary_server_port <= back_server_port;
    end
    if (back_valid && back_crc_word_valid) begin
      back_crc <= hash_next;
      if (back_crc_last) back_hash_done <= 1'b1;
    end
    back_hash_ready <= back_valid && back_hash_done && !handoff;

    // Fields after the tuple, written while the frame streams in
    if (take && in_back) begin
      if (parse_state == PARSE_TCP) begin
        if (header_word == 5'd3) back_sequence_quoted <= word_quoted;
        if (header_word == 5'd6) begin
          back_flags_known <= 1'b1;
          back_flags_quoted <= word_quoted;
        end
        if (header_word == 5'd8) begin
          back_checksum_quoted <= word_quoted;
          back_quote_done <= 1'b1;
        end
        if (header_word == 5'd9) back_header_complete <= back_data_offset == 4'd5 && !(rx_word.eof && rx_word.odd);
      end
      if (parse_state == PARSE_OPTIONS && header_word == options_last_word)
        back_header_complete <= !(rx_word.eof && rx_word.odd);
      if (rx_word.eof) begin
        back_ended <= 1'b1;
        back_good <= rx_word.good;
        back_ip_complete <= (in_segment || parse_state == PARSE_TCP) && (rx_word.odd ? !ip_remaining_at_least[2] : !ip_remaining_at_least[3]);
      end
      if (back_valid && word_at_held_max) back_oversize <= 1'b1;
    end

    if (checksum_check_valid[1]) begin
      back_checksum_done <= 1'b1;
      back_checksum_ok <= checksum_check_ok && back_ip_complete;
    end

    // Lookup
    if (issue_lookup) back_lookup_issued <= 1'b1;
    if (splice_response_valid && lookup_pending && !close_outstanding) begin
      back_lookup_done <= 1'b1;
      back_status <= splice_response.status;
      back_offset <= splice_response.offset;
      back_answer <= answer;
    end
    back_tcp_ready <= back_valid && !handoff && back_kind == KIND_TCP && back_flags_known && !back_malformed
                      && back_header_complete && back_hash_complete;

    // Verdict on a reopen
    if (verdict_awaited) back_waiting_verdict <= 1'b1;
    if (verdict_valid && back_waiting_verdict && !back_verdict_received) begin
      back_verdict_received <= 1'b1;
      back_verdict_forward <= verdict_forward;
      back_verdict_hold <= verdict_hold;
    end

    if (carried) back_valid <= 1'b0;

    if (reset) begin
      back_valid <= 1'b0;
      back_hash_done <= 1'b0;
      back_hash_ready <= 1'b0;
      back_tcp_ready <= 1'b0;
      summary_tuple_copy <= 1'b0;
      back_crc_word_valid <= 1'b0;
      back_lookup_issued <= 1'b0;
      back_lookup_done <= 1'b0;
      back_waiting_verdict <= 1'b0;
      back_checksum_done <= 1'b0;
    end
  end

  // Close record, its fields taken from the back record, which holds an armed segment until its
  // end is known
  always_ff @(posedge clk) begin
    if (close_decided && !end_known) close_armed <= 1'b1;
    if (close_armed && end_known) close_armed <= 1'b0;

    if (close_wanted && !close_drop) close_pending <= 1'b1;

    // The fields follow the back record while the close record is free, so their enable is two
    // flip-flops rather than the decision. A close update wanted while the record is taken is
    // dropped and needs no fields.
    if (!close_pending && !close_outstanding) begin
      close_op <= (back_flags & TCP_RST) != 8'd0 ? OP_LOOKUP_RST : OP_LOOKUP_FIN;
      close_bucket <= tuple_bucket;
      close_tag <= tuple_tag;
      close_slot <= tuple_back_slot;
    end

    if (close_issue) begin
      close_pending <= 1'b0;
      close_outstanding <= 1'b1;
    end
    if (splice_response_valid && close_outstanding) close_outstanding <= 1'b0;

    if (reset) begin
      close_armed <= 1'b0;
      close_pending <= 1'b0;
      close_outstanding <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && close_issue && (issue_lookup || close_outstanding || lookup_pending))
      $error("port_parser: close update issued with a lookup or another update");
  end
`endif

  // Request tuple. The back frame's load at its handoff leaves its tuple in the request registers
  // for its lookup. A waiting close update reloads them from its slot once the back frame's
  // lookup has been taken by the channel, or at once when it goes first, and the back frame's
  // tuple is loaded again afterwards if its lookup is still to come. The registers change only
  // while the channel holds no request from them, so a handoff waits for the channel too, and
  // for a close update that may go, from its registered condition alone.
  logic request_free, reload_close, reload_back;

  assign close_held = close_pending || close_outstanding;
  assign request_busy = (close_pending && close_clear) || splice_request_valid;
  assign request_tuple_back = request_tuple_valid && request_tuple_slot == tuple_back_slot;
  assign request_tuple_close = request_tuple_valid && request_tuple_slot == close_slot;
  assign request_free = !splice_request_valid && !request_loading && !handoff;
  assign reload_close = close_pending && !request_tuple_close && (close_first || !back_valid || back_lookup_issued);
  assign reload_back = back_valid && back_tuple_loaded && !back_lookup_issued && !request_tuple_back && !close_first;
  assign reload_start = request_free && (reload_close || reload_back);
  assign reload_slot = reload_close ? close_slot : tuple_back_slot;

  always_ff @(posedge clk) begin
    if (tuple_load) begin
      request_loading <= !tuple_load_last;
      request_load_hash <= tuple_load_hash;
      request_load_ipv6 <= tuple_load_ipv6;
      request_load_slot <= tuple_load_slot;
      request_load_index <= tuple_load_index[1:0] == 2'd3 && !tuple_load_index[4] && !(tuple_load_hash && tuple_load_ipv6)
                            ? 5'd16 : tuple_load_index + 5'd1;
      request_tuple_valid <= tuple_load_last;
      request_tuple_slot <= tuple_load_slot;
    end else if (reload_start) begin
      request_loading <= 1'b1;
      request_load_hash <= 1'b0;
      request_load_ipv6 <= slot_ipv6[reload_slot];
      request_load_slot <= reload_slot;
      request_load_index <= 5'd0;
      request_tuple_valid <= 1'b0;
    end

    // Slots: the front frame's becomes the back frame's, and the front frame takes the slot that
    // neither the back frame nor a waiting close update keeps.
    if (handoff) begin
      tuple_back_slot <= tuple_front_slot;
      tuple_front_slot <= close_held && close_slot == tuple_back_slot ? 2'd3 - tuple_front_slot - tuple_back_slot
                                                                       : tuple_back_slot;
      slot_ipv6[tuple_front_slot] <= front_ipv6;
    end

    if (reset) begin
      request_loading <= 1'b0;
      request_tuple_valid <= 1'b0;
      tuple_front_slot <= 2'd0;
      tuple_back_slot <= 2'd1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && (tuple_front_slot == tuple_back_slot || tuple_front_slot == 2'd3 || tuple_back_slot == 2'd3
                   || (close_held && (close_slot == tuple_front_slot || close_slot == 2'd3))))
      $error("port_parser: tuple slots overlap");
  end
`endif

  // Dual-stack tuple
  if (IPV6_ENABLE) begin : g_ipv6_tuple
    // Upper words of both addresses, six each, in the slots of the low words and loaded into the
    // request registers with them: words 0 to 3 of each address in a RAM of its own, and words 4
    // and 5 of both in a third, read as the load's words 0 to 3.
    logic [15:0] client_upper_words [16], server_upper_words [16], upper_tail_words [16];
    logic        upper_write, upper_client;
    logic [2:0]  upper_index;
    logic        client_upper_write, server_upper_write, upper_tail_write;
    logic [2:0]  upper_write_index;
    logic [15:0] client_upper_data, server_upper_data, upper_tail_data;
    logic        upper_clear;

    always_comb begin
      upper_write = parse_state == PARSE_IPV6 && !front_stacked
                    && (word_in(header_word, 4, 9) || word_in(header_word, 12, 17));
      upper_client = word_in(header_word, 0, 9) != source_is_server;
      upper_index = {!header_word[2], header_word[1:0]};  // less 4 or 12
    end

    // The words are written a cycle after their take, from the taken word's register, which keeps
    // the take off the RAMs' write enables. The last upper word is taken at least four words
    // before the front record's span ends, so the write always lands in the front frame's slot.
    always_ff @(posedge clk) begin
      client_upper_write <= take && upper_write && upper_client && !upper_index[2];
      server_upper_write <= take && upper_write && !upper_client && !upper_index[2];
      upper_tail_write <= take && upper_write && upper_index[2];
      upper_write_index <= {!upper_client, upper_index[1:0]};
      if (reset) begin
        client_upper_write <= 1'b0;
        server_upper_write <= 1'b0;
        upper_tail_write <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (client_upper_write) client_upper_words[{tuple_front_slot, upper_write_index[1:0]}] <= taken_word;
      if (server_upper_write) server_upper_words[{tuple_front_slot, upper_write_index[1:0]}] <= taken_word;
      if (upper_tail_write) upper_tail_words[{tuple_front_slot, upper_write_index[2], upper_write_index[0]}] <= taken_word;
    end

    assign client_upper_data = client_upper_words[{tuple_load_slot, tuple_load_index[1:0]}];
    assign server_upper_data = server_upper_words[{tuple_load_slot, tuple_load_index[1:0]}];
    assign upper_tail_data = upper_tail_words[{tuple_load_slot, tuple_load_index[1:0]}];

    // An IPv4 tuple's upper words are cleared by the flip-flops' synchronous reset, at the handoff
    // or in a reload's first cycle, so the words load straight from LUT RAM with no select in front
    // of them. Upper words load only in a load's later cycles, never in a handoff cycle, which
    // keeps the handoff off their enables. A handoff that stops a reload may write one stray upper
    // word, which its own load then clears or writes over.
    assign upper_clear = (handoff && !front_ipv6)
                         || (request_loading && !request_load_hash && !request_load_ipv6 && request_load_index == 5'd0);

    always_ff @(posedge clk) begin
      if (upper_clear) begin
        back_client_upper <= '0;
        back_server_upper <= '0;
      end else if (request_loading && request_load_ipv6 && !request_load_index[4]) begin
        for (int i = 0; i < 4; i++) begin
          if (request_load_index[1:0] == 2'(i)) begin
            back_client_upper[80 - 16 * i +: 16] <= client_upper_data;
            back_server_upper[80 - 16 * i +: 16] <= server_upper_data;
          end
        end
        unique case (request_load_index[1:0])
          2'd0: back_client_upper[16 +: 16] <= upper_tail_data;
          2'd1: back_client_upper[0 +: 16] <= upper_tail_data;
          2'd2: back_server_upper[16 +: 16] <= upper_tail_data;
          2'd3: back_server_upper[0 +: 16] <= upper_tail_data;
        endcase
      end
      if (summary_tuple_copy) begin
        summary_client_upper <= back_client_upper;
        summary_server_upper <= back_server_upper;
      end
    end

    // Address words for the hash, 0 to 15 of an IPv6 tuple and 4 to 7 of an IPv4 one in the
    // canonical order, for the front frame alone. They are written a cycle after their take, like
    // the upper words. The back frame's hash reads word n in the nth cycle after its handoff, and the
    // next frame, taken no earlier than the cycle after, writes its first address word twelve
    // words after its start, so a segment's word is always read before it is written again
    // (simulation assertion below). A frame decided before its hash ends no longer needs it.
    logic [15:0] hash_address_words [16];
    logic        hash_address_write;
    logic [3:0]  hash_address_index;

    always_ff @(posedge clk) begin
      hash_address_write <= take && ((parse_state == PARSE_IPV6 && word_in(header_word, 4, 19))
                                     || (tuple_write && !tuple_write_index[2]));
      if (parse_state == PARSE_IPV6)
        hash_address_index <= {word_in(header_word, 0, 11) == source_is_server, header_word[2:0] ^ 3'd4};
      else
        hash_address_index <= {2'b01, tuple_write_index[1:0]};
      if (reset) hash_address_write <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (hash_address_write) hash_address_words[hash_address_index] <= taken_word;
    end

    assign hash_address_data = hash_address_words[tuple_load_index[3:0]];

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (!reset && hash_address_write && tuple_load && tuple_load_hash && !tuple_load_index[4]
          && back_valid && (back_kind == KIND_TCP || back_kind == KIND_ICMP)
          && hash_address_index > tuple_load_index[3:0] && (tuple_load_ipv6 || hash_address_index[3:2] == 2'b01))
        $error("port_parser: hash address word written before the back frame's hash read it");
    end
`endif
  end else begin : g_ipv4_tuple
    assign back_client_upper = '0;
    assign back_server_upper = '0;
    assign summary_client_upper = '0;
    assign summary_server_upper = '0;
    assign hash_address_data = address_load_data;
  end

  // Splice request, its fields held in the back or close record until the response
  splice_op_t request_op;
  logic       request_close;

  always_ff @(posedge clk) begin
    if (splice_request_valid && splice_request_ready) splice_request_valid <= 1'b0;
    if (issue_lookup || close_issue) begin
      splice_request_valid <= 1'b1;
      request_op <= close_issue ? close_op : issue_op;
      request_close <= close_issue;
    end
    if (reset) splice_request_valid <= 1'b0;
  end

  always_comb begin
    splice_request = '{op: request_op, from_server: SERVER,
                       bucket: request_close ? close_bucket : tuple_bucket, tag: request_close ? close_tag : tuple_tag,
                       tuple: '{client_addr: {back_client_upper, back_client_address},
                                server_addr: {back_server_upper, back_server_address},
                                client_port: back_client_port, server_port: back_server_port},
                       offset: 32'd0};
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && splice_request_valid && (tuple_load || !request_tuple_valid || request_tuple_slot != (request_close ? close_slot : tuple_back_slot)))
      $error("port_parser: request tuple changed while the channel holds its request");
  end
`endif

  // Segment summary. The words kept in LUT RAM are copied one a cycle from the back frame's slot.
  // The copy starts ahead, once a segment's window is in and the summary register is free, so a
  // summary usually leaves in the cycle it is sent. Otherwise the copy follows the send, and the
  // slot stays unwritten until the next frame's own words arrive, at least two cycles behind it.
  assign summary_filling = fill_active && fill_sent;
  assign fill_start = back_valid && back_kind == KIND_TCP && back_quote_done && !prefilled && !fill_active
                      && !segment_valid && !send_summary;

  always_ff @(posedge clk) begin
    if (segment_valid && segment_ready) segment_valid <= 1'b0;

    if (fill_start) begin
      fill_active <= 1'b1;
      fill_sent <= 1'b0;
      fill_slot <= !front_slot;
      fill_word <= 3'd0;
    end

    if (send_summary) begin
      if (prefilled) begin
        segment_valid <= 1'b1;
      end else if (fill_active) begin
        fill_sent <= 1'b1;
      end else begin
        fill_active <= 1'b1;
        fill_sent <= 1'b1;
        fill_slot <= !front_slot;
        fill_word <= 3'd0;
      end
      segment.kind <= decision_summary_kind;
      segment.vlan_valid <= back_vlan_valid;
      segment.ipv6 <= back_ipv6;
      segment.tuple <= '{client_addr: {summary_client_upper, summary_client_address},
                         server_addr: {summary_server_upper, summary_server_address},
                         client_port: summary_client_port, server_port: summary_server_port};
      segment.sequence_number <= back_sequence;
      segment.acknowledgment_number <= back_acknowledgment;
      segment.flags <= back_flags;
      segment.mss_valid <= mss_valid && (back_flags & TCP_SYN) != 8'd0;
      segment.mss <= mss;
      segment.payload_length <= back_payload_length;
      segment.tcp_offset <= 7'({tcp_start, 1'b0});
      segment.tcp_offset_overflow <= IPV6_ENABLE && tcp_start[6];
      segment.payload_offset <= 8'({tcp_start, 1'b0}) + {2'd0, back_data_offset, 2'd0};
      segment.bucket <= tuple_bucket;
      segment.tag <= tuple_tag;
      segment.tuple_hash <= tuple_hash;
      segment.offset <= back_offset;
    end

    if (fill_active) begin
      fill_word <= fill_word + 3'd1;
      unique case (fill_word)
        3'd0: segment.destination_mac[47:32] <= summary_read_data;
        3'd1: segment.destination_mac[31:16] <= summary_read_data;
        3'd2: segment.destination_mac[15:0] <= summary_read_data;
        3'd3: segment.source_mac[47:32] <= summary_read_data;
        3'd4: segment.source_mac[31:16] <= summary_read_data;
        3'd5: segment.source_mac[15:0] <= summary_read_data;
        3'd6: segment.vlan_tci <= (fill_sent ? segment.vlan_valid : back_vlan_valid) ? summary_read_data : 16'd0;
        3'd7: begin
          segment.window <= summary_read_data;
          fill_active <= 1'b0;
          if (fill_sent || send_summary) segment_valid <= 1'b1;
          else prefilled <= 1'b1;
        end
      endcase
    end

    // A copy ahead for a frame that leaves without its summary is dropped with the frame.
    if (handoff) begin
      prefilled <= 1'b0;
      if (!fill_sent) fill_active <= 1'b0;
    end

    if (reset) begin
      segment_valid <= 1'b0;
      fill_active <= 1'b0;
      prefilled <= 1'b0;
    end
  end

  // Egress descriptor
  logic        descriptor_sink;
  logic        descriptor_rewrite;
  logic        descriptor_hold;
  logic [31:0] descriptor_offset;
  logic [31:0] descriptor_field;
  logic [15:0] descriptor_checksum;
  logic [6:0]  descriptor_field_word;
  logic [6:0]  descriptor_checksum_word;

  always_ff @(posedge clk) begin
    if (descriptor_valid && descriptor_ready) descriptor_valid <= 1'b0;
    if (carried) begin
      descriptor_valid <= 1'b1;
      descriptor_sink <= !decision_forward;
      descriptor_rewrite <= decision_rewrite;
      descriptor_hold <= decision_hold;
      descriptor_offset <= back_offset;
      descriptor_field <= back_field;
      descriptor_checksum <= back_is_icmp && !back_checksum_quoted ? summary_read_data : back_tcp_checksum;
      descriptor_field_word <= rewrite_field_word;
      descriptor_checksum_word <= rewrite_checksum_word;
    end
    if (reset) descriptor_valid <= 1'b0;
  end

`ifndef SYNTHESIS
  // The rewrite reads the offset, old field and old checksum in its load cycle and the next one.
  logic descriptor_taken;

  always_ff @(posedge clk) begin
    descriptor_taken <= descriptor_valid && descriptor_ready && !reset;
    if (!reset && carried && ((descriptor_valid && descriptor_ready) || descriptor_taken))
      $error("port_parser: descriptor filled again while the rewrite reads it");
    if (!reset && carried && decision_rewrite && back_field != (SERVER == back_is_icmp ? back_acknowledgment : back_sequence))
      $error("port_parser: rewritten field taken from the wrong header word");
  end
`endif

  parser_egress egress (
    .clk, .reset(egress_reset),
    .descriptor_valid, .descriptor_ready,
    .descriptor_sink,
    .descriptor_rewrite, .descriptor_hold, .descriptor_subtract(SERVER), .descriptor_offset,
    .descriptor_field, .descriptor_checksum,
    .descriptor_field_word, .descriptor_checksum_word,
    .write_pointer, .read_pointer,
    .buffer_read_enable, .buffer_read_address, .buffer_read_data,
    .forward_valid, .forward_ready, .forward_word,
    .hold_valid, .hold_ready, .hold_word,
    .bad_forwarded
  );

  // Counter events
  logic [7:0] decision_events;

  // A close update error that meets a decision's error in one cycle is counted a cycle later.
  always_ff @(posedge clk) begin
    decision_events <= {carried && decision_counts[6], carried && decision_counts[5], carried && decision_counts[4],
                        (carried && decision_counts[3]) || close_error || close_error_late,
                        summary_drop || close_drop,
                        carried && decision_counts[2], carried && decision_counts[1], carried && decision_counts[0]};
    close_error_late <= close_error && carried && decision_counts[3];
    if (reset) begin
      decision_events <= '0;
      close_error_late <= 1'b0;
    end
  end

  assign events = {decision_events[7:3], bad_forwarded, decision_events[2:0]};
endmodule
