// Link controller and hold manager together: held data, its replay, and a replaying context that
// fails its check
#include <verilated.h>

#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vlinkhold_unit_top.h"
#include "frames.h"
#include "hold_buffer.h"
#include "hold_sram.h"
#include "ipv6_segment_check.h"
#include "reference.h"

namespace {

#ifdef DUAL_STACK
constexpr bool kDual = true;
#else
constexpr bool kDual = false;
#endif
constexpr int INDEX_SHIFT = kDual ? 23 : 21;
constexpr int CODE_W = kDual ? 338 : 144;
constexpr uint32_t ALL_CELLS = 16384;
constexpr uint64_t WAIT_LIMIT = 400000;

// Encodings of the shared package
constexpr int SEGMENT_CLIENT_SYN = 0, SEGMENT_CLIENT_MISS = 1, SEGMENT_SERVER_SYNACK = 2, SEGMENT_CLIENT_HIT = 6;
constexpr int OP_INSERT = 3;
constexpr int TABLE_REPLAY = 8;  // pending table op as the update-stage probe shows it
constexpr int STATUS_HIT = 1;
constexpr uint8_t TCP_SYN = 0x02, TCP_RST = 0x04, TCP_PSH = 0x08, TCP_ACK = 0x10;
constexpr int CHAIN_APPEND = 0, CHAIN_RETURN = 1, CHAIN_FREE = 2, CHAIN_REPLAY = 3, CHAIN_POP = 4;
const char *CHAIN_NAMES[] = {"APPEND", "RETURN", "FREE", "REPLAY", "POP", "?", "?", "?"};

enum LinkEvent {
  LC_SYN_RECEIVED, LC_SYNACK_SENT, LC_SYNACK_DROPS, LC_ACK_VALID, LC_ACK_INVALID, LC_CONTEXT_OPENED,
  LC_CONTEXT_BUSY, LC_SERVER_SYNACK, LC_SERVER_RST, LC_SYN_RETRIES, LC_GIVE_UPS, LC_INSERT_REFUSED,
  LC_CLIENT_RST, LC_DATA_REFUSED, LC_SEGMENT_DROPS, LC_REOPENED, LC_CONTEXT_TAKEN, LC_SYNACK_REPEATED,
  LC_ICMP_REWRITTEN, LC_DATA_HELD, LC_REPLAY_SEGMENTS, LC_HOLD_REFUSED_RATE, LC_HOLD_REFUSED_QUOTA,
  LC_HOLD_REFUSED_FLOW, LC_HOLD_REFUSED_CELLS, LC_HOLD_TIMEOUTS, LINK_EVENTS = 32
};
const char *LINK_EVENT_NAMES[26] = {
    "LC_SYN_RECEIVED", "LC_SYNACK_SENT", "LC_SYNACK_DROPS", "LC_ACK_VALID", "LC_ACK_INVALID",
    "LC_CONTEXT_OPENED", "LC_CONTEXT_BUSY", "LC_SERVER_SYNACK", "LC_SERVER_RST", "LC_SYN_RETRIES",
    "LC_GIVE_UPS", "LC_INSERT_REFUSED", "LC_CLIENT_RST", "LC_DATA_REFUSED", "LC_SEGMENT_DROPS",
    "LC_REOPENED", "LC_CONTEXT_TAKEN", "LC_SYNACK_REPEATED", "LC_ICMP_REWRITTEN", "LC_DATA_HELD",
    "LC_REPLAY_SEGMENTS", "LC_HOLD_REFUSED_RATE", "LC_HOLD_REFUSED_QUOTA", "LC_HOLD_REFUSED_FLOW",
    "LC_HOLD_REFUSED_CELLS", "LC_HOLD_TIMEOUTS"};
enum HoldEvent {
  HC_FRAMES_WRITTEN, HC_FRAMES_REPLAYED, HC_CELLS_TAKEN, HC_CELLS_FREED, HC_SRAM_ERRORS, HC_CHAINS_LOST,
  HOLD_EVENTS = 16
};
const char *HOLD_EVENT_NAMES[6] = {"HC_FRAMES_WRITTEN", "HC_FRAMES_REPLAYED", "HC_CELLS_TAKEN",
                                   "HC_CELLS_FREED", "HC_SRAM_ERRORS", "HC_CHAINS_LOST"};

// Test bookkeeping
int failures = 0;

void fail(const char *format, ...) __attribute__((format(printf, 1, 2)));
void fail(const char *format, ...) {
  ++failures;
  va_list arguments;
  va_start(arguments, format);
  std::printf("  FAIL: ");
  std::vprintf(format, arguments);
  std::printf("\n");
  va_end(arguments);
}

#define EXPECT(condition, ...)           \
  do {                                   \
    if (!(condition)) fail(__VA_ARGS__); \
  } while (0)

uint32_t load32(const std::vector<uint8_t> &bytes, size_t at) {
  return uint32_t(bytes[at]) << 24 | uint32_t(bytes[at + 1]) << 16 | uint32_t(bytes[at + 2]) << 8 | bytes[at + 3];
}

// One client of the test: its flow, handshake numbers and the frames it sends as early data
struct Peer {
  std::string name;
  reference::Flow flow{};
  uint64_t destination_mac = 0x02005e0000a1ULL, source_mac = 0;
  uint32_t client_isn = 0, cookie = 0, server_isn = 0;
  uint32_t sent = 0;  // payload bytes sent so far
  std::vector<erhu::detail::HeldFrame> frames;  // data frames in the order sent

  uint32_t hash() const { return reference::tuple_hash(flow); }
  int index() const { return int(hash() >> INDEX_SHIFT); }
  uint32_t delta() const { return server_isn - cookie; }
};

Peer make_peer(const std::string &name, uint32_t seed) {
  Peer peer;
  peer.name = name;
  peer.flow = {0x0a000000u | (seed & 0xffff), 0xc0a80a05u, uint16_t(40000 + seed % 20000), 443};
  peer.source_mac = 0x0200c1000000ULL | (seed & 0xff);
  peer.client_isn = 0x1000 + seed * 7919u;
  peer.server_isn = 0x70000000u + seed * 104729u;
  return peer;
}

// A second client whose flow lands on the same context as the first
Peer peer_at_index(const std::string &name, int index, uint32_t first_seed) {
  for (uint32_t seed = first_seed;; ++seed) {
    Peer peer = make_peer(name, seed);
    if (peer.index() == index) return peer;
  }
}

// An IPv6 flow of the dual-stack variant: client 2001:db8::c6:<seed>, server 2001:db8:0:1::20
Peer make_peer6(const std::string &name, uint32_t seed) {
  Peer peer = make_peer(name, seed);
  peer.flow.client_addr = 0x00c60000u | (seed & 0xffff);
  peer.flow.server_addr = 0x20;
  peer.flow.client_upper[0] = 0x20010db8;
  peer.flow.server_upper[0] = 0x20010db8;
  peer.flow.server_upper[1] = 0x00000001;
  peer.flow.ipv6 = true;
  return peer;
}

erhu::IpAddress address_of(const uint32_t upper[3], uint32_t low, bool ipv6) {
  if (!ipv6) return erhu::ipv4_address(low);
  erhu::IpAddress address{};
  const uint32_t words[4] = {upper[0], upper[1], upper[2], low};
  for (int i = 0; i < 16; ++i) address[size_t(i)] = uint8_t(words[i / 4] >> (24 - 8 * (i % 4)));
  return address;
}

// A 128-bit port of the top, least significant word first
template <class Wide>
void put_address(Wide &wide, const uint32_t upper[3], uint32_t low) {
  wide[0] = low;
  wide[1] = upper[2];
  wide[2] = upper[1];
  wide[3] = upper[0];
}

// Offset of the TCP header in a frame that the link controller builds for the peer
size_t built_tcp(const Peer &peer) { return peer.flow.ipv6 ? 54 : 34; }

// Untagged data frame of the peer, as the client sends it. An IPv6 frame carries extension
// headers of extension_bytes (a multiple of 8) between its IPv6 header and TCP: a hop-by-hop
// header of 8 bytes, then destination options for the rest, each padded with one PadN option.
erhu::detail::HeldFrame data_frame(Peer &peer, size_t payload, size_t extension_bytes = 0, size_t tcp_options = 0) {
  erhu::TcpFields fields;
  fields.destination_mac = erhu::mac_address(peer.destination_mac);
  fields.source_mac = erhu::mac_address(peer.source_mac);
  fields.ipv6 = peer.flow.ipv6;
  fields.source_address = address_of(peer.flow.client_upper, peer.flow.client_addr, peer.flow.ipv6);
  fields.destination_address = address_of(peer.flow.server_upper, peer.flow.server_addr, peer.flow.ipv6);
  for (size_t i = 0; i < tcp_options; i += 4) fields.extra_options.insert(fields.extra_options.end(), {1, 1, 1, 1});
  fields.source_port = peer.flow.client_port;
  fields.destination_port = peer.flow.server_port;
  fields.sequence_number = peer.client_isn + 1 + peer.sent;
  fields.acknowledgment_number = peer.cookie + 1;
  fields.flags = erhu::kTcpAck | erhu::kTcpPsh;
  fields.window = 64240;
  fields.identification = uint16_t(0x4000 + peer.frames.size());
  for (size_t i = 0; i < payload; ++i) fields.payload.push_back(uint8_t(peer.client_isn + 13 * peer.sent + 7 * i));
  erhu::detail::HeldFrame frame;
  frame.bytes = erhu::build_tcp_frame(fields).bytes;
  const size_t ip_header = peer.flow.ipv6 ? 40 : 20;
  if (extension_bytes) {
    std::vector<uint8_t> headers(extension_bytes, 0);
    headers[0] = extension_bytes > 8 ? 60 : 6;
    headers[2] = 1;
    headers[3] = 4;
    if (extension_bytes > 8) {
      headers[8] = 6;
      headers[9] = uint8_t((extension_bytes - 8) / 8 - 1);
      headers[10] = 1;
      headers[11] = uint8_t(extension_bytes - 8 - 4);
    }
    frame.bytes.insert(frame.bytes.begin() + 14 + 40, headers.begin(), headers.end());
    frame.bytes[14 + 6] = 0;
    const uint32_t length = (uint32_t(frame.bytes[18]) << 8 | frame.bytes[19]) + uint32_t(extension_bytes);
    frame.bytes[18] = uint8_t(length >> 8);
    frame.bytes[19] = uint8_t(length);
  }
  frame.tcp_offset = uint32_t(14 + ip_header + extension_bytes);
  frame.payload_offset = frame.tcp_offset + uint32_t(frame.bytes[frame.tcp_offset + 12] >> 4) * 4;
  peer.sent += uint32_t(payload);
  return frame;
}

struct ClientSegment {
  int kind = SEGMENT_CLIENT_MISS;
  const Peer *peer = nullptr;
  uint32_t sequence = 0, acknowledgment = 0;
  uint8_t flags = 0;
  bool mss_valid = false;
  uint16_t payload_length = 0;
  uint8_t payload_offset = 0, tcp_offset = 0;
  bool tcp_offset_overflow = false;  // the TCP header starts at byte 128 or later
  std::vector<uint8_t> wire;  // the frame as the parser would stream it when held

  bool wants_verdict() const {
    return kind == SEGMENT_CLIENT_HIT ||
           (kind == SEGMENT_CLIENT_MISS && payload_length != 0 && (flags & 0x07) == 0);
  }
};

struct ServerSegment {
  const Peer *peer = nullptr;
  uint32_t sequence = 0, acknowledgment = 0;
};

// A frame at a port, with the cycle of its last word
struct PortFrame {
  std::vector<uint8_t> bytes;
  uint64_t cycle;
  bool replay;
};

enum Verdict { VERDICT_DROP, VERDICT_FORWARD, VERDICT_HOLD };

struct ChainRecord {
  uint64_t cycle;
  int kind;
  uint32_t tail, count;
};

class Bench {
 public:
  Vlinkhold_unit_top top;
  hold_sram::HoldSram sram{8};
  uint64_t cycle = 0;
  bool server_ready = true;
  int flow_cell_limit = 9;

  std::deque<ClientSegment> client_queue;
  std::deque<ServerSegment> server_queue;
  std::deque<ClientSegment> awaiting_verdict;
  std::deque<uint32_t> held_lanes;
  std::deque<std::pair<uint64_t, int>> splice_answers;
  std::vector<PortFrame> client_frames, server_frames;
  std::vector<uint8_t> client_partial, server_partial;
  std::vector<int> verdicts;
  std::vector<reference::Flow> inserts;
  std::vector<ChainRecord> chains;
  std::vector<int> discarded_indexes, discarded_ops;
  std::vector<int> retried_ops;  // ops cancelled or scrubbed at the update stage, issued again
  bool sram_reset = false;
  uint64_t frames_done = 0;
  uint64_t link_counts[LINK_EVENTS] = {};
  uint64_t hold_counts[HOLD_EVENTS] = {};
  int assertions_seen = 0;

  void reset() {
    client_queue.clear();
    server_queue.clear();
    awaiting_verdict.clear();
    held_lanes.clear();
    splice_answers.clear();
    sram.clear();
    server_ready = true;
    sram_reset = false;
    top.reset = 1;
    for (int i = 0; i < 4; ++i) step();
    top.reset = 0;
    run_until([&] { return top.free_cells == ALL_CELLS; }, WAIT_LIMIT, "the free list after reset");
    run(64);
    client_frames.clear();
    server_frames.clear();
    verdicts.clear();
    inserts.clear();
    chains.clear();
    discarded_indexes.clear();
    discarded_ops.clear();
    retried_ops.clear();
    frames_done = 0;
    for (auto &count : link_counts) count = 0;
    for (auto &count : hold_counts) count = 0;
  }

  void step() {
    apply_inputs();
    top.clk = 0;
    top.eval();

    const bool client_take = top.client_valid && top.client_ready;
    const bool server_take = top.server_valid && top.server_ready;
    if (top.client_local_valid && top.client_local_ready)
      collect(top.client_local_word, false, client_partial, client_frames);
    if (top.server_out_valid && top.server_out_ready)
      collect(top.server_out_word, top.server_out_replay, server_partial, server_frames);
    if (top.held_valid && top.held_ready) held_lanes.pop_front();
    if (top.splice_request_valid && top.splice_request_ready) {
      if (top.splice_op == OP_INSERT)
        inserts.push_back({top.splice_client_addr, top.splice_server_addr, uint16_t(top.splice_client_port),
                           uint16_t(top.splice_server_port)});
      splice_answers.push_back({cycle + 24, STATUS_HIT});
    }
    if (top.request_valid && top.request_ready) sram.take(cycle, &top.request[0]);
    if (top.verdict_valid) verdict(top.verdict_forward ? VERDICT_FORWARD : top.verdict_hold ? VERDICT_HOLD
                                                                                          : VERDICT_DROP);
    for (int i = 0; i < LINK_EVENTS; ++i) link_counts[i] += top.link_events >> i & 1;
    for (int i = 0; i < HOLD_EVENTS; ++i) hold_counts[i] += top.hold_events >> i & 1;
    frames_done += top.probe_frame_done;
    if (top.probe_retry) retried_ops.push_back(int(top.probe_update_op));
    if (top.probe_discard) {
      discarded_indexes.push_back(int(top.probe_update_index));
      discarded_ops.push_back(int(top.probe_update_op));
    }
    if (top.probe_chain_valid) chains.push_back({cycle, int(top.probe_chain_kind), top.probe_chain_tail,
                                                 top.probe_chain_count});

    top.clk = 1;
    top.eval();

    // A failed simulation assertion ends the case; the design's state is not to be trusted after it.
    if (Verilated::threadContextp()->errorCount() != assertions_seen) {
      assertions_seen = Verilated::threadContextp()->errorCount();
      throw std::runtime_error("a simulation assertion failed");
    }

    if (client_take) {
      if (client_queue.front().wants_verdict()) awaiting_verdict.push_back(client_queue.front());
      client_queue.pop_front();
    }
    if (server_take) server_queue.pop_front();
    if (!splice_answers.empty() && splice_answers.front().first == cycle) splice_answers.pop_front();
    top.inject_valid = 0;
    ++cycle;
  }

  void run(uint64_t cycles) {
    for (uint64_t i = 0; i < cycles; ++i) step();
  }

  bool run_until(const std::function<bool()> &condition, uint64_t limit, const char *what) {
    for (uint64_t i = 0; i < limit; ++i) {
      if (condition()) return true;
      step();
    }
    if (condition()) return true;
    fail("timeout after %" PRIu64 " cycles waiting for %s", limit, what);
    return false;
  }

  // Flips bits of the context word at an index, data bits 0 and up, or of its side word
  void inject(int index, std::initializer_list<int> bits, bool side = false) {
    for (int i = 0; i < 12; ++i) top.inject_mask[i] = 0;
    for (int b : bits) top.inject_mask[b / 32] |= 1u << (b % 32);
    top.inject_index = uint32_t(index);
    top.inject_side = side;
    top.inject_valid = 1;
    step();
  }

  // An sram reset: the controller's FIFOs are emptied, so reads in flight are never answered, and
  // neither side takes a transfer until it ends.
  void set_sram_reset(bool on) {
    if (on) sram.drop_answers();
    sram_reset = on;
  }

  // The server port's frames of a flow: built frames by their addresses, replayed ones by theirs
  static bool from_flow(const PortFrame &frame, const Peer &peer) {
    if (peer.flow.ipv6)
      return frame.bytes.size() >= 58 && load32(frame.bytes, 34) == peer.flow.client_addr &&
             load32(frame.bytes, 22) == peer.flow.client_upper[0] &&
             (uint32_t(frame.bytes[54]) << 8 | frame.bytes[55]) == peer.flow.client_port;
    return frame.bytes.size() >= 38 && load32(frame.bytes, 26) == peer.flow.client_addr &&
           (uint32_t(frame.bytes[34]) << 8 | frame.bytes[35]) == peer.flow.client_port;
  }

 private:
  void apply_inputs() {
    top.flow_cell_limit = flow_cell_limit;
    top.cell_quota = 4096;
    top.hold_timeout = 0;
    top.tick = 0;
    top.time_ticks = 0;
    top.slot_counter = 5;
    top.key_id_current = 0;
    const uint32_t key[4] = {0x03020100, 0x07060504, 0x0b0a0908, 0x0f0e0d0c};
    for (int i = 0; i < 4; ++i) {
      top.key_current[i] = key[i];
      top.key_previous[i] = 0;
    }

    top.client_valid = !client_queue.empty();
    if (!client_queue.empty()) {
      const ClientSegment &s = client_queue.front();
      top.client_kind = s.kind;
      top.client_destination_mac = s.peer->destination_mac;
      top.client_source_mac = s.peer->source_mac;
      top.client_vlan_valid = 0;
      top.client_vlan_tci = 0;
      top.client_ipv6 = s.peer->flow.ipv6;
      put_address(top.client_client_addr, s.peer->flow.client_upper, s.peer->flow.client_addr);
      put_address(top.client_server_addr, s.peer->flow.server_upper, s.peer->flow.server_addr);
      top.client_client_port = s.peer->flow.client_port;
      top.client_server_port = s.peer->flow.server_port;
      top.client_sequence = s.sequence;
      top.client_acknowledgment = s.acknowledgment;
      top.client_flags = s.flags;
      top.client_mss_valid = s.mss_valid;
      top.client_mss = 1460;
      top.client_payload_length = s.payload_length;
      top.client_payload_offset = s.payload_offset;
      top.client_tcp_offset = s.tcp_offset;
      top.client_tcp_offset_overflow = s.tcp_offset_overflow;
      top.client_tuple_hash = s.peer->hash();
    }

    top.server_valid = !server_queue.empty();
    if (!server_queue.empty()) {
      const ServerSegment &s = server_queue.front();
      top.server_kind = SEGMENT_SERVER_SYNACK;
      top.server_ipv6 = s.peer->flow.ipv6;
      put_address(top.server_client_addr, s.peer->flow.client_upper, s.peer->flow.client_addr);
      put_address(top.server_server_addr, s.peer->flow.server_upper, s.peer->flow.server_addr);
      top.server_client_port = s.peer->flow.client_port;
      top.server_server_port = s.peer->flow.server_port;
      top.server_sequence = s.sequence;
      top.server_acknowledgment = s.acknowledgment;
      top.server_flags = TCP_SYN | TCP_ACK;
      top.server_tuple_hash = s.peer->hash();
      top.server_offset = 0;
    }

    top.held_valid = !held_lanes.empty();
    if (!held_lanes.empty()) top.held_word = held_lanes.front();

    top.splice_request_ready = 1;
    top.splice_response_valid = !splice_answers.empty() && splice_answers.front().first == cycle;
    top.splice_status = top.splice_response_valid ? splice_answers.front().second : 0;
    top.client_local_ready = 1;
    top.server_out_ready = server_ready;
    top.sram_in_reset = sram_reset;
    top.request_ready = !sram_reset;
    top.response_valid = !sram_reset && sram.answer(cycle, &top.response[0]);
  }

  void verdict(Verdict given) {
    verdicts.push_back(given);
    if (awaiting_verdict.empty()) {
      fail("a verdict with no segment waiting for one");
      return;
    }
    const ClientSegment segment = awaiting_verdict.front();
    awaiting_verdict.pop_front();
    if (given != VERDICT_HOLD) return;
    // The parser streams a held frame at one lane word a cycle: sof, eof, odd, good, data.
    const std::vector<uint8_t> &bytes = segment.wire;
    for (size_t i = 0; i < bytes.size(); i += 2) {
      const bool eof = i + 2 >= bytes.size();
      const bool odd = eof && bytes.size() % 2;
      const uint32_t data = uint32_t(bytes[i]) << 8 | (i + 1 < bytes.size() ? bytes[i + 1] : 0);
      held_lanes.push_back(uint32_t(i == 0) << 19 | uint32_t(eof) << 18 | uint32_t(odd) << 17 | 1u << 16 | data);
    }
  }

  void collect(uint32_t word, bool replay, std::vector<uint8_t> &partial, std::vector<PortFrame> &frames) {
    const bool sof = word >> 19 & 1, eof = word >> 18 & 1, odd = word >> 17 & 1;
    if (sof) partial.clear();
    partial.push_back(uint8_t(word >> 8));
    if (!(eof && odd)) partial.push_back(uint8_t(word));
    if (eof) {
      frames.push_back({partial, cycle, replay});
      partial.clear();
    }
  }
};

Bench *bench;

// Handshake steps
void send_syn(Peer &peer) {
  ClientSegment s;
  s.kind = SEGMENT_CLIENT_SYN;
  s.peer = &peer;
  s.sequence = peer.client_isn;
  s.flags = TCP_SYN;
  s.mss_valid = true;
  const size_t before = bench->client_frames.size();
  bench->client_queue.push_back(s);
  if (!bench->run_until([&] { return bench->client_frames.size() > before; }, 2000, "the SYN-ACK")) return;
  const std::vector<uint8_t> &synack = bench->client_frames.back().bytes;
  peer.cookie = load32(synack, built_tcp(peer) + 4);
  const uint32_t expected = reference::cookie({{0x03020100, 0x07060504, 0x0b0a0908, 0x0f0e0d0c}}, 0, peer.flow,
                                              peer.client_isn, 5, 3);
  EXPECT(peer.cookie == expected, "%s: SYN-ACK cookie %08x, the reference gives %08x", peer.name.c_str(), peer.cookie,
         expected);
}

ClientSegment data_segment(Peer &peer, int kind, size_t payload, size_t extension_bytes = 0, size_t tcp_options = 0) {
  peer.frames.push_back(data_frame(peer, payload, extension_bytes, tcp_options));
  const erhu::detail::HeldFrame &frame = peer.frames.back();
  ClientSegment s;
  s.kind = kind;
  s.peer = &peer;
  s.sequence = load32(frame.bytes, frame.tcp_offset + 4);
  s.acknowledgment = peer.cookie + 1;
  s.flags = TCP_ACK | TCP_PSH;
  s.payload_length = uint16_t(frame.payload_length());
  s.payload_offset = uint8_t(frame.payload_offset);
  s.tcp_offset = uint8_t(frame.tcp_offset & 0x7f);
  s.tcp_offset_overflow = frame.tcp_offset >= 128;
  s.wire = frame.bytes;
  if (s.wire.size() < 60) s.wire.resize(60, 0);
  return s;
}

// A client segment with payload, and its verdict
int send_data(Peer &peer, int kind, size_t payload, size_t extension_bytes = 0, size_t tcp_options = 0) {
  const size_t before = bench->verdicts.size();
  bench->client_queue.push_back(data_segment(peer, kind, payload, extension_bytes, tcp_options));
  if (!bench->run_until([&] { return bench->verdicts.size() > before; }, 4000, "a verdict")) return -1;
  // The frame streams to the hold manager ahead of anything the bench sends next.
  bench->run_until([&] { return bench->held_lanes.empty(); }, 4000, "the held frame's words");
  return bench->verdicts.back();
}

// The opening ACK without payload
void send_pure_ack(Peer &peer) {
  ClientSegment s;
  s.kind = SEGMENT_CLIENT_MISS;
  s.peer = &peer;
  s.sequence = peer.client_isn + 1;
  s.acknowledgment = peer.cookie + 1;
  s.flags = TCP_ACK;
  const uint64_t opened = bench->link_counts[LC_CONTEXT_OPENED];
  bench->client_queue.push_back(s);
  bench->run_until([&] { return bench->link_counts[LC_CONTEXT_OPENED] > opened; }, 2000, "the context's opening");
}

void send_server_synack(Peer &peer) {
  bench->server_queue.push_back({&peer, peer.server_isn, peer.client_isn + 1});
}

size_t server_frame_of(const Peer &peer, uint8_t flags, bool replay, size_t from = 0) {
  for (size_t i = from; i < bench->server_frames.size(); ++i) {
    const PortFrame &frame = bench->server_frames[i];
    if (frame.replay == replay && Bench::from_flow(frame, peer) && (replay || frame.bytes[built_tcp(peer) + 13] == flags)) return i;
  }
  return SIZE_MAX;
}

// Waits until the link holds nothing and every frame has left
bool settle(uint64_t limit = WAIT_LIMIT) {
  bool done = bench->run_until([] { return !bench->top.link_holds_data && bench->client_queue.empty() &&
                                           bench->server_queue.empty(); }, limit, "the link to hold no data");
  bench->run(3000);
  return done;
}

// Replayed segments of a peer's frames, as the specification gives them with its Δ
std::vector<std::vector<uint8_t>> expected_segments(const Peer &peer, size_t frame) {
  return erhu::detail::replay_segments(peer.frames[frame], peer.delta());
}

// Where a replayed segment came from: peer, frame and segment, or nothing
struct Origin {
  const Peer *peer = nullptr;
  size_t frame = 0, segment = 0;
  bool shifted_by_other = false;
};

Origin origin_of(const std::vector<uint8_t> &bytes, const std::vector<const Peer *> &peers) {
  for (const Peer *peer : peers)
    for (size_t f = 0; f < peer->frames.size(); ++f) {
      const auto segments = expected_segments(*peer, f);
      for (size_t k = 0; k < segments.size(); ++k)
        if (segments[k] == bytes) return {peer, f, k, false};
      for (const Peer *other : peers) {
        if (other == peer) continue;
        const auto shifted = erhu::detail::replay_segments(peer->frames[f], other->delta());
        for (size_t k = 0; k < shifted.size(); ++k)
          if (shifted[k] == bytes) return {peer, f, k, true};
      }
    }
  return {};
}

void check_counts(const char *where, const std::map<int, uint64_t> &link, const std::map<int, uint64_t> &hold) {
  for (int i = 0; i < 26; ++i) {
    auto wanted = link.find(i);
    const uint64_t expected = wanted == link.end() ? 0 : wanted->second;
    EXPECT(bench->link_counts[i] == expected, "%s: %s counted %" PRIu64 ", expected %" PRIu64, where,
           LINK_EVENT_NAMES[i], bench->link_counts[i], expected);
  }
  for (int i = 0; i < 6; ++i) {
    auto wanted = hold.find(i);
    if (wanted == hold.end()) continue;
    EXPECT(bench->hold_counts[i] == wanted->second, "%s: %s counted %" PRIu64 ", expected %" PRIu64, where,
           HOLD_EVENT_NAMES[i], bench->hold_counts[i], wanted->second);
  }
}

void check_all_free(const char *where) {
  EXPECT(bench->top.free_cells == ALL_CELLS, "%s: free count %u, not 16,384", where, bench->top.free_cells);
  EXPECT(bench->top.link_cells == 0, "%s: the link has %u cells in use", where, bench->top.link_cells);
  EXPECT(bench->hold_counts[HC_CELLS_TAKEN] == bench->hold_counts[HC_CELLS_FREED],
         "%s: %" PRIu64 " cells taken and %" PRIu64 " freed", where, bench->hold_counts[HC_CELLS_TAKEN],
         bench->hold_counts[HC_CELLS_FREED]);
}

void print_chains() {
  for (const ChainRecord &record : bench->chains)
    std::printf("    chain %s at cycle %" PRIu64 ", tail %u, count %u\n", CHAIN_NAMES[record.kind & 7], record.cycle,
                record.tail, record.count);
}

// The flow's ACK is held up behind a full set of the server port's frame slots, and its replay
// must still wait for it: eight other handshakes send their SYNs while the server port stalls.
void test_replay_waits_for_ack() {
  bench->reset();
  Peer a = make_peer("flow A", 11);
  send_syn(a);
  EXPECT(send_data(a, SEGMENT_CLIENT_MISS, 300) == VERDICT_HOLD, "opening ACK's data not held");
  EXPECT(send_data(a, SEGMENT_CLIENT_MISS, 700) == VERDICT_HOLD, "second frame not held");
  bench->run(500);

  bench->server_ready = false;
  std::deque<Peer> others;
  for (uint32_t seed = 100; others.size() < 8; ++seed) {
    Peer other = make_peer("other flow", seed);
    if (other.index() == a.index()) continue;
    others.push_back(other);
    send_syn(others.back());
    send_pure_ack(others.back());
  }
  send_server_synack(a);
  bench->run(3000);
  bench->server_ready = true;
  settle();

  const size_t ack = server_frame_of(a, TCP_ACK, false);
  EXPECT(ack != SIZE_MAX, "no ACK of flow A at the server port");
  size_t replayed = 0;
  for (size_t i = 0; i < bench->server_frames.size(); ++i) {
    if (!bench->server_frames[i].replay) continue;
    EXPECT(i > ack, "replayed segment %zu left ahead of the flow's ACK", replayed);
    ++replayed;
  }
  const size_t expected = expected_segments(a, 0).size() + expected_segments(a, 1).size();
  EXPECT(replayed == expected, "%zu segments replayed, %zu expected", replayed, expected);
  check_all_free("after the replay");
}

// Frame sizes of the first flow's early data: 3 one-cell frames
const size_t FIRST_PAYLOADS[3] = {400, 260, 300};

// A handshake whose early data, frames of one, two and three cells, is held and then replayed
// after the flow's ACK, byte for byte
void test_held_data_replayed() {
  bench->reset();
  Peer a = make_peer("flow A", 11);
  send_syn(a);
  const size_t payloads[3] = {400, 900, 1460};
  EXPECT(send_data(a, SEGMENT_CLIENT_MISS, payloads[0]) == VERDICT_HOLD, "opening ACK's data not held");
  for (int f = 1; f < 3; ++f)
    EXPECT(send_data(a, SEGMENT_CLIENT_MISS, payloads[f]) == VERDICT_HOLD, "frame %d not held", f);
  EXPECT(bench->top.link_cells == 6, "the link has %u cells in use, 6 held", bench->top.link_cells);
  send_server_synack(a);
  settle();

  const size_t syn = server_frame_of(a, TCP_SYN, false), ack = server_frame_of(a, TCP_ACK, false);
  EXPECT(syn != SIZE_MAX && ack != SIZE_MAX && syn < ack, "SYN and ACK of flow A at the server port (%zu, %zu)", syn,
         ack);
  std::vector<std::vector<uint8_t>> expected;
  for (size_t f = 0; f < a.frames.size(); ++f)
    for (auto &segment : expected_segments(a, f)) expected.push_back(segment);
  std::vector<size_t> replayed;
  for (size_t i = 0; i < bench->server_frames.size(); ++i)
    if (bench->server_frames[i].replay) replayed.push_back(i);
  EXPECT(replayed.size() == expected.size(), "%zu segments replayed, %zu expected", replayed.size(), expected.size());
  for (size_t k = 0; k < replayed.size() && k < expected.size(); ++k) {
    EXPECT(bench->server_frames[replayed[k]].bytes == expected[k], "replayed segment %zu differs", k);
    EXPECT(replayed[k] > ack, "replayed segment %zu left ahead of the flow's ACK", k);
  }
  check_all_free("after the replay");
  check_counts("after the replay",
               {{LC_SYN_RECEIVED, 1}, {LC_SYNACK_SENT, 1}, {LC_ACK_VALID, 1}, {LC_CONTEXT_OPENED, 1},
                {LC_SERVER_SYNACK, 1}, {LC_DATA_HELD, 3}, {LC_REPLAY_SEGMENTS, expected.size()}},
               {{HC_FRAMES_WRITTEN, 3}, {HC_FRAMES_REPLAYED, 3}, {HC_CELLS_TAKEN, 6}, {HC_CELLS_FREED, 6},
                {HC_CHAINS_LOST, 0}});
}

// Flow A holds three frames and starts its replay. The server port stalls inside the first
// replayed segment, a double-bit error is planted in A's context, and the timer sweep finds it.
// Returns false when the case cannot go on.
bool replay_until_error(Peer &a) {
  send_syn(a);
  EXPECT(send_data(a, SEGMENT_CLIENT_MISS, FIRST_PAYLOADS[0]) == VERDICT_HOLD, "opening ACK's data not held");
  for (int f = 1; f < 3; ++f)
    EXPECT(send_data(a, SEGMENT_CLIENT_MISS, FIRST_PAYLOADS[f]) == VERDICT_HOLD, "frame %d not held", f);
  send_server_synack(a);
  if (!bench->run_until([] { return bench->top.server_out_valid && bench->top.server_out_replay; }, 20000,
                        "the first replayed word"))
    return false;
  bench->server_ready = false;
  bench->inject(a.index(), {3, 77});
  const size_t discards = bench->discarded_indexes.size();
  if (!bench->run_until([&] { return bench->discarded_indexes.size() > discards; }, 20000,
                        "the failed check of flow A's context"))
    return false;
  EXPECT(bench->discarded_indexes.back() == a.index(), "the failed check was at index %d, flow A's is %d",
         bench->discarded_indexes.back(), a.index());
  return true;
}

// The replayed segments after the failed check: the frame of flow A that was being replayed ends
// whole, nothing else of A leaves, and flow B's data, if any, leaves once after B's ACK, shifted
// by B's own Δ.
size_t check_replayed(const Peer &a, const Peer *b) {
  std::vector<const Peer *> peers = {&a};
  if (b) peers.push_back(b);
  const size_t b_ack = b ? server_frame_of(*b, TCP_ACK, false) : SIZE_MAX;
  std::map<std::pair<size_t, size_t>, int> b_seen;
  size_t a_segments = 0;
  for (size_t i = 0; i < bench->server_frames.size(); ++i) {
    const PortFrame &frame = bench->server_frames[i];
    if (!frame.replay) continue;
    const Origin origin = origin_of(frame.bytes, peers);
    if (!origin.peer) {
      fail("replayed segment %zu at cycle %" PRIu64 " is no segment of either flow", i, frame.cycle);
    } else if (origin.shifted_by_other) {
      fail("replayed segment %zu is %s's frame %zu, segment %zu, shifted by the other flow's delta", i,
           origin.peer->name.c_str(), origin.frame, origin.segment);
    } else if (origin.peer == &a) {
      ++a_segments;
      EXPECT(origin.frame == 0, "flow A's frame %zu, segment %zu, replayed after its context failed its check",
             origin.frame, origin.segment);
    } else {
      EXPECT(b_ack != SIZE_MAX && i > b_ack, "flow B's frame %zu, segment %zu, replayed ahead of B's ACK",
             origin.frame, origin.segment);
      ++b_seen[{origin.frame, origin.segment}];
    }
  }
  EXPECT(a_segments == expected_segments(a, 0).size(), "flow A's first frame replayed %zu segments of %zu",
         a_segments, expected_segments(a, 0).size());
  if (!b) return a_segments;
  for (size_t f = 0; f < b->frames.size(); ++f)
    for (size_t k = 0; k < expected_segments(*b, f).size(); ++k) {
      const int count = b_seen[{f, k}];
      EXPECT(count == 1, "flow B's frame %zu, segment %zu, replayed %d times", f, k, count);
    }
  return a_segments;
}

size_t replayed_count() {
  size_t count = 0;
  for (const PortFrame &frame : bench->server_frames) count += frame.replay;
  return count;
}

// The failed check alone: the chain's cells return and the link stops holding data.
void test_replay_error_frees_chain() {
  bench->reset();
  Peer a = make_peer("flow A", 11);
  if (!replay_until_error(a)) return;
  // No context holds the flow any more, so its next data segment, which hit the splice table, is
  // forwarded spliced.
  EXPECT(send_data(a, SEGMENT_CLIENT_HIT, 100) == VERDICT_FORWARD, "flow A's data after the failed check not forwarded");
  bench->server_ready = true;
  settle();
  check_replayed(a, nullptr);
  check_all_free("after the failed check");
  check_counts("after the failed check",
               {{LC_SYN_RECEIVED, 1}, {LC_SYNACK_SENT, 1}, {LC_ACK_VALID, 1}, {LC_CONTEXT_OPENED, 1},
                {LC_SERVER_SYNACK, 1}, {LC_DATA_HELD, 3}, {LC_REPLAY_SEGMENTS, replayed_count()}},
               {{HC_FRAMES_WRITTEN, 3}, {HC_FRAMES_REPLAYED, 1}});
}

// The replay's own step finds the failed check: the error is planted when the hold manager reports
// flow A's first frame done, so the step that pops that frame reads it. The frame is popped, the
// rest of the chain freed and the replay ended.
void test_replay_step_finds_error() {
  bench->reset();
  Peer a = make_peer("flow A", 11);
  send_syn(a);
  EXPECT(send_data(a, SEGMENT_CLIENT_MISS, FIRST_PAYLOADS[0]) == VERDICT_HOLD, "opening ACK's data not held");
  for (int f = 1; f < 3; ++f)
    EXPECT(send_data(a, SEGMENT_CLIENT_MISS, FIRST_PAYLOADS[f]) == VERDICT_HOLD, "frame %d not held", f);
  send_server_synack(a);
  if (!bench->run_until([&] { return bench->frames_done > 0; }, 20000, "flow A's first frame done")) return;
  bench->inject(a.index(), {9, 90});
  const size_t discards = bench->discarded_indexes.size();
  if (!bench->run_until([&] { return bench->discarded_indexes.size() > discards; }, 20000,
                        "the failed check of flow A's context"))
    return;
  EXPECT(bench->discarded_ops.back() == TABLE_REPLAY, "the failed check was found by operation %d, not the replay's",
         bench->discarded_ops.back());
  settle();
  check_replayed(a, nullptr);
  check_all_free("after the failed check");
  check_counts("after the failed check",
               {{LC_SYN_RECEIVED, 1}, {LC_SYNACK_SENT, 1}, {LC_ACK_VALID, 1}, {LC_CONTEXT_OPENED, 1},
                {LC_SERVER_SYNACK, 1}, {LC_DATA_HELD, 3}, {LC_REPLAY_SEGMENTS, replayed_count()}},
               {{HC_FRAMES_WRITTEN, 3}, {HC_FRAMES_REPLAYED, 1}});
}

// A waiting context with held data fails its check: its chain is freed at once, and the server's
// SYN-ACK then finds no context.
void test_waiting_error_frees_chain() {
  bench->reset();
  Peer a = make_peer("flow A", 11);
  send_syn(a);
  EXPECT(send_data(a, SEGMENT_CLIENT_MISS, 400) == VERDICT_HOLD, "opening ACK's data not held");
  EXPECT(send_data(a, SEGMENT_CLIENT_MISS, 900) == VERDICT_HOLD, "second frame not held");
  if (!bench->run_until([&] { return server_frame_of(a, TCP_SYN, false) != SIZE_MAX; }, 2000, "flow A's SYN")) return;
  bench->run(200);
  bench->inject(a.index(), {0, 100});
  const size_t discards = bench->discarded_indexes.size();
  if (!bench->run_until([&] { return bench->discarded_indexes.size() > discards; }, 20000,
                        "the failed check of flow A's context"))
    return;
  bench->run(200);
  EXPECT(bench->top.free_cells == ALL_CELLS, "free count %u soon after the failed check, not 16,384",
         bench->top.free_cells);
  send_server_synack(a);
  settle();
  EXPECT(bench->inserts.empty(), "an insert for a context that failed its check");
  EXPECT(server_frame_of(a, TCP_ACK, false) == SIZE_MAX, "an ACK for a context that failed its check");
  EXPECT(replayed_count() == 0, "%zu segments replayed", replayed_count());
  check_all_free("after the server's SYN-ACK");
  check_counts("after the server's SYN-ACK",
               {{LC_SYN_RECEIVED, 1}, {LC_SYNACK_SENT, 1}, {LC_ACK_VALID, 1}, {LC_CONTEXT_OPENED, 1},
                {LC_DATA_HELD, 2}, {LC_SEGMENT_DROPS, 1}},
               {{HC_FRAMES_WRITTEN, 2}, {HC_FRAMES_REPLAYED, 0}, {HC_CELLS_TAKEN, 3}, {HC_CELLS_FREED, 3}});
}

// Flow C's replay waits in the queue behind flow A's, which stalls at the server port, when C's
// context fails its check. C's chain is freed at once, its replay later finds no context of its
// own and ends, and A's replay goes on untouched.
void test_queued_replay_error() {
  bench->reset();
  Peer a = make_peer("flow A", 11);
  Peer c = peer_at_index("flow C", (a.index() + 1) % (kDual ? 512 : 2048), 12);
  send_syn(a);
  EXPECT(send_data(a, SEGMENT_CLIENT_MISS, 400) == VERDICT_HOLD, "flow A's opening data not held");
  EXPECT(send_data(a, SEGMENT_CLIENT_MISS, 300) == VERDICT_HOLD, "flow A's second frame not held");
  send_syn(c);
  EXPECT(send_data(c, SEGMENT_CLIENT_MISS, 500) == VERDICT_HOLD, "flow C's opening data not held");
  EXPECT(send_data(c, SEGMENT_CLIENT_MISS, 900) == VERDICT_HOLD, "flow C's second frame not held");
  send_server_synack(a);
  if (!bench->run_until([] { return bench->top.server_out_valid && bench->top.server_out_replay; }, 20000,
                        "the first replayed word"))
    return;
  bench->server_ready = false;
  const size_t inserts = bench->inserts.size();
  send_server_synack(c);
  if (!bench->run_until([&] { return bench->inserts.size() > inserts; }, 4000, "flow C's insert")) return;
  bench->run(400);
  bench->inject(c.index(), {5, 60});
  const size_t discards = bench->discarded_indexes.size();
  if (!bench->run_until([&] { return bench->discarded_indexes.size() > discards; }, 20000,
                        "the failed check of flow C's context"))
    return;
  EXPECT(bench->discarded_indexes.back() == c.index(), "the failed check was at index %d, flow C's is %d",
         bench->discarded_indexes.back(), c.index());
  bench->run(200);
  EXPECT(bench->top.free_cells == ALL_CELLS - 2, "free count %u with flow A's two cells held, not 16,382",
         bench->top.free_cells);
  bench->server_ready = true;
  settle();

  EXPECT(server_frame_of(c, TCP_ACK, false) != SIZE_MAX, "no ACK of flow C");
  size_t a_segments = 0;
  for (const PortFrame &frame : bench->server_frames) {
    if (!frame.replay) continue;
    const Origin origin = origin_of(frame.bytes, {&a, &c});
    if (origin.peer == &a && !origin.shifted_by_other) ++a_segments;
    else fail("a replayed segment of flow C or of neither flow left the server port");
  }
  const size_t a_expected = expected_segments(a, 0).size() + expected_segments(a, 1).size();
  EXPECT(a_segments == a_expected, "flow A replayed %zu segments, %zu expected", a_segments, a_expected);
  check_all_free("after flow A's replay");
  check_counts("after flow A's replay",
               {{LC_SYN_RECEIVED, 2}, {LC_SYNACK_SENT, 2}, {LC_ACK_VALID, 2}, {LC_CONTEXT_OPENED, 2},
                {LC_SERVER_SYNACK, 2}, {LC_DATA_HELD, 4}, {LC_REPLAY_SEGMENTS, a_expected}},
               {{HC_FRAMES_WRITTEN, 4}, {HC_FRAMES_REPLAYED, 2}, {HC_CELLS_TAKEN, 6}, {HC_CELLS_FREED, 6}});
}

// Flow B opens at A's context while A's first frame is still being replayed, and holds data. B's
// handshake goes on, and its data is replayed after its own ACK with its own Δ.
void test_replay_error_new_flow_with_data() {
  bench->reset();
  Peer a = make_peer("flow A", 11);
  if (!replay_until_error(a)) return;
  Peer b = peer_at_index("flow B", a.index(), 5000);
  send_syn(b);
  EXPECT(send_data(b, SEGMENT_CLIENT_MISS, 200) == VERDICT_HOLD, "flow B's opening data not held");
  EXPECT(send_data(b, SEGMENT_CLIENT_MISS, 150) == VERDICT_HOLD, "flow B's second frame not held");
  bench->server_ready = true;
  if (!bench->run_until([&] { return server_frame_of(b, TCP_SYN, false) != SIZE_MAX; }, 20000, "flow B's SYN"))
    return;
  bench->run(2000);
  send_server_synack(b);
  settle();

  const size_t b_ack = server_frame_of(b, TCP_ACK, false);
  EXPECT(b_ack != SIZE_MAX, "flow B's handshake did not end with its ACK to the server");
  check_replayed(a, &b);
  check_all_free("after flow B's replay");
  check_counts("after flow B's replay",
               {{LC_SYN_RECEIVED, 2}, {LC_SYNACK_SENT, 2}, {LC_ACK_VALID, 2}, {LC_CONTEXT_OPENED, 2},
                {LC_SERVER_SYNACK, 2}, {LC_DATA_HELD, 5}, {LC_REPLAY_SEGMENTS, replayed_count()}},
               {{HC_FRAMES_WRITTEN, 5}, {HC_FRAMES_REPLAYED, 3}});
}

// As above, with no data from flow B: its handshake must not be freed by A's replay.
void test_replay_error_new_flow_without_data() {
  bench->reset();
  Peer a = make_peer("flow A", 11);
  if (!replay_until_error(a)) return;
  Peer b = peer_at_index("flow B", a.index(), 5000);
  send_syn(b);
  send_pure_ack(b);
  bench->server_ready = true;
  if (!bench->run_until([&] { return server_frame_of(b, TCP_SYN, false) != SIZE_MAX; }, 20000, "flow B's SYN"))
    return;
  bench->run(2000);
  send_server_synack(b);
  settle();

  EXPECT(server_frame_of(b, TCP_ACK, false) != SIZE_MAX, "flow B's handshake did not end with its ACK to the server");
  EXPECT(server_frame_of(b, TCP_RST, false) == SIZE_MAX, "an RST of flow B went to the server");
  bool inserted = false;
  for (const reference::Flow &flow : bench->inserts)
    inserted |= flow.client_addr == b.flow.client_addr && flow.client_port == b.flow.client_port;
  EXPECT(inserted, "no insert of flow B");
  check_replayed(a, &b);
  check_all_free("after flow B's handshake");
  check_counts("after flow B's handshake",
               {{LC_SYN_RECEIVED, 2}, {LC_SYNACK_SENT, 2}, {LC_ACK_VALID, 2}, {LC_CONTEXT_OPENED, 2},
                {LC_SERVER_SYNACK, 2}, {LC_DATA_HELD, 3}, {LC_REPLAY_SEGMENTS, replayed_count()}},
               {{HC_FRAMES_WRITTEN, 3}, {HC_FRAMES_REPLAYED, 1}});
}

// A client segment of the peer without payload, next in its flow's sequence
void send_flags(Peer &peer, int kind, uint8_t flags) {
  ClientSegment s;
  s.kind = kind;
  s.peer = &peer;
  s.sequence = peer.client_isn + 1 + peer.sent;
  s.acknowledgment = (flags & TCP_ACK) ? peer.cookie + 1 : 0;
  s.flags = flags;
  bench->client_queue.push_back(s);
}

// The replayed segments at the server port are those of the peer's held frames, in chain order,
// byte for byte, each after the peer's ACK
void check_replay_exact(const Peer &peer, const char *where) {
  std::vector<std::vector<uint8_t>> expected;
  for (size_t f = 0; f < peer.frames.size(); ++f)
    for (auto &segment : expected_segments(peer, f)) expected.push_back(segment);
  const size_t ack = server_frame_of(peer, TCP_ACK, false);
  std::vector<size_t> replayed;
  for (size_t i = 0; i < bench->server_frames.size(); ++i)
    if (bench->server_frames[i].replay) replayed.push_back(i);
  EXPECT(replayed.size() == expected.size(), "%s: %zu segments replayed, %zu expected", where, replayed.size(),
         expected.size());
  for (size_t k = 0; k < replayed.size() && k < expected.size(); ++k) {
    EXPECT(bench->server_frames[replayed[k]].bytes == expected[k], "%s: replayed segment %zu differs", where, k);
    EXPECT(ack != SIZE_MAX && replayed[k] > ack, "%s: replayed segment %zu left ahead of the flow's ACK", where, k);
  }
}

// One run of the case below: flow A holds three frames of two cells, and a pure ACK of the flow is
// offered at ack_at cycles after the reset, or never when negative. Returns the cycle, after the
// reset, at which A's first frame was done, and whether the pending table retried a replay step.
struct StepRun {
  uint64_t done = 0;
  bool step_retried = false;
};

StepRun replay_with_ack_at(int64_t ack_at) {
  bench->reset();
  const uint64_t start = bench->cycle;
  Peer a = make_peer("flow A", 11);
  send_syn(a);
  for (size_t payload : {700u, 900u, 600u})
    EXPECT(send_data(a, SEGMENT_CLIENT_MISS, payload) == VERDICT_HOLD, "flow A's %zu-byte frame not held", payload);
  EXPECT(bench->top.link_cells == 6, "the link has %u cells in use, 6 held", bench->top.link_cells);
  const size_t verdicts = bench->verdicts.size();
  send_server_synack(a);

  StepRun run;
  bool offered = false;
  bench->run_until(
      [&] {
        if (!run.done && bench->frames_done > 0) run.done = bench->cycle - start;
        if (!offered && ack_at >= 0 && bench->cycle - start >= uint64_t(ack_at)) {
          send_flags(a, SEGMENT_CLIENT_HIT, TCP_ACK);
          offered = true;
        }
        return run.done && (ack_at < 0 || offered);
      },
      40000, "flow A's first frame done");
  settle();

  char where[64];
  std::snprintf(where, sizeof where, "pure ACK at cycle %" PRId64, ack_at);
  for (int op : bench->retried_ops) run.step_retried |= op == TABLE_REPLAY;
  check_replay_exact(a, where);
  if (ack_at >= 0)
    EXPECT(bench->verdicts.size() == verdicts + 1 && bench->verdicts.back() == VERDICT_FORWARD,
           "%s: the pure ACK was not forwarded", where);
  check_all_free(where);
  check_counts(where,
               {{LC_SYN_RECEIVED, 1}, {LC_SYNACK_SENT, 1}, {LC_ACK_VALID, 1}, {LC_CONTEXT_OPENED, 1},
                {LC_SERVER_SYNACK, 1}, {LC_DATA_HELD, 3}, {LC_REPLAY_SEGMENTS, replayed_count()}},
               {{HC_FRAMES_WRITTEN, 3}, {HC_FRAMES_REPLAYED, 3}, {HC_CELLS_TAKEN, 6}, {HC_CELLS_FREED, 6}});
  return run;
}

// A replay step that the pending table cancels, because another operation of its context is
// ahead of it, is issued again and still pops the frame it replayed. The pure ACK of a replaying
// flow is an operation of its context, so it is offered at each cycle around the end of the first
// frame until the table has retried a replay step at least once.
void test_replay_step_retried() {
  const StepRun reference = replay_with_ack_at(-1);
  int retried = 0, runs = 0;
  for (int offset = -16; offset <= 8; ++offset) {
    if (int64_t(reference.done) + offset < 0) continue;
    ++runs;
    retried += replay_with_ack_at(int64_t(reference.done) + offset).step_retried;
  }
  std::printf("  first frame done at cycle %" PRIu64 " after the reset; %d of %d runs retried a replay step\n",
              reference.done, retried, runs);
  EXPECT(retried > 0, "no run made the pending table retry a replay step, so the case missed its hazard");
}

// A side word that fails its parity frees its context, and its chain stays off the free list
// until a core reset, because nothing names it any more. The link's cells in use include the
// chain's, so the link goes on holding data. Flow B then opens the same context and is held and
// replayed as usual.
void test_side_parity_keeps_chain() {
  bench->reset();
  Peer a = make_peer("flow A", 11);
  send_syn(a);
  EXPECT(send_data(a, SEGMENT_CLIENT_MISS, 400) == VERDICT_HOLD, "flow A's opening data not held");
  EXPECT(send_data(a, SEGMENT_CLIENT_MISS, 900) == VERDICT_HOLD, "flow A's second frame not held");
  if (!bench->run_until([&] { return server_frame_of(a, TCP_SYN, false) != SIZE_MAX; }, 2000, "flow A's SYN")) return;
  bench->run(200);
  bench->inject(a.index(), {20}, true);
  const size_t discards = bench->discarded_indexes.size();
  if (!bench->run_until([&] { return bench->discarded_indexes.size() > discards; }, 20000,
                        "the failed parity of flow A's side word"))
    return;
  EXPECT(bench->discarded_indexes.back() == a.index(), "the failed check was at index %d, flow A's is %d",
         bench->discarded_indexes.back(), a.index());
  bench->run(500);
  EXPECT(bench->top.free_cells == ALL_CELLS - 3 && bench->top.link_cells == 3,
         "free count %u and link cells %u after the failed parity, 16,381 and 3 expected", bench->top.free_cells,
         bench->top.link_cells);
  send_server_synack(a);
  bench->run(5000);
  EXPECT(bench->inserts.empty(), "an insert for a context whose side word failed its parity");
  EXPECT(server_frame_of(a, TCP_ACK, false) == SIZE_MAX, "an ACK for a context whose side word failed its parity");

  Peer b = peer_at_index("flow B", a.index(), 5000);
  send_syn(b);
  EXPECT(send_data(b, SEGMENT_CLIENT_MISS, 300) == VERDICT_HOLD, "flow B's opening data not held");
  if (!bench->run_until([&] { return server_frame_of(b, TCP_SYN, false) != SIZE_MAX; }, 2000, "flow B's SYN")) return;
  send_server_synack(b);
  const size_t segments = expected_segments(b, 0).size();
  bench->run_until([&] { return replayed_count() >= segments; }, 40000, "flow B's replay");
  bench->run(3000);
  check_replay_exact(b, "flow B");
  EXPECT(bench->top.free_cells == ALL_CELLS - 3 && bench->top.link_cells == 3,
         "free count %u and link cells %u after flow B's replay, 16,381 and 3 expected", bench->top.free_cells,
         bench->top.link_cells);
  EXPECT(bench->top.link_holds_data, "the link holds flow A's three cells but reports no held data");
  check_counts("after flow B's replay",
               {{LC_SYN_RECEIVED, 2}, {LC_SYNACK_SENT, 2}, {LC_ACK_VALID, 2}, {LC_CONTEXT_OPENED, 2},
                {LC_SERVER_SYNACK, 1}, {LC_SEGMENT_DROPS, 1}, {LC_DATA_HELD, 3}, {LC_REPLAY_SEGMENTS, segments}},
               {{HC_FRAMES_WRITTEN, 3}, {HC_FRAMES_REPLAYED, 1}, {HC_CELLS_TAKEN, 4}, {HC_CELLS_FREED, 1},
                {HC_CHAINS_LOST, 0}});

  // The core reset returns every cell: reset() waits for the free list to be rebuilt.
  bench->reset();
  EXPECT(bench->top.free_cells == ALL_CELLS && bench->top.link_cells == 0 && !bench->top.link_holds_data,
         "after the core reset: free count %u, link cells %u", bench->top.free_cells, bench->top.link_cells);
}

// A side word bit outside the hold tail and count fails the side word's check while its hold
// parity passes, so the chain is freed at once as for any other failed check, and no cell stays
// off the free list. One run flips a deadline bit, one a neighbour index bit, the two ranges of
// the other parity. Flow B then opens the same context and is held and replayed as usual.
void side_parity_frees_chain(int bit) {
  bench->reset();
  char where[64];
  std::snprintf(where, sizeof where, "side word bit %d", bit);
  Peer a = make_peer("flow A", 11);
  send_syn(a);
  EXPECT(send_data(a, SEGMENT_CLIENT_MISS, 400) == VERDICT_HOLD, "%s: flow A's opening data not held", where);
  EXPECT(send_data(a, SEGMENT_CLIENT_MISS, 900) == VERDICT_HOLD, "%s: flow A's second frame not held", where);
  if (!bench->run_until([&] { return server_frame_of(a, TCP_SYN, false) != SIZE_MAX; }, 2000, "flow A's SYN")) return;
  bench->run(200);
  EXPECT(bench->top.free_cells == ALL_CELLS - 3 && bench->top.link_cells == 3,
         "%s: free count %u and link cells %u with flow A's chain, 16,381 and 3 expected", where,
         bench->top.free_cells, bench->top.link_cells);
  bench->inject(a.index(), {bit}, true);
  const size_t discards = bench->discarded_indexes.size();
  if (!bench->run_until([&] { return bench->discarded_indexes.size() > discards; }, 20000,
                        "the failed parity of flow A's side word"))
    return;
  EXPECT(bench->discarded_indexes.back() == a.index(), "%s: the failed check was at index %d, flow A's is %d", where,
         bench->discarded_indexes.back(), a.index());
  bench->run(500);
  check_all_free(where);
  EXPECT(!bench->top.link_holds_data, "%s: the link still holds data after flow A's chain was freed", where);
  send_server_synack(a);
  bench->run(5000);
  EXPECT(bench->inserts.empty(), "%s: an insert for a context that failed its check", where);
  EXPECT(server_frame_of(a, TCP_ACK, false) == SIZE_MAX, "%s: an ACK for a context that failed its check", where);

  Peer b = peer_at_index("flow B", a.index(), 5000);
  send_syn(b);
  EXPECT(send_data(b, SEGMENT_CLIENT_MISS, 300) == VERDICT_HOLD, "%s: flow B's opening data not held", where);
  if (!bench->run_until([&] { return server_frame_of(b, TCP_SYN, false) != SIZE_MAX; }, 2000, "flow B's SYN")) return;
  send_server_synack(b);
  const size_t segments = expected_segments(b, 0).size();
  bench->run_until([&] { return replayed_count() >= segments; }, 40000, "flow B's replay");
  bench->run(3000);
  check_replay_exact(b, where);
  check_all_free(where);
  EXPECT(!bench->top.link_holds_data, "%s: the link holds data after flow B's replay", where);
  check_counts(where,
               {{LC_SYN_RECEIVED, 2}, {LC_SYNACK_SENT, 2}, {LC_ACK_VALID, 2}, {LC_CONTEXT_OPENED, 2},
                {LC_SERVER_SYNACK, 1}, {LC_SEGMENT_DROPS, 1}, {LC_DATA_HELD, 3}, {LC_REPLAY_SEGMENTS, segments}},
               {{HC_FRAMES_WRITTEN, 3}, {HC_FRAMES_REPLAYED, 1}, {HC_CELLS_TAKEN, 4}, {HC_CELLS_FREED, 4},
                {HC_CHAINS_LOST, 0}});
}

void test_side_parity_frees_chain() {
  side_parity_frees_chain(40);
  side_parity_frees_chain(4);
}

// An sram reset cuts the write of flow A's second frame. That frame is lost, and the chain that
// holds it is freed with the first frame, which was written and confirmed. The context stays, so
// A's SYN-ACK completes its handshake with nothing to replay.
void test_sram_reset_frees_chain() {
  bench->reset();
  Peer a = make_peer("flow A", 11);
  send_syn(a);
  EXPECT(send_data(a, SEGMENT_CLIENT_MISS, 400) == VERDICT_HOLD, "flow A's opening data not held");
  bench->run(500);
  const size_t verdicts = bench->verdicts.size();
  bench->client_queue.push_back(data_segment(a, SEGMENT_CLIENT_MISS, 1460));
  if (!bench->run_until([&] { return bench->verdicts.size() > verdicts; }, 4000, "the second frame's verdict")) return;
  EXPECT(bench->verdicts.back() == VERDICT_HOLD, "flow A's second frame not held");
  bench->run(100);
  bench->set_sram_reset(true);
  bench->run(2000);
  bench->set_sram_reset(false);
  bench->run_until([&] { return bench->held_lanes.empty(); }, 4000, "the held frame's words");
  bench->run(2000);
  EXPECT(bench->top.free_cells == ALL_CELLS && bench->top.link_cells == 0,
         "free count %u and link cells %u after the sram reset, every cell expected back", bench->top.free_cells,
         bench->top.link_cells);
  EXPECT(bench->hold_counts[HC_CHAINS_LOST] == 1, "HC_CHAINS_LOST counted %" PRIu64 ", one frame lost",
         bench->hold_counts[HC_CHAINS_LOST]);

  send_server_synack(a);
  settle();
  EXPECT(server_frame_of(a, TCP_ACK, false) != SIZE_MAX, "no ACK of flow A, whose context the sram reset keeps");
  EXPECT(replayed_count() == 0, "%zu segments replayed from a freed chain", replayed_count());
  check_all_free("after flow A's handshake");
  check_counts("after flow A's handshake",
               {{LC_SYN_RECEIVED, 1}, {LC_SYNACK_SENT, 1}, {LC_ACK_VALID, 1}, {LC_CONTEXT_OPENED, 1},
                {LC_SERVER_SYNACK, 1}, {LC_DATA_HELD, 2}},
               {{HC_FRAMES_WRITTEN, 1}, {HC_FRAMES_REPLAYED, 0}, {HC_CELLS_TAKEN, 4}, {HC_CELLS_FREED, 4},
                {HC_CHAINS_LOST, 1}});
}

// The lost frame's chain, and only that chain, is freed. Flow A's frame is cut by an sram reset,
// and A's client resets the flow during the sram reset, which frees A's context and chain. Flow B
// opens the same context at once with data, whose admission waits for the sram reset to end at
// one of several delays. B's frame is written after the reset, so it survives and is replayed
// after B's ACK.
void test_lost_frame_new_flow() {
  for (int delay : {0, 1, 2, 4, 8, 16, 32, 64, 200}) {
    bench->reset();
    Peer a = make_peer("flow A", 11);
    Peer b = peer_at_index("flow B", a.index(), 5000);
    send_syn(a);
    const size_t verdicts = bench->verdicts.size();
    bench->client_queue.push_back(data_segment(a, SEGMENT_CLIENT_MISS, 1460));
    if (!bench->run_until([&] { return bench->verdicts.size() > verdicts; }, 4000, "flow A's verdict")) return;
    EXPECT(bench->verdicts.back() == VERDICT_HOLD, "flow A's frame not held");
    bench->run(100);
    bench->set_sram_reset(true);
    send_flags(a, SEGMENT_CLIENT_MISS, TCP_RST);
    if (!bench->run_until([&] { return server_frame_of(a, TCP_RST, false) != SIZE_MAX; }, 4000, "flow A's RST")) return;
    send_syn(b);
    bench->client_queue.push_back(data_segment(b, SEGMENT_CLIENT_MISS, 300));
    bench->run_until([&] { return bench->client_queue.empty(); }, 4000, "flow B's opening ACK taken");
    bench->run(uint64_t(delay));
    bench->set_sram_reset(false);
    if (!bench->run_until([&] { return bench->verdicts.size() > verdicts + 1; }, 4000, "flow B's verdict")) return;
    EXPECT(bench->verdicts.back() == VERDICT_HOLD, "flow B's frame not held (reset ends %d cycles after its ACK)",
           delay);
    bench->run_until([&] { return bench->held_lanes.empty(); }, 4000, "flow B's frame words");
    bench->run(2000);
    send_server_synack(b);
    settle();

    char where[64];
    std::snprintf(where, sizeof where, "sram reset ending %d cycles after flow B's ACK", delay);
    check_replay_exact(b, where);
    check_all_free(where);
    EXPECT(bench->hold_counts[HC_CHAINS_LOST] <= 1, "%s: HC_CHAINS_LOST counted %" PRIu64 ", only A's frame lost",
           where, bench->hold_counts[HC_CHAINS_LOST]);
    EXPECT(bench->link_counts[LC_DATA_HELD] == 2 && bench->link_counts[LC_CLIENT_RST] == 1,
           "%s: LC_DATA_HELD %" PRIu64 " and LC_CLIENT_RST %" PRIu64 ", 2 and 1 expected", where,
           bench->link_counts[LC_DATA_HELD], bench->link_counts[LC_CLIENT_RST]);
  }
}

// IPv6 data of the dual-stack variant is held and replayed under the rules of IPv4 data. Two frames
// behind extension headers, the second with its payload at byte 138, the deepest that whole
// extension headers allow untagged under the payload limit, are held and replayed after the flow's
// IPv6 ACK with their extension headers and each chunk's payload length. Admission's first check
// refuses a frame whose payload starts at byte 146 or 186, one whose TCP header starts at byte 134
// and one of 1,533 bytes, and the context and held frames stay.
void test_ipv6_held_and_replayed() {
  bench->reset();
  Peer a = make_peer6("flow A", 11);
  send_syn(a);
  EXPECT(send_data(a, SEGMENT_CLIENT_MISS, 400, 24) == VERDICT_HOLD, "the opening IPv6 data not held");
  EXPECT(send_data(a, SEGMENT_CLIENT_MISS, 1300, 64) == VERDICT_HOLD,
         "the IPv6 frame with its payload at byte 138 not held");
  EXPECT(send_data(a, SEGMENT_CLIENT_MISS, 200, 72) == VERDICT_DROP,
         "the IPv6 frame with its payload at byte 146 not refused");
  EXPECT(send_data(a, SEGMENT_CLIENT_MISS, 200, 72, 40) == VERDICT_DROP,
         "the IPv6 frame with its payload at byte 186 not refused");
  EXPECT(send_data(a, SEGMENT_CLIENT_MISS, 300, 80) == VERDICT_DROP,
         "the IPv6 frame with its TCP header at byte 134 not refused");
  EXPECT(send_data(a, SEGMENT_CLIENT_MISS, 1395, 64) == VERDICT_DROP, "the 1,533-byte IPv6 frame not refused");
  a.frames.resize(2);
  EXPECT(bench->top.link_cells == 4, "the link has %u cells in use, 4 held", bench->top.link_cells);
  send_server_synack(a);
  settle();

  EXPECT(server_frame_of(a, TCP_ACK, false) != SIZE_MAX, "no IPv6 ACK of flow A at the server port");
  check_replay_exact(a, "IPv6");
  size_t k = 0, f = 0;
  for (const PortFrame &frame : bench->server_frames) {
    if (!frame.replay || f >= a.frames.size()) continue;
    const erhu::detail::HeldFrame &held = a.frames[f];
    const std::string problem =
        ipv6_segment_check::check(held.bytes, held.tcp_offset, held.payload_offset, k, a.delta(), frame.bytes);
    EXPECT(problem.empty(), "IPv6 frame %zu: %s", f, problem.c_str());
    if (++k == held.chunks()) k = 0, ++f;
  }
  check_all_free("after the IPv6 replay");
  check_counts("after the IPv6 replay",
               {{LC_SYN_RECEIVED, 1}, {LC_SYNACK_SENT, 1}, {LC_ACK_VALID, 1}, {LC_CONTEXT_OPENED, 1},
                {LC_SERVER_SYNACK, 1}, {LC_DATA_HELD, 2}, {LC_DATA_REFUSED, 4}, {LC_REPLAY_SEGMENTS, replayed_count()}},
               {{HC_FRAMES_WRITTEN, 2}, {HC_FRAMES_REPLAYED, 2}, {HC_CELLS_TAKEN, 4}, {HC_CELLS_FREED, 4}});
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  Verilated::threadContextp()->errorLimit(1 << 30);
  bench = new Bench;
  bool trace = false, verbose = false;
  for (int i = 1; i < argc; ++i) {
    if (std::string(argv[i]) == "--trace") trace = true;
    if (std::string(argv[i]) == "--verbose") verbose = true;
  }
  bench->sram.trace = trace;

  // Cases that the RTL as built fails, with their reason. They still run and print their
  // failures, but do not fail the run; one that passes does, so that the list is kept exact.
  const std::map<std::string, std::string> listed_misses = {};

  struct Case {
    const char *name;
    void (*body)();
  };
  const Case cases[] = {
      {"held_data_replayed", test_held_data_replayed},
      {"replay_waits_for_ack", test_replay_waits_for_ack},
      {"waiting_error_frees_chain", test_waiting_error_frees_chain},
      {"replay_error_frees_chain", test_replay_error_frees_chain},
      {"replay_step_finds_error", test_replay_step_finds_error},
      {"queued_replay_error", test_queued_replay_error},
      {"replay_error_new_flow_with_data", test_replay_error_new_flow_with_data},
      {"replay_error_new_flow_without_data", test_replay_error_new_flow_without_data},
      {"replay_step_retried", test_replay_step_retried},
      {"side_parity_keeps_chain", test_side_parity_keeps_chain},
      {"side_parity_frees_chain", test_side_parity_frees_chain},
      {"sram_reset_frees_chain", test_sram_reset_frees_chain},
      {"lost_frame_new_flow", test_lost_frame_new_flow},
#ifdef DUAL_STACK
      {"ipv6_held_and_replayed", test_ipv6_held_and_replayed},
#endif
  };
  int passed = 0, failed = 0, missed = 0;
  for (const Case &c : cases) {
    const int before = failures;
    std::printf("%s\n", c.name);
    try {
      c.body();
    } catch (const std::exception &error) {
      fail("%s stopped at cycle %" PRIu64 ": %s", c.name, bench->cycle, error.what());
    }
    const bool clean = failures == before;
    auto listed = listed_misses.find(c.name);
    if (listed != listed_misses.end()) {
      if (clean) {
        fail("%s passes but is listed as a miss", c.name);
        ++failed;
      } else {
        failures = before;
        ++missed;
        std::printf("MISS %s, listed: %s\n", c.name, listed->second.c_str());
      }
      continue;
    }
    if (!clean && verbose) print_chains();
    std::printf("%s %s (cycle %" PRIu64 ")\n", clean ? "PASS" : "FAIL", c.name, bench->cycle);
    clean ? ++passed : ++failed;
  }
  std::printf("%d listed misses\n", missed);
  std::printf("%d passed, %d failed\n", passed, failed);
  delete bench;
  return failed == 0 ? 0 : 1;
}
