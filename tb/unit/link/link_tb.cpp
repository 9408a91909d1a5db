// Link controller unit tests: SipHash core, cookie engine, handshakes, timers and pipeline hazards
#include <verilated.h>

#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "Vlink_unit_top.h"
#include "reference.h"

using reference::Flow;
using reference::FrameFields;
using reference::Key;

namespace {

// Variant: the dual-stack build defines DUAL_STACK and takes the dual-stack sizes
#ifdef DUAL_STACK
constexpr bool kDual = true;
#else
constexpr bool kDual = false;
#endif
constexpr int CONTEXTS = kDual ? 512 : 2048;
constexpr int INDEX_SHIFT = kDual ? 23 : 21;

uint32_t bucket_of(uint32_t hash) { return kDual ? hash & 0xffff : hash & 0x1ffff; }
uint32_t tag_of(uint32_t hash) { return (hash >> (kDual ? 16 : 17)) & 0x7f; }

// 128-bit ports: word 0 holds address bits [31:0], and word 3 the upper array's first word
void set_address(uint32_t *port, const uint32_t upper[3], uint32_t low) {
  port[0] = low;
  for (int i = 0; i < 3; i++) port[3 - i] = upper[i];
}

void get_address(const uint32_t *port, uint32_t upper[3], uint32_t &low) {
  low = port[0];
  for (int i = 0; i < 3; i++) upper[i] = port[3 - i];
}

bool same_flow(const Flow &a, const Flow &b) {
  for (int i = 0; i < 3; i++)
    if (a.client_upper[i] != b.client_upper[i] || a.server_upper[i] != b.server_upper[i]) return false;
  return a.client_addr == b.client_addr && a.server_addr == b.server_addr && a.client_port == b.client_port &&
         a.server_port == b.server_port;
}

// Encodings of the shared package
constexpr int SEGMENT_CLIENT_SYN = 0, SEGMENT_CLIENT_MISS = 1, SEGMENT_SERVER_SYNACK = 2,
              SEGMENT_SERVER_RST = 3, SEGMENT_CLIENT_REOPEN = 4, SEGMENT_SERVER_SYNACK_HIT = 5,
              SEGMENT_CLIENT_HIT = 6;
constexpr int OP_INSERT = 3, OP_DELETE = 4;
constexpr int STATUS_HIT = 1, STATUS_REFUSED = 2;
constexpr uint8_t TCP_FIN = 0x01, TCP_SYN = 0x02, TCP_RST = 0x04, TCP_PSH = 0x08, TCP_ACK = 0x10;
enum LinkEvent {
  LC_SYN_RECEIVED, LC_SYNACK_SENT, LC_SYNACK_DROPS, LC_ACK_VALID, LC_ACK_INVALID, LC_CONTEXT_OPENED,
  LC_CONTEXT_BUSY, LC_SERVER_SYNACK, LC_SERVER_RST, LC_SYN_RETRIES, LC_GIVE_UPS, LC_INSERT_REFUSED,
  LC_CLIENT_RST, LC_DATA_REFUSED, LC_SEGMENT_DROPS, LC_REOPENED, LC_CONTEXT_TAKEN, LC_SYNACK_REPEATED
};
constexpr int EVENTS = 18;
const char *EVENT_NAMES[EVENTS] = {"SYN_RECEIVED", "SYNACK_SENT", "SYNACK_DROPS", "ACK_VALID", "ACK_INVALID",
                               "CONTEXT_OPENED", "CONTEXT_BUSY", "SERVER_SYNACK", "SERVER_RST", "SYN_RETRIES",
                               "GIVE_UPS", "INSERT_REFUSED", "CLIENT_RST", "DATA_REFUSED", "SEGMENT_DROPS",
                               "REOPENED", "CONTEXT_TAKEN", "SYNACK_REPEATED"};
// Pending table ops as the update-stage probe shows them
constexpr int TABLE_TIMER = 1, TABLE_CLIENT = 2, TABLE_SYNACK_CHECK = 3, TABLE_SYNACK_COMMIT = 4, TABLE_SERVER_RST = 5,
              TABLE_INSERT_DONE = 6;
constexpr int TIMER_UNIT = 125;

struct ClientSegment {
  int kind = SEGMENT_CLIENT_MISS;
  uint64_t destination_mac = 0, source_mac = 0;
  bool vlan_valid = false;
  uint16_t vlan_tci = 0;
  bool ipv6 = false;
  Flow flow{};
  uint32_t sequence = 0, acknowledgment = 0;
  uint8_t flags = 0;
  bool mss_valid = false;
  uint16_t mss = 0;
  uint16_t payload_length = 0;
  uint32_t hash = 0;
};

struct ServerSegment {
  int kind = SEGMENT_SERVER_SYNACK;
  Flow flow{};
  uint32_t sequence = 0, acknowledgment = 0;
  uint8_t flags = 0;
  uint32_t hash = 0;
  uint32_t offset = 0;
};

struct Frame {
  std::vector<uint8_t> bytes;
  uint64_t cycle, ticks;
};

struct SpliceRequest {
  int op;
  uint32_t bucket, tag;
  Flow flow;
  uint32_t offset;
};

struct UpdateRecord {
  uint64_t cycle;
  int op, index;
  uint32_t units;
};

VerilatedContext *context;
Vlink_unit_top *top;

std::string hex(const std::vector<uint8_t> &bytes) {
  std::string out;
  char text[4];
  for (size_t i = 0; i < bytes.size(); i++) {
    snprintf(text, sizeof text, "%02x", bytes[i]);
    out += text;
    if (i % 2 == 1) out += ' ';
  }
  return out;
}

// Test bench state around the model
class Bench {
 public:
  uint16_t mss_table[4] = {536, 1220, 1440, 1460};
  uint16_t synack_window = 16384, syn_window = 65535;
  Key key_current{{0x03020100, 0x07060504, 0x0b0a0908, 0x0f0e0d0c}};
  Key key_previous{{0, 0, 0, 0}};
  int key_id = 0;
  uint32_t slot_counter = 0;
  int tick_period = 0;
  int splice_latency = 24;
  int splice_status = STATUS_HIT;
  bool client_sink_ready = true, server_sink_ready = true;
  bool reset_level = false;

  uint64_t cycle = 0, ticks = 0;
  uint64_t pending_ticks = 0;
  std::deque<ClientSegment> client_queue;
  std::deque<ServerSegment> server_queue;
  std::vector<Frame> client_frames, server_frames;
  std::vector<uint8_t> client_partial, server_partial;
  std::vector<SpliceRequest> splice_requests;
  std::deque<std::pair<uint64_t, int>> splice_responses;
  std::vector<bool> verdicts;
  uint64_t event_counts[EVENTS] = {};
  std::vector<UpdateRecord> updates;
  std::vector<int> neighbour_writes;
  std::vector<int> scrubbed_ops;
  std::vector<UpdateRecord> cancelled;  // ops cancelled in the pipeline, left out of updates
  uint64_t client_wait = 0, client_wait_max = 0;
  std::vector<uint64_t> client_accept_cycles, server_accept_cycles;
  bool record_updates = true;

  uint32_t units() const { return uint32_t(ticks / TIMER_UNIT) & 0xfff; }

  void apply_inputs() {
    top->reset = reset_level;
    for (int i = 0; i < 4; i++) {
      top->key_current[i] = key_current.words[i];
      top->key_previous[i] = key_previous.words[i];
    }
    top->key_id_current = key_id;
    top->slot_counter = slot_counter;
    top->mss_table = (uint64_t(mss_table[3]) << 48) | (uint64_t(mss_table[2]) << 32) |
                     (uint64_t(mss_table[1]) << 16) | mss_table[0];
    top->synack_window = synack_window;
    top->syn_window = syn_window;
    top->time_ticks = uint32_t(ticks);

    bool tick = false;
    if (!reset_level) {
      if (pending_ticks > 0) tick = true;
      else if (tick_period > 0 && cycle % tick_period == 0) tick = true;
    }
    top->tick = tick;

    top->client_valid = !client_queue.empty();
    if (!client_queue.empty()) {
      const ClientSegment &s = client_queue.front();
      top->client_kind = s.kind;
      top->client_destination_mac = s.destination_mac;
      top->client_source_mac = s.source_mac;
      top->client_vlan_valid = s.vlan_valid;
      top->client_vlan_tci = s.vlan_tci;
      top->client_ipv6 = s.ipv6;
      set_address(top->client_client_addr.data(), s.flow.client_upper, s.flow.client_addr);
      set_address(top->client_server_addr.data(), s.flow.server_upper, s.flow.server_addr);
      top->client_client_port = s.flow.client_port;
      top->client_server_port = s.flow.server_port;
      top->client_sequence = s.sequence;
      top->client_acknowledgment = s.acknowledgment;
      top->client_flags = s.flags;
      top->client_window = 64240;
      top->client_mss_valid = s.mss_valid;
      top->client_mss = s.mss;
      top->client_payload_length = s.payload_length;
      top->client_tuple_hash = s.hash;
    }

    top->server_valid = !server_queue.empty();
    if (!server_queue.empty()) {
      const ServerSegment &s = server_queue.front();
      top->server_kind = s.kind;
      top->server_ipv6 = s.flow.ipv6;
      set_address(top->server_client_addr.data(), s.flow.client_upper, s.flow.client_addr);
      set_address(top->server_server_addr.data(), s.flow.server_upper, s.flow.server_addr);
      top->server_client_port = s.flow.client_port;
      top->server_server_port = s.flow.server_port;
      top->server_sequence = s.sequence;
      top->server_acknowledgment = s.acknowledgment;
      top->server_flags = s.flags;
      top->server_tuple_hash = s.hash;
      top->server_offset = s.offset;
    }

    top->splice_request_ready = 1;
    top->splice_response_valid = 0;
    top->splice_status = 0;
    if (!splice_responses.empty() && splice_responses.front().first == cycle) {
      top->splice_response_valid = 1;
      top->splice_status = splice_responses.front().second;
    }
    top->client_local_ready = client_sink_ready;
    top->server_local_ready = server_sink_ready;
  }

  static void collect(uint32_t word, std::vector<uint8_t> &partial, std::vector<Frame> &frames, uint64_t at,
                      uint64_t at_ticks, const char *port) {
    bool sof = (word >> 19) & 1, eof = (word >> 18) & 1, odd = (word >> 17) & 1;
    if (sof && !partial.empty()) {
      printf("  note: %s lane frame restarted without eof\n", port);
      partial.clear();
    }
    partial.push_back(uint8_t(word >> 8));
    if (!(eof && odd)) partial.push_back(uint8_t(word));
    if (eof) {
      frames.push_back({partial, at, at_ticks});
      partial.clear();
    }
  }

  void step() {
    top->clk = 0;
    apply_inputs();
    top->eval();
    context->timeInc(1);

    bool client_take = top->client_valid && top->client_ready;
    bool server_take = top->server_valid && top->server_ready;
    bool splice_take = top->splice_request_valid && top->splice_request_ready;
    bool tick = top->tick;
    if (top->client_local_valid && top->client_local_ready)
      collect(top->client_local_word, client_partial, client_frames, cycle, ticks, "client");
    if (top->server_local_valid && top->server_local_ready)
      collect(top->server_local_word, server_partial, server_frames, cycle, ticks, "server");
    for (int i = 0; i < EVENTS; i++)
      if ((top->events >> i) & 1) event_counts[i]++;
    if (top->verdict_valid) verdicts.push_back(top->verdict_forward);
    if (top->probe_update_valid && record_updates)
      (top->probe_cancel ? cancelled : updates)
          .push_back({cycle, int(top->probe_update_op), int(top->probe_update_index), units()});
    if (top->probe_scrub) scrubbed_ops.push_back(int(top->probe_update_op));
    if (top->probe_neighbour_write) neighbour_writes.push_back(int(top->probe_neighbour_index));
    if (splice_take) {
      SpliceRequest request{int(top->splice_op), top->splice_bucket, top->splice_tag, {}, top->splice_offset};
      get_address(top->splice_client_addr.data(), request.flow.client_upper, request.flow.client_addr);
      get_address(top->splice_server_addr.data(), request.flow.server_upper, request.flow.server_addr);
      request.flow.client_port = uint16_t(top->splice_client_port);
      request.flow.server_port = uint16_t(top->splice_server_port);
      splice_requests.push_back(request);
      splice_responses.push_back({cycle + splice_latency, splice_status});
    }
    if (!client_queue.empty() && !client_take) {
      client_wait++;
      if (client_wait > client_wait_max) client_wait_max = client_wait;
    }

    top->clk = 1;
    top->eval();
    context->timeInc(1);

    if (client_take) {
      client_queue.pop_front();
      client_accept_cycles.push_back(cycle);
      client_wait = 0;
    }
    if (server_take) {
      server_queue.pop_front();
      server_accept_cycles.push_back(cycle);
    }
    if (!splice_responses.empty() && splice_responses.front().first == cycle) splice_responses.pop_front();
    if (tick) {
      ticks++;
      if (pending_ticks > 0) pending_ticks--;
    }
    cycle++;
  }

  void run(uint64_t cycles) {
    for (uint64_t i = 0; i < cycles; i++) step();
  }

  bool run_until(const std::function<bool()> &condition, uint64_t limit) {
    for (uint64_t i = 0; i < limit; i++) {
      if (condition()) return true;
      step();
    }
    return condition();
  }

  // Apply ticks one a cycle until the coarse time reaches the given unit count
  void advance_to_units(uint32_t target) {
    uint64_t target_ticks = uint64_t(target) * TIMER_UNIT;
    if (target_ticks > ticks) pending_ticks = target_ticks - ticks;
    run_until([&] { return pending_ticks == 0; }, 10000000);
  }

  void reset() {
    client_queue.clear();
    server_queue.clear();
    client_frames.clear();
    server_frames.clear();
    client_partial.clear();
    server_partial.clear();
    splice_requests.clear();
    splice_responses.clear();
    verdicts.clear();
    updates.clear();
    cancelled.clear();
    neighbour_writes.clear();
    scrubbed_ops.clear();
    client_accept_cycles.clear();
    server_accept_cycles.clear();
    for (auto &count : event_counts) count = 0;
    pending_ticks = 0;
    client_wait = client_wait_max = 0;
    client_sink_ready = server_sink_ready = true;
    splice_status = STATUS_HIT;
    splice_latency = 24;
    reset_level = true;
    run(4);
    reset_level = false;
    ticks = 0;
    run_until([] { return !top->probe_clearing; }, 10000);
    for (auto &count : event_counts) count = 0;
    updates.clear();
    cancelled.clear();
  }
};

Bench bench;

// Test bookkeeping
int checks_failed_in_test = 0;

void check(bool condition, const char *format, ...) __attribute__((format(printf, 2, 3)));
void check(bool condition, const char *format, ...) {
  if (condition) return;
  checks_failed_in_test++;
  va_list arguments;
  va_start(arguments, format);
  printf("  FAIL: ");
  vprintf(format, arguments);
  printf("\n");
  va_end(arguments);
}

void check_frame(const std::vector<uint8_t> &got, const std::vector<uint8_t> &expected, const char *what) {
  if (got == expected) return;
  checks_failed_in_test++;
  printf("  FAIL: %s differs\n    got      %s\n    expected %s\n", what, hex(got).c_str(), hex(expected).c_str());
}

void check_events(const std::vector<std::pair<int, uint64_t>> &expected) {
  uint64_t want[EVENTS] = {};
  for (auto &entry : expected) want[entry.first] = entry.second;
  for (int i = 0; i < EVENTS; i++)
    check(bench.event_counts[i] == want[i], "counter %s is %" PRIu64 ", expected %" PRIu64, EVENT_NAMES[i],
          bench.event_counts[i], want[i]);
}

// Protocol helpers
struct Peer {
  Flow flow;
  uint64_t destination_mac, source_mac;
  bool vlan_valid;
  uint16_t vlan_tci;
  uint32_t client_isn;
  bool mss_valid;
  uint16_t mss;
  uint32_t cookie = 0;

  uint32_t hash() const { return reference::tuple_hash(flow); }
  int index() const { return int(hash() >> INDEX_SHIFT); }
  int mss_index(const uint16_t table[4]) const {
    int index = 0;
    for (int i = 1; i < 4; i++)
      if (mss_valid && mss >= table[i]) index = i;
    return index;
  }
};

Peer make_peer(uint32_t seed, bool vlan = false) {
  Peer peer;
  peer.flow = {0x0a000000u | (seed & 0xffff), 0xc0a80a05u, uint16_t(40000 + seed % 20000), 443};
  peer.destination_mac = 0x02005e0000a1ULL;
  peer.source_mac = 0x0200c1000000ULL | (seed & 0xff);
  peer.vlan_valid = vlan;
  peer.vlan_tci = vlan ? 0x2064 : 0;
  peer.client_isn = 0x1000 + seed * 7919u;
  peer.mss_valid = true;
  peer.mss = 1460;
  return peer;
}

ClientSegment client_segment(const Peer &peer, int kind, uint8_t flags, uint32_t sequence, uint32_t acknowledgment,
                             uint16_t payload = 0) {
  ClientSegment s;
  s.kind = kind;
  s.destination_mac = peer.destination_mac;
  s.source_mac = peer.source_mac;
  s.vlan_valid = peer.vlan_valid;
  s.vlan_tci = peer.vlan_tci;
  s.ipv6 = peer.flow.ipv6;
  s.flow = peer.flow;
  s.sequence = sequence;
  s.acknowledgment = acknowledgment;
  s.flags = flags;
  s.mss_valid = kind == SEGMENT_CLIENT_SYN && peer.mss_valid;
  s.mss = peer.mss;
  s.payload_length = payload;
  s.hash = peer.hash();
  return s;
}

ServerSegment server_segment(const Peer &peer, int kind, uint8_t flags, uint32_t sequence, uint32_t acknowledgment) {
  ServerSegment s;
  s.kind = kind;
  s.flow = peer.flow;
  s.sequence = sequence;
  s.acknowledgment = acknowledgment;
  s.flags = flags;
  s.hash = peer.hash();
  return s;
}

// A frame toward the client swaps the addresses and ports of the flow; IPv6 flows take the IPv6 form
std::vector<uint8_t> flow_frame(const Peer &peer, bool to_client, uint64_t destination_mac, uint64_t source_mac,
                                uint32_t sequence, uint32_t acknowledgment, uint8_t flags, uint16_t window, int mss) {
  const Flow &f = peer.flow;
  FrameFields fields{destination_mac, source_mac, peer.vlan_valid, peer.vlan_tci,
                     to_client ? f.server_addr : f.client_addr, to_client ? f.client_addr : f.server_addr,
                     to_client ? f.server_port : f.client_port, to_client ? f.client_port : f.server_port,
                     sequence, acknowledgment, flags, window, mss};
  fields.ipv6 = f.ipv6;
  for (int i = 0; i < 3; i++) {
    fields.source_upper[i] = to_client ? f.server_upper[i] : f.client_upper[i];
    fields.destination_upper[i] = to_client ? f.client_upper[i] : f.server_upper[i];
  }
  return reference::frame(fields);
}

std::vector<uint8_t> expected_synack(const Peer &peer, uint32_t cookie) {
  return flow_frame(peer, true, peer.source_mac, peer.destination_mac, cookie, peer.client_isn + 1,
                    TCP_SYN | TCP_ACK, bench.synack_window, bench.mss_table[peer.mss_index(bench.mss_table)]);
}

std::vector<uint8_t> expected_to_server(const Peer &peer, uint8_t flags, uint32_t sequence, uint32_t acknowledgment,
                                        uint16_t window, int mss) {
  return flow_frame(peer, false, peer.destination_mac, peer.source_mac, sequence, acknowledgment, flags, window, mss);
}

std::vector<uint8_t> expected_syn(const Peer &peer) {
  return expected_to_server(peer, TCP_SYN, peer.client_isn, 0, bench.syn_window,
                            bench.mss_table[peer.mss_index(bench.mss_table)]);
}

std::vector<uint8_t> expected_rst_to_client(const Peer &peer) {
  return flow_frame(peer, true, peer.source_mac, peer.destination_mac, peer.cookie + 1, peer.client_isn + 1,
                    TCP_RST | TCP_ACK, 0, -1);
}

std::vector<uint8_t> expected_rst_to_server(const Peer &peer) {
  return expected_to_server(peer, TCP_RST, peer.client_isn + 1, 0, 0, -1);
}

bool wait_client_frames(size_t count, uint64_t limit = 400) {
  return bench.run_until([&] { return bench.client_frames.size() >= count; }, limit);
}

bool wait_server_frames(size_t count, uint64_t limit = 400) {
  return bench.run_until([&] { return bench.server_frames.size() >= count; }, limit);
}

// SYN in, cookie SYN-ACK out
bool do_syn(Peer &peer) {
  size_t before = bench.client_frames.size();
  bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_SYN, TCP_SYN, peer.client_isn, 0));
  if (!wait_client_frames(before + 1)) {
    check(false, "no SYN-ACK");
    return false;
  }
  int mss_index = peer.mss_index(bench.mss_table);
  peer.cookie = reference::cookie(bench.key_current, bench.key_id, peer.flow,
                                   peer.client_isn, bench.slot_counter, mss_index);
  check_frame(bench.client_frames.back().bytes, expected_synack(peer, peer.cookie), "SYN-ACK");
  return true;
}

// Valid ACK in, SYN to the server out
bool do_ack(const Peer &peer) {
  size_t before = bench.server_frames.size();
  bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_MISS, TCP_ACK, peer.client_isn + 1,
                                              peer.cookie + 1));
  if (!wait_server_frames(before + 1)) {
    check(false, "no SYN to the server");
    return false;
  }
  check_frame(bench.server_frames.back().bytes, expected_syn(peer), "SYN to the server");
  int learnt = bench.neighbour_writes.empty() ? -1 : bench.neighbour_writes.back();
  int expected = reference::neighbour_index(peer.destination_mac, peer.source_mac, peer.vlan_valid, peer.vlan_tci);
  check(learnt == expected, "neighbour index %d learnt, expected %d", learnt, expected);
  return true;
}

bool open_flow(Peer &peer) { return do_syn(peer) && do_ack(peer); }

// Server SYN-ACK in, insert out, and the ACK to the server once the insert is answered
bool do_server_synack(const Peer &peer, uint32_t server_isn) {
  size_t before = bench.server_frames.size();
  size_t requests = bench.splice_requests.size();
  bench.server_queue.push_back(server_segment(peer, SEGMENT_SERVER_SYNACK, TCP_SYN | TCP_ACK, server_isn,
                                              peer.client_isn + 1));
  bench.run_until([&] { return bench.splice_requests.size() > requests; }, 200);
  if (bench.splice_requests.size() <= requests) {
    check(false, "no insert request");
    return false;
  }
  const SpliceRequest &r = bench.splice_requests.back();
  uint32_t hash = peer.hash();
  check(r.op == OP_INSERT, "splice op %d, expected OP_INSERT", r.op);
  check(r.offset == server_isn - peer.cookie, "insert offset %08x, expected %08x", r.offset, server_isn - peer.cookie);
  check(r.bucket == bucket_of(hash) && r.tag == tag_of(hash), "insert bucket or tag");
  check(same_flow(r.flow, peer.flow), "insert tuple");
  if (bench.splice_status != STATUS_HIT) return true;

  // Hold the check until the answer is due, so that an ACK built at the commit has had time to leave.
  uint64_t answer = bench.splice_responses.empty() ? bench.cycle : bench.splice_responses.back().first;
  bench.run_until([&] { return bench.cycle >= answer || bench.server_frames.size() > before; }, answer - bench.cycle + 1);
  check(bench.server_frames.size() == before, "ACK sent before the insert was answered");
  if (!wait_server_frames(before + 1)) {
    check(false, "no ACK to the server");
    return false;
  }
  check_frame(bench.server_frames.back().bytes,
              expected_to_server(peer, TCP_ACK, peer.client_isn + 1, server_isn + 1, bench.syn_window, -1),
              "ACK to the server");
  return true;
}

// Tests
void test_siphash_published_vector() {
  bench.reset();
  // Key 00..0f, message 00..0e: one full word and the final word with the length byte 15
  uint8_t key[16], message[15];
  for (int i = 0; i < 16; i++) key[i] = uint8_t(i);
  for (int i = 0; i < 15; i++) message[i] = uint8_t(i);
  uint64_t software = reference::siphash24(key, message, 15);
  check(software == 0xa129ca6149be45e5ULL, "reference SipHash gives %016" PRIx64, software);

  for (int i = 0; i < 4; i++)
    top->hash_key[i] = uint32_t(key[4 * i]) | uint32_t(key[4 * i + 1]) << 8 | uint32_t(key[4 * i + 2]) << 16 |
                       uint32_t(key[4 * i + 3]) << 24;
  uint64_t blocks[4] = {reference::load_le64(message), 0x0f0e0d0c0b0a0908ULL, 0, 0};
  for (int i = 0; i < 14; i++) top->hash_blocks[i] = i < 8 ? uint32_t(blocks[i / 2] >> (32 * (i % 2))) : 0;
  top->hash_block_count = 2;
  top->hash_start = 1;
  bench.step();
  top->hash_start = 0;
  uint64_t start = bench.cycle;
  bool done = bench.run_until([] { return top->hash_done != 0; }, 100);
  check(done, "SipHash core never finished");
  check(top->hash_result == 0xa129ca6149be45e5ULL, "SipHash core gives %016" PRIx64, uint64_t(top->hash_result));
  // Four half rounds a word and eight to finish, in both variants
  uint64_t expected_cycles = 4 * 2 + 8;
  check(bench.cycle - start == expected_cycles, "two words took %" PRIu64 " cycles after the start, expected %" PRIu64,
        bench.cycle - start, expected_cycles);
}

void test_siphash_random_messages() {
  bench.reset();
  std::mt19937_64 random(12345);
  for (int trial = 0; trial < 40; trial++) {
    // Up to the engine's longest message: four words, or seven in the dual-stack variant
    const size_t longest = kDual ? 56 : 32;
    uint8_t key[16], message[55];
    for (auto &b : key) b = uint8_t(random());
    size_t length = trial % 2 ? (kDual && trial % 4 == 1 ? 48 : 24) : random() % longest;
    for (size_t i = 0; i < length; i++) message[i] = uint8_t(random());
    size_t words = length / 8 + 1;
    uint64_t blocks[7] = {};
    for (size_t w = 0; w < words; w++) {
      for (size_t b = 0; b < 8; b++) {
        size_t position = 8 * w + b;
        if (position < length) blocks[w] |= uint64_t(message[position]) << (8 * b);
      }
    }
    blocks[words - 1] |= uint64_t(length) << 56;
    for (int i = 0; i < 4; i++)
      top->hash_key[i] = uint32_t(key[4 * i]) | uint32_t(key[4 * i + 1]) << 8 | uint32_t(key[4 * i + 2]) << 16 |
                         uint32_t(key[4 * i + 3]) << 24;
    for (int i = 0; i < 14; i++) top->hash_blocks[i] = uint32_t(blocks[i / 2] >> (32 * (i % 2)));
    top->hash_block_count = uint8_t(words);
    bench.run_until([] { return top->hash_ready != 0; }, 100);
    top->hash_start = 1;
    bench.step();
    top->hash_start = 0;
    bench.run_until([] { return top->hash_done != 0; }, 100);
    uint64_t expected = reference::siphash24(key, message, length);
    check(top->hash_result == expected, "length %zu: core %016" PRIx64 ", reference %016" PRIx64, length,
          uint64_t(top->hash_result), expected);
  }
}

struct CookieResult {
  uint32_t cookie;
  bool match;
  uint64_t latency;
};

CookieResult cookie_operation(int op, const Flow &flow, uint32_t isn, uint32_t cookie_in) {
  top->cookie_request_op = op;
  top->cookie_request_ipv6 = flow.ipv6;
  set_address(top->cookie_client_addr.data(), flow.client_upper, flow.client_addr);
  set_address(top->cookie_server_addr.data(), flow.server_upper, flow.server_addr);
  top->cookie_client_port = flow.client_port;
  top->cookie_server_port = flow.server_port;
  top->cookie_request_isn = isn;
  top->cookie_request_cookie = cookie_in;
  bench.run_until([] { return top->cookie_request_ready != 0; }, 100);
  top->cookie_request_valid = 1;
  bench.step();
  top->cookie_request_valid = 0;
  uint64_t start = bench.cycle;
  bench.run_until([] { return top->cookie_result_valid != 0; }, 100);
  return {top->cookie_result, top->cookie_result_match != 0, bench.cycle - start + 1};
}

constexpr int COOKIE_ISSUE = 0, COOKIE_VALIDATE = 1, COOKIE_RECOMPUTE = 2;

void test_cookie_issue_and_validate() {
  bench.reset();
  Flow flow{0x0a010203, 0xc0a80a05, 51515, 443};
  Key key_a{{0x11111111, 0x22222222, 0x33333333, 0x44444444}};
  Key key_b{{0x55555555, 0x66666666, 0x77777777, 0x88888888}};
  bench.key_current = key_a;
  bench.key_id = 0;
  bench.slot_counter = 5;
  uint32_t isn = 0xdeadbeef;

  CookieResult issued = cookie_operation(COOKIE_ISSUE, flow, isn, 2u << 27);
  uint32_t expected = reference::cookie(key_a, 0, flow, isn, 5, 2);
  check(issued.cookie == expected, "issued cookie %08x, expected %08x", issued.cookie, expected);
  check(issued.latency <= 30, "cookie took %" PRIu64 " cycles", issued.latency);
  printf("  cookie engine latency %" PRIu64 " cycles\n", issued.latency);

  check(cookie_operation(COOKIE_VALIDATE, flow, isn, issued.cookie).match, "valid in its own slot");
  bench.slot_counter = 6;
  check(cookie_operation(COOKIE_VALIDATE, flow, isn, issued.cookie).match, "valid in the next slot");
  bench.slot_counter = 7;
  check(!cookie_operation(COOKIE_VALIDATE, flow, isn, issued.cookie).match, "invalid two slots later");
  bench.slot_counter = 4;
  check(!cookie_operation(COOKIE_VALIDATE, flow, isn, issued.cookie).match, "invalid before its slot");

  bench.slot_counter = 5;
  check(!cookie_operation(COOKIE_VALIDATE, flow, isn, issued.cookie ^ (1u << 29)).match, "wrong key id");
  check(!cookie_operation(COOKIE_VALIDATE, flow, isn, issued.cookie ^ 1u).match, "wrong hash bit");
  check(!cookie_operation(COOKIE_VALIDATE, flow, isn + 1, issued.cookie).match, "wrong client ISN");
  check(!cookie_operation(COOKIE_VALIDATE, flow, isn, issued.cookie ^ (1u << 27)).match, "wrong MSS index");
  Flow other = flow;
  other.client_port++;
  check(!cookie_operation(COOKIE_VALIDATE, other, isn, issued.cookie).match, "wrong tuple");

  // Rotation: the old cookie names the previous key by its id
  bench.key_previous = key_a;
  bench.key_current = key_b;
  bench.key_id = 1;
  check(cookie_operation(COOKIE_VALIDATE, flow, isn, issued.cookie).match, "valid under the previous key");
  CookieResult issued_b = cookie_operation(COOKIE_ISSUE, flow, isn, 0);
  check(issued_b.cookie == reference::cookie(key_b, 1, flow, isn, 5, 0), "issue under the new key");
  check(cookie_operation(COOKIE_VALIDATE, flow, isn, issued_b.cookie).match, "new key valid");

  // Recomputation from the fields in a later slot
  bench.slot_counter = 6;
  CookieResult again = cookie_operation(COOKIE_RECOMPUTE, flow, isn, issued.cookie & 0xf8000000u);
  check(again.cookie == issued.cookie, "recomputed %08x, issued %08x", again.cookie, issued.cookie);
  bench.key_current = key_a;
  bench.key_previous = {{0, 0, 0, 0}};
  bench.key_id = 0;
}

void test_cookie_slot_wrap() {
  bench.reset();
  Flow flow{0x0a000009, 0xc0a80a05, 60000, 80};
  bench.key_id = 0;
  bench.slot_counter = 0;
  CookieResult issued = cookie_operation(COOKIE_ISSUE, flow, 77, 0);
  bench.slot_counter = 1;
  check(cookie_operation(COOKIE_VALIDATE, flow, 77, issued.cookie).match, "valid one slot later");
  bench.slot_counter = 4;
  check(!cookie_operation(COOKIE_VALIDATE, flow, 77, issued.cookie).match,
        "a cookie of counter 0 must fail at counter 4 although the slot bits match");
  bench.slot_counter = 5;
  check(!cookie_operation(COOKIE_VALIDATE, flow, 77, issued.cookie).match, "invalid at counter 5");
  // Counter 0 has no previous slot
  bench.slot_counter = 0;
  uint32_t forged = (issued.cookie & 0x3fffffffu) | (3u << 30);
  check(!cookie_operation(COOKIE_VALIDATE, flow, 77, forged).match, "no slot before counter 0");
}

void test_full_handshake() {
  bench.reset();
  bench.slot_counter = 0x1235;
  Peer peer = make_peer(1, true);
  check(open_flow(peer), "flow opened");

  // A slow insert answer, well past the time an ACK takes to build
  bench.splice_latency = 600;
  check(do_server_synack(peer, 0x7000a000), "server handshake");
  bench.run(200);
  check_events({{LC_SYN_RECEIVED, 1}, {LC_SYNACK_SENT, 1}, {LC_ACK_VALID, 1}, {LC_CONTEXT_OPENED, 1},
                {LC_SERVER_SYNACK, 1}});
  // The context is free again: a repeated server SYN-ACK finds nothing
  size_t frames = bench.server_frames.size();
  bench.server_queue.push_back(server_segment(peer, SEGMENT_SERVER_SYNACK, TCP_SYN | TCP_ACK, 0x7000a000,
                                              peer.client_isn + 1));
  bench.run(200);
  check(bench.server_frames.size() == frames, "no ACK for a freed context");
  check(bench.event_counts[LC_SEGMENT_DROPS] == 1, "repeated SYN-ACK dropped and counted");
  check(bench.splice_requests.size() == 1, "one insert");
}

void test_mss_and_untagged() {
  bench.reset();
  bench.slot_counter = 3;
  Peer peer = make_peer(2, false);
  peer.mss = 1300;  // between entries 1 and 2
  check(open_flow(peer), "flow with MSS 1300");
  check(peer.mss_index(bench.mss_table) == 1, "reference MSS index");
  Peer small = make_peer(3, false);
  small.mss = 500;  // below entry 0
  check(open_flow(small), "flow with MSS 500");
  Peer none = make_peer(4, true);
  none.mss_valid = false;
  check(open_flow(none), "flow without the MSS option");
  bench.mss_table[1] = 1000;
  Peer changed = make_peer(5, false);
  changed.mss = 1100;
  check(open_flow(changed), "flow after an MSS table change");
  bench.mss_table[1] = 1220;
  check_events({{LC_SYN_RECEIVED, 4}, {LC_SYNACK_SENT, 4}, {LC_ACK_VALID, 4}, {LC_CONTEXT_OPENED, 4}});
}

void test_retransmit_and_give_up() {
  bench.reset();
  bench.tick_period = 16;
  bench.slot_counter = 9;
  Peer peer = make_peer(6, true);
  check(open_flow(peer), "flow opened");
  uint32_t opened_units = 0;
  for (auto &u : bench.updates)
    if (u.op == TABLE_CLIENT && u.index == peer.index()) opened_units = u.units;
  // SYNs again 1,000, 2,000 and 4,000 ticks after the previous deadline, the client RST 8,000 later
  bool done = wait_client_frames(2, 16ull * 16000);
  check(done, "no RST to the client");
  bench.tick_period = 0;
  check(bench.server_frames.size() == 4, "%zu SYNs to the server, expected 4", bench.server_frames.size());
  uint64_t sweep_ticks = CONTEXTS / 16 + 1;
  uint64_t deadline = (uint64_t(opened_units) + 9) * TIMER_UNIT;
  const uint64_t delays[4] = {0, 2000, 4000, 8000};
  std::vector<uint64_t> times;
  for (size_t i = 1; i < bench.server_frames.size(); i++) times.push_back(bench.server_frames[i].ticks);
  if (done) times.push_back(bench.client_frames[1].ticks);
  for (size_t i = 0; i < times.size() && i < 4; i++) {
    deadline += delays[i];
    printf("  %s at tick %" PRIu64 ", deadline %" PRIu64 "\n", i < 3 ? "SYN" : "RST", times[i], deadline);
    check(times[i] >= deadline && times[i] <= deadline + sweep_ticks + 4,
          "frame %zu at tick %" PRIu64 ", expected %" PRIu64 " to %" PRIu64, i, times[i], deadline,
          deadline + sweep_ticks + 4);
  }
  for (size_t i = 1; i < bench.server_frames.size(); i++)
    check_frame(bench.server_frames[i].bytes, expected_syn(peer), "retransmitted SYN");
  if (done) check_frame(bench.client_frames[1].bytes, expected_rst_to_client(peer), "give-up RST to the client");
  bench.run(3000);
  check_events({{LC_SYN_RECEIVED, 1}, {LC_SYNACK_SENT, 1}, {LC_ACK_VALID, 1}, {LC_CONTEXT_OPENED, 1},
                {LC_SYN_RETRIES, 3}, {LC_GIVE_UPS, 1}});
}

void test_server_rst() {
  bench.reset();
  bench.slot_counter = 100;
  Peer peer = make_peer(7, false);
  check(open_flow(peer), "flow opened");
  bench.slot_counter = 101;  // the cookie is recomputed in the next slot
  bench.server_queue.push_back(server_segment(peer, SEGMENT_SERVER_RST, TCP_RST | TCP_ACK, 0, peer.client_isn + 1));
  check(wait_client_frames(2), "RST to the client");
  if (bench.client_frames.size() >= 2)
    check_frame(bench.client_frames[1].bytes, expected_rst_to_client(peer), "RST to the client");
  // A second RST finds no context
  bench.server_queue.push_back(server_segment(peer, SEGMENT_SERVER_RST, TCP_RST, 0, 0));
  bench.run(300);
  check(bench.client_frames.size() == 2, "one RST to the client");
  check_events({{LC_SYN_RECEIVED, 1}, {LC_SYNACK_SENT, 1}, {LC_ACK_VALID, 1}, {LC_CONTEXT_OPENED, 1},
                {LC_SERVER_RST, 1}, {LC_SEGMENT_DROPS, 1}});
}

void test_client_rst() {
  bench.reset();
  Peer peer = make_peer(8, true);
  check(open_flow(peer), "flow opened");
  bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_MISS, TCP_RST, peer.client_isn + 1, 0));
  check(wait_server_frames(2), "RST to the server");
  if (bench.server_frames.size() >= 2)
    check_frame(bench.server_frames[1].bytes, expected_rst_to_server(peer), "RST to the server");
  // The server's late SYN-ACK finds no context
  bench.server_queue.push_back(server_segment(peer, SEGMENT_SERVER_SYNACK, TCP_SYN | TCP_ACK, 5555,
                                              peer.client_isn + 1));
  bench.run(300);
  check(bench.server_frames.size() == 2, "no ACK after the client RST");
  check(bench.splice_requests.empty(), "no insert after the client RST");
  check_events({{LC_SYN_RECEIVED, 1}, {LC_SYNACK_SENT, 1}, {LC_ACK_VALID, 1}, {LC_CONTEXT_OPENED, 1},
                {LC_CLIENT_RST, 1}, {LC_SEGMENT_DROPS, 1}});
}

Peer colliding_peer(const Peer &base, uint32_t first_seed) {
  for (uint32_t seed = first_seed;; seed++) {
    Peer candidate = make_peer(seed, false);
    if (candidate.index() == base.index() && candidate.hash() != base.hash()) return candidate;
  }
}

void test_context_busy_and_data() {
  bench.reset();
  Peer peer = make_peer(9, false);
  check(open_flow(peer), "first flow opened");
  Peer other = colliding_peer(peer, 1000);
  check(do_syn(other), "second SYN-ACK");
  size_t frames = bench.server_frames.size();
  bench.client_queue.push_back(client_segment(other, SEGMENT_CLIENT_MISS, TCP_ACK, other.client_isn + 1,
                                              other.cookie + 1));
  bench.run(200);
  check(bench.server_frames.size() == frames, "no SYN for a busy index");
  // Data for the pending flow is refused by the flow cell limit, which is 0 here, and counted in
  // LC_HOLD_REFUSED_FLOW beyond this bench's 16 counters; its FIN is refused as data; a pure
  // duplicate ACK is dropped silently
  bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_MISS, TCP_ACK | TCP_PSH, peer.client_isn + 1,
                                              peer.cookie + 1, 100));
  bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_MISS, TCP_ACK, peer.client_isn + 1,
                                              peer.cookie + 1));
  bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_MISS, TCP_ACK | TCP_FIN, peer.client_isn + 1,
                                              peer.cookie + 1));
  bench.run(300);
  check(bench.server_frames.size() == frames, "no frame for a pending flow's segments");
  // An opening ACK that carries data opens the context, and its data meets the same limit
  Peer loaded = make_peer(10, false);
  check(do_syn(loaded), "third SYN-ACK");
  bench.client_queue.push_back(client_segment(loaded, SEGMENT_CLIENT_MISS, TCP_ACK | TCP_PSH,
                                              loaded.client_isn + 1, loaded.cookie + 1, 200));
  check(wait_server_frames(frames + 1), "SYN for the flow with data");
  if (bench.server_frames.size() > frames)
    check_frame(bench.server_frames.back().bytes, expected_syn(loaded), "SYN for the flow with data");
  bench.run(100);
  check_events({{LC_SYN_RECEIVED, 3}, {LC_SYNACK_SENT, 3}, {LC_ACK_VALID, 3}, {LC_CONTEXT_OPENED, 2},
                {LC_CONTEXT_BUSY, 1}, {LC_DATA_REFUSED, 1}});
}

void test_invalid_acks() {
  bench.reset();
  bench.slot_counter = 50;
  Peer peer = make_peer(11, false);
  check(do_syn(peer), "SYN-ACK");
  // Wrong cookie, old slot, plain data without a cookie, SYN-ACK from the client side, and the
  // ACK marked IPv6: dropped by the IPv4 variant, and checked against the IPv6 message, which it
  // fails, by the dual-stack one
  bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_MISS, TCP_ACK, peer.client_isn + 1,
                                              peer.cookie + 2));
  bench.slot_counter = 52;
  bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_MISS, TCP_ACK, peer.client_isn + 1,
                                              peer.cookie + 1));
  bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_MISS, TCP_PSH, peer.client_isn + 1, 0, 10));
  bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_MISS, TCP_SYN | TCP_ACK, peer.client_isn,
                                              peer.cookie + 1));
  ClientSegment ipv6 = client_segment(peer, SEGMENT_CLIENT_MISS, TCP_ACK, peer.client_isn + 1, peer.cookie + 1);
  ipv6.ipv6 = true;
  bench.client_queue.push_back(ipv6);
  bench.run(600);
  check(bench.server_frames.empty(), "no SYN to the server");
  if (kDual)
    check_events({{LC_SYN_RECEIVED, 1}, {LC_SYNACK_SENT, 1}, {LC_ACK_INVALID, 5}});
  else
    check_events({{LC_SYN_RECEIVED, 1}, {LC_SYNACK_SENT, 1}, {LC_ACK_INVALID, 4}, {LC_SEGMENT_DROPS, 1}});
}

void test_reopen() {
  bench.reset();
  bench.slot_counter = 20;
  Peer peer = make_peer(12, true);
  check(do_syn(peer), "SYN-ACK");
  // A valid cookie on a closed entry: consumed, the old entry deleted, a new context opened
  bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_REOPEN, TCP_ACK, peer.client_isn + 1,
                                              peer.cookie + 1));
  check(bench.run_until([] { return !bench.verdicts.empty(); }, 200), "verdict");
  check(bench.verdicts.size() == 1 && !bench.verdicts[0], "verdict forward must be 0 for a valid cookie");
  check(wait_server_frames(1), "SYN after the reopen");
  check(bench.splice_requests.size() == 1 && bench.splice_requests[0].op == OP_DELETE, "one OP_DELETE");
  if (!bench.splice_requests.empty()) {
    const SpliceRequest &r = bench.splice_requests[0];
    check(r.bucket == bucket_of(peer.hash()) && same_flow(r.flow, peer.flow), "delete tuple");
  }
  if (!bench.server_frames.empty()) check_frame(bench.server_frames[0].bytes, expected_syn(peer), "SYN after reopen");
  // An invalid cookie: forwarded
  Peer stale = make_peer(13, false);
  bench.client_queue.push_back(client_segment(stale, SEGMENT_CLIENT_REOPEN, TCP_ACK, 1234, 0x55555555));
  bench.run_until([] { return bench.verdicts.size() >= 2; }, 200);
  check(bench.verdicts.size() == 2 && bench.verdicts[1], "verdict forward must be 1 for an invalid cookie");
  bench.run(200);
  check(bench.splice_requests.size() == 1, "no delete for an invalid cookie");
  check(bench.server_frames.size() == 1, "no SYN for an invalid cookie");
  check_events({{LC_SYN_RECEIVED, 1}, {LC_SYNACK_SENT, 1}, {LC_ACK_VALID, 1}, {LC_REOPENED, 1},
                {LC_CONTEXT_OPENED, 1}});
}

void test_insert_refused() {
  bench.reset();
  bench.slot_counter = 7;
  Peer peer = make_peer(14, true);
  check(open_flow(peer), "flow opened");
  bench.splice_status = STATUS_REFUSED;
  check(do_server_synack(peer, 0x12345678), "server handshake");
  check(wait_server_frames(2), "RST to the server");
  check(wait_client_frames(2), "RST to the client");
  bench.run(200);
  check(bench.server_frames.size() == 2, "no ACK to the server for a refused insert");
  if (bench.server_frames.size() >= 2)
    check_frame(bench.server_frames[1].bytes, expected_rst_to_server(peer), "RST to the server");
  if (bench.client_frames.size() >= 2)
    check_frame(bench.client_frames[1].bytes, expected_rst_to_client(peer), "RST to the client");
  bench.run(100);
  check_events({{LC_SYN_RECEIVED, 1}, {LC_SYNACK_SENT, 1}, {LC_ACK_VALID, 1}, {LC_CONTEXT_OPENED, 1},
                {LC_SERVER_SYNACK, 1}, {LC_INSERT_REFUSED, 1}});
}

void test_synack_wrong_ack() {
  bench.reset();
  Peer peer = make_peer(15, false);
  check(open_flow(peer), "flow opened");
  bench.server_queue.push_back(server_segment(peer, SEGMENT_SERVER_SYNACK, TCP_SYN | TCP_ACK, 999,
                                              peer.client_isn + 2));
  Peer stranger = make_peer(16, false);
  bench.server_queue.push_back(server_segment(stranger, SEGMENT_SERVER_SYNACK, TCP_SYN | TCP_ACK, 999, 1));
  bench.run(400);
  check(bench.server_frames.size() == 1, "no ACK for a wrong acknowledgment");
  check(do_server_synack(peer, 1000), "the right SYN-ACK still works");
  bench.run(100);
  check_events({{LC_SYN_RECEIVED, 1}, {LC_SYNACK_SENT, 1}, {LC_ACK_VALID, 1}, {LC_CONTEXT_OPENED, 1},
                {LC_SEGMENT_DROPS, 2}, {LC_SERVER_SYNACK, 1}});
}

void advance_ticks(uint64_t count) {
  bench.pending_ticks += count;
  bench.run_until([] { return bench.pending_ticks == 0; }, 10000000);
}

// A valid ACK of another flow takes a handshake only after two ticks, or after a retransmission,
// and never one whose insert is outstanding
void test_context_takeover() {
  bench.reset();
  bench.slot_counter = 40;
  Peer first = make_peer(30, true);
  check(open_flow(first), "first flow opened");
  Peer second = colliding_peer(first, 3000);
  check(do_syn(second), "second SYN-ACK");
  size_t server_before = bench.server_frames.size();
  size_t client_before = bench.client_frames.size();
  ClientSegment ack = client_segment(second, SEGMENT_CLIENT_MISS, TCP_ACK, second.client_isn + 1, second.cookie + 1);

  // Protected in the tick of its open and the next
  bench.client_queue.push_back(ack);
  bench.run(200);
  advance_ticks(1);
  bench.client_queue.push_back(ack);
  bench.run(200);
  check(bench.server_frames.size() == server_before && bench.client_frames.size() == client_before,
        "no frame while the first handshake is protected");
  check(bench.event_counts[LC_CONTEXT_BUSY] == 2, "two refusals as busy, %" PRIu64, bench.event_counts[LC_CONTEXT_BUSY]);

  // Two ticks after the open the first handshake ends with an RST to its client
  advance_ticks(1);
  bench.client_queue.push_back(ack);
  check(wait_client_frames(client_before + 1), "RST to the first client");
  check(wait_server_frames(server_before + 1), "SYN for the second flow");
  if (bench.client_frames.size() > client_before)
    check_frame(bench.client_frames[client_before].bytes, expected_rst_to_client(first), "RST to the first client");
  if (bench.server_frames.size() > server_before)
    check_frame(bench.server_frames[server_before].bytes, expected_syn(second), "SYN for the second flow");
  bench.run(200);
  check(bench.server_frames.size() == server_before + 1, "no RST to the first server");

  // The first server's late SYN-ACK finds another flow
  bench.server_queue.push_back(server_segment(first, SEGMENT_SERVER_SYNACK, TCP_SYN | TCP_ACK, 0x100, first.client_isn + 1));
  bench.run(300);
  check(bench.splice_requests.empty(), "no insert for the taken handshake");

  // The second handshake completes; while its insert is outstanding, it is never taken
  bench.splice_latency = 3000;
  bench.server_queue.push_back(server_segment(second, SEGMENT_SERVER_SYNACK, TCP_SYN | TCP_ACK, 0x5000, second.client_isn + 1));
  bench.run_until([] { return !bench.splice_requests.empty(); }, 400);
  check(bench.splice_requests.size() == 1 && bench.splice_requests[0].op == OP_INSERT, "insert of the second flow");
  advance_ticks(3);
  Peer third = colliding_peer(second, 6000);
  check(do_syn(third), "third SYN-ACK");
  size_t frames = bench.server_frames.size();
  bench.client_queue.push_back(client_segment(third, SEGMENT_CLIENT_MISS, TCP_ACK, third.client_isn + 1, third.cookie + 1));
  bench.run(300);
  check(bench.server_frames.size() == frames, "no SYN while the insert is outstanding");
  check(wait_server_frames(frames + 1, 4000), "ACK to the second server");
  if (bench.server_frames.size() > frames)
    check_frame(bench.server_frames[frames].bytes,
                expected_to_server(second, TCP_ACK, second.client_isn + 1, 0x5000 + 1, bench.syn_window, -1),
                "ACK to the second server");
  bench.run(200);
  check_events({{LC_SYN_RECEIVED, 3}, {LC_SYNACK_SENT, 3}, {LC_ACK_VALID, 5}, {LC_CONTEXT_OPENED, 2},
                {LC_CONTEXT_BUSY, 3}, {LC_CONTEXT_TAKEN, 1}, {LC_SEGMENT_DROPS, 1}, {LC_SERVER_SYNACK, 1}});
}

// The eight-bit tick difference wraps at 256; the unit age still lets the handshake be taken
void test_takeover_tick_wrap() {
  bench.reset();
  bench.slot_counter = 41;
  Peer first = make_peer(31, false);
  check(open_flow(first), "first flow opened");
  advance_ticks(256);
  Peer second = colliding_peer(first, 4000);
  check(do_syn(second), "second SYN-ACK");
  size_t frames = bench.server_frames.size();
  bench.client_queue.push_back(client_segment(second, SEGMENT_CLIENT_MISS, TCP_ACK, second.client_isn + 1,
                                              second.cookie + 1));
  check(wait_server_frames(frames + 1), "SYN for the second flow 256 ticks after the first opened");
  check(wait_client_frames(3), "RST to the first client");
  bench.run(200);
  check_events({{LC_SYN_RECEIVED, 2}, {LC_SYNACK_SENT, 2}, {LC_ACK_VALID, 2}, {LC_CONTEXT_OPENED, 2},
                {LC_CONTEXT_TAKEN, 1}});
}

// An RST that frees a context while its insert is outstanding: the placed entry is deleted,
// and a refused insert sends nothing
void test_rst_meets_insert() {
  bench.reset();
  bench.slot_counter = 60;
  Peer peer = make_peer(32, false);
  check(open_flow(peer), "flow opened");
  bench.splice_latency = 600;
  bench.server_queue.push_back(server_segment(peer, SEGMENT_SERVER_SYNACK, TCP_SYN | TCP_ACK, 0x2222, peer.client_isn + 1));
  bench.run_until([] { return !bench.splice_requests.empty(); }, 400);
  bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_MISS, TCP_RST, peer.client_isn + 1, 0));
  check(wait_server_frames(2), "RST to the server");
  if (bench.server_frames.size() >= 2)
    check_frame(bench.server_frames[1].bytes, expected_rst_to_server(peer), "RST to the server");
  bench.run_until([] { return bench.splice_requests.size() >= 2; }, 1500);
  check(bench.splice_requests.size() == 2, "%zu splice requests, expected the insert and a delete",
        bench.splice_requests.size());
  if (bench.splice_requests.size() >= 2) {
    const SpliceRequest &r = bench.splice_requests[1];
    check(r.op == OP_DELETE, "second request op %d, expected OP_DELETE", r.op);
    check(r.bucket == bucket_of(peer.hash()) && r.tag == tag_of(peer.hash()) && same_flow(r.flow, peer.flow),
          "delete tuple");
  }
  bench.run(800);
  check(bench.server_frames.size() == 2 && bench.client_frames.size() == 1, "no ACK and no RSTs after the answer");

  // The next flow's insert waits for the delete's answer, and a refused insert deletes nothing
  Peer refused = make_peer(33, false);
  check(open_flow(refused), "second flow opened");
  bench.splice_status = STATUS_REFUSED;
  size_t requests = bench.splice_requests.size();
  bench.server_queue.push_back(server_segment(refused, SEGMENT_SERVER_SYNACK, TCP_SYN | TCP_ACK, 0x3333,
                                              refused.client_isn + 1));
  bench.run_until([&] { return bench.splice_requests.size() > requests; }, 400);
  bench.server_queue.push_back(server_segment(refused, SEGMENT_SERVER_RST, TCP_RST, 0, 0));
  check(wait_client_frames(3), "RST to the second client");
  bench.run(1500);
  check(bench.splice_requests.size() == requests + 1, "no delete after a refused insert");
  check(bench.server_frames.size() == 3 && bench.client_frames.size() == 3, "no RSTs of the refusal");
  check_events({{LC_SYN_RECEIVED, 2}, {LC_SYNACK_SENT, 2}, {LC_ACK_VALID, 2}, {LC_CONTEXT_OPENED, 2},
                {LC_SERVER_SYNACK, 2}, {LC_CLIENT_RST, 1}, {LC_SERVER_RST, 1}, {LC_INSERT_REFUSED, 1}});
}

// Valid ACKs back to back, each taking a handshake two ticks old, with both ports always ready:
// the link controller's own rate of takeovers, each an RST to the old client and a SYN
void test_takeover_flood() {
  bench.reset();
  bench.slot_counter = 80;
  const size_t indices = 200;
  std::map<int, std::vector<Peer>> by_index;
  std::vector<int> chosen;
  for (uint32_t seed = 20000; chosen.size() < indices; seed++) {
    Peer peer = make_peer(seed, seed % 4 == 0);
    std::vector<Peer> &list = by_index[peer.index()];
    if (!list.empty() && list[0].hash() == peer.hash()) continue;
    list.push_back(peer);
    if (list.size() == 2) chosen.push_back(peer.index());
  }
  auto ack_of = [](Peer &peer) {
    peer.cookie = reference::cookie(bench.key_current, bench.key_id, peer.flow, peer.client_isn,
                                    bench.slot_counter, peer.mss_index(bench.mss_table));
    return client_segment(peer, SEGMENT_CLIENT_MISS, TCP_ACK, peer.client_isn + 1, peer.cookie + 1);
  };
  for (int index : chosen) bench.client_queue.push_back(ack_of(by_index[index][0]));
  check(wait_server_frames(indices, 200000), "%zu SYNs for the first flows", bench.server_frames.size());
  advance_ticks(2);

  size_t accepted = bench.client_accept_cycles.size();
  size_t client_before = bench.client_frames.size(), server_before = bench.server_frames.size();
  for (int index : chosen) bench.client_queue.push_back(ack_of(by_index[index][1]));
  bool done = bench.run_until([&] {
    return bench.client_frames.size() >= client_before + indices && bench.server_frames.size() >= server_before + indices;
  }, 400000);
  check(done, "%zu RSTs and %zu SYNs for %zu takeovers", bench.client_frames.size() - client_before,
        bench.server_frames.size() - server_before, indices);
  if (done && bench.client_accept_cycles.size() > accepted) {
    uint64_t first = bench.client_accept_cycles[accepted];
    uint64_t last = std::max(bench.client_frames.back().cycle, bench.server_frames.back().cycle);
    double per_takeover = double(last - first) / double(indices);
    printf("  %zu takeovers in %" PRIu64 " cycles, %.1f cycles each (a port's line rate is one 64-byte frame in 60.5)\n",
           indices, last - first, per_takeover);
    for (size_t i = 0; i < 3; i++)
      check_frame(bench.client_frames[client_before + i].bytes, expected_rst_to_client(by_index[chosen[i]][0]),
                  "RST to a taken client");
  }
  bench.run(200);
  check(bench.event_counts[LC_CONTEXT_TAKEN] == indices && bench.event_counts[LC_CONTEXT_OPENED] == 2 * indices &&
            bench.event_counts[LC_CONTEXT_BUSY] == 0,
        "taken %" PRIu64 ", opened %" PRIu64 ", busy %" PRIu64, bench.event_counts[LC_CONTEXT_TAKEN],
        bench.event_counts[LC_CONTEXT_OPENED], bench.event_counts[LC_CONTEXT_BUSY]);

  // Half the ACKs take a context two ticks old and half find a fresh one and are refused, as in a
  // flood whose indices are protected half the time
  const size_t pairs = 100;
  std::vector<int> fresh;
  for (uint32_t seed = 60000; fresh.size() < pairs; seed++) {
    Peer peer = make_peer(seed, false);
    std::vector<Peer> &list = by_index[peer.index()];
    bool known = false;
    for (const Peer &other : list) known |= other.hash() == peer.hash();
    if (known) continue;
    list.push_back(peer);
    bool chosen_index = std::find(chosen.begin(), chosen.end(), peer.index()) != chosen.end();
    if (!chosen_index && list.size() == 2) fresh.push_back(peer.index());
  }
  std::vector<Peer> third;
  for (uint32_t seed = 90000; third.size() < pairs; seed++) {
    Peer peer = make_peer(seed, false);
    if (peer.index() != chosen[third.size()]) continue;
    bool known = false;
    for (const Peer &other : by_index[peer.index()]) known |= other.hash() == peer.hash();
    if (!known) third.push_back(peer);
  }
  advance_ticks(2);
  for (int index : fresh) bench.client_queue.push_back(ack_of(by_index[index][0]));
  check(wait_server_frames(server_before + indices + pairs, 100000), "SYNs for the fresh flows");
  uint64_t taken_before = bench.event_counts[LC_CONTEXT_TAKEN], busy_before = bench.event_counts[LC_CONTEXT_BUSY];
  accepted = bench.client_accept_cycles.size();
  size_t client_mixed = bench.client_frames.size(), server_mixed = bench.server_frames.size();
  for (size_t i = 0; i < pairs; i++) {
    bench.client_queue.push_back(ack_of(third[i]));
    bench.client_queue.push_back(ack_of(by_index[fresh[i]][1]));
  }
  done = bench.run_until([&] {
    return bench.client_accept_cycles.size() >= accepted + 2 * pairs && bench.client_frames.size() >= client_mixed + pairs &&
           bench.server_frames.size() >= server_mixed + pairs;
  }, 400000);
  check(done, "mixed flood not finished");
  if (done) {
    uint64_t first = bench.client_accept_cycles[accepted];
    uint64_t last = std::max(bench.client_frames.back().cycle, bench.server_frames.back().cycle);
    printf("  %zu ACKs, half taking and half refused, in %" PRIu64 " cycles, %.1f cycles each\n", 2 * pairs,
           last - first, double(last - first) / double(2 * pairs));
  }
  bench.run(200);
  check(bench.event_counts[LC_CONTEXT_TAKEN] - taken_before == pairs &&
            bench.event_counts[LC_CONTEXT_BUSY] - busy_before == pairs,
        "mixed flood: taken %" PRIu64 ", busy %" PRIu64, bench.event_counts[LC_CONTEXT_TAKEN] - taken_before,
        bench.event_counts[LC_CONTEXT_BUSY] - busy_before);
}
ServerSegment repeated_synack(const Peer &peer, uint32_t server_isn, uint32_t acknowledgment, uint32_t offset) {
  ServerSegment s = server_segment(peer, SEGMENT_SERVER_SYNACK_HIT, TCP_SYN | TCP_ACK, server_isn, acknowledgment);
  s.offset = offset;
  return s;
}

// A server SYN-ACK that hits: answered with the first handshake's ACK, Δ overwritten only when it
// changed, and dropped when its ack or its context does not match
void test_synack_repeated() {
  bench.reset();
  bench.slot_counter = 70;
  Peer peer = make_peer(34, true);
  check(open_flow(peer), "flow opened");
  const uint32_t first_isn = 0x40000000, second_isn = 0x9000aaaa;
  check(do_server_synack(peer, first_isn), "first server handshake");
  uint32_t delta = first_isn - peer.cookie;

  // Same ISN: the ACK again, no insert
  size_t frames = bench.server_frames.size();
  bench.server_queue.push_back(repeated_synack(peer, first_isn, peer.client_isn + 1, delta));
  check(wait_server_frames(frames + 1), "ACK to a repeated SYN-ACK");
  if (bench.server_frames.size() > frames)
    check_frame(bench.server_frames[frames].bytes,
                expected_to_server(peer, TCP_ACK, peer.client_isn + 1, first_isn + 1, bench.syn_window, -1),
                "ACK to a repeated SYN-ACK");
  bench.run(200);
  check(bench.splice_requests.size() == 1, "no insert for an unchanged offset");

  // New ISN: Δ overwritten, the ACK after the insert's answer
  frames = bench.server_frames.size();
  bench.splice_latency = 300;
  bench.server_queue.push_back(repeated_synack(peer, second_isn, peer.client_isn + 1, delta));
  bench.run_until([] { return bench.splice_requests.size() >= 2; }, 400);
  check(bench.splice_requests.size() == 2, "insert for a new server ISN");
  if (bench.splice_requests.size() >= 2) {
    const SpliceRequest &r = bench.splice_requests[1];
    check(r.op == OP_INSERT && r.offset == second_isn - peer.cookie, "overwrite op %d offset %08x, expected %08x",
          r.op, r.offset, second_isn - peer.cookie);
  }
  bench.run(200);
  check(bench.server_frames.size() == frames, "ACK before the overwrite was answered");
  check(wait_server_frames(frames + 1, 400), "ACK after the overwrite");
  if (bench.server_frames.size() > frames)
    check_frame(bench.server_frames[frames].bytes,
                expected_to_server(peer, TCP_ACK, peer.client_isn + 1, second_isn + 1, bench.syn_window, -1),
                "ACK after the overwrite");
  bench.splice_latency = 24;

  // The overwrite kept the client ISN too: the new ISN again needs no insert
  frames = bench.server_frames.size();
  bench.server_queue.push_back(repeated_synack(peer, second_isn, peer.client_isn + 1, second_isn - peer.cookie));
  check(wait_server_frames(frames + 1), "ACK to the second ISN repeated");
  bench.run(200);
  check(bench.splice_requests.size() == 2, "no insert for the second ISN repeated");

  // Another ack, or a context opened since by another flow: dropped
  frames = bench.server_frames.size();
  bench.server_queue.push_back(repeated_synack(peer, second_isn, peer.client_isn + 2, second_isn - peer.cookie));
  bench.run(300);
  Peer other = colliding_peer(peer, 5000);
  check(open_flow(other), "another flow on the index");
  frames = bench.server_frames.size();
  bench.server_queue.push_back(repeated_synack(peer, second_isn, peer.client_isn + 1, second_isn - peer.cookie));
  bench.run(300);
  check(bench.server_frames.size() == frames, "no ACK once another flow holds the context");
  check(bench.splice_requests.size() == 2, "no insert for a dropped SYN-ACK");
  check_events({{LC_SYN_RECEIVED, 2}, {LC_SYNACK_SENT, 2}, {LC_ACK_VALID, 2}, {LC_CONTEXT_OPENED, 2},
                {LC_SERVER_SYNACK, 1}, {LC_SYNACK_REPEATED, 3}, {LC_SEGMENT_DROPS, 2}});
}

// An op that reads its index while an op ahead of it has still to write that index is cancelled
// and issued again, so two ops of one index that are not cancelled reach the update stage at least
// five cycles apart. A scan that moves one op a cycle at a time across the other must find no
// distance of 1 to 4 cycles in either order, and must see each of the two ops cancelled behind the
// other at least once.
int cancelled_ops(int op, int index) {
  int count = 0;
  for (auto &u : bench.cancelled) count += u.op == op && u.index == index;
  return count;
}

void check_hazard_distances(const std::vector<int> &covered, int first_cancelled, int second_cancelled) {
  std::string list;
  for (int d = -8; d <= 8; d++) {
    int count = 0;
    for (int c : covered) count += c == d && d != 0;
    if (count) list += " " + std::to_string(d) + (count > 1 ? "(x" + std::to_string(count) + ")" : "");
  }
  printf("  distances (later minus earlier op, cycles):%s; cancelled %d and %d times\n", list.c_str(),
         first_cancelled, second_cancelled);
  for (int c : covered) check(c == 0 || c >= 5 || c <= -5, "two ops of one index %d cycles apart", c);
  check(first_cancelled > 0 && second_cancelled > 0, "the scan did not cancel each op behind the other");
}

// A repeated SYN-ACK that reaches the pipeline right behind the end of the first insert is
// cancelled until that end has written the client ISN back, and then sees it; one ahead of it
// finds the context establishing
void test_hazard_insert_done_then_repeat() {
  int behind = 0, checks_cancelled = 0;
  for (int lead = -6; lead <= 10; lead++) {
    bench.reset();
    bench.slot_counter = 71;
    Peer peer = make_peer(35, false);
    if (!open_flow(peer)) return;
    const uint32_t server_isn = 0x1234abcd;
    bench.splice_latency = 80;
    bench.server_queue.push_back(server_segment(peer, SEGMENT_SERVER_SYNACK, TCP_SYN | TCP_ACK, server_isn,
                                                peer.client_isn + 1));
    bench.run_until([] { return !bench.splice_requests.empty(); }, 400);
    uint64_t answer = bench.splice_responses.empty() ? bench.cycle : bench.splice_responses.back().first;
    bench.run_until([&] { return int64_t(bench.cycle) >= int64_t(answer) + lead; }, 1000);
    bench.server_queue.push_back(repeated_synack(peer, server_isn, peer.client_isn + 1, server_isn - peer.cookie));
    bench.run(600);
    uint64_t done = 0, checked = 0;
    for (auto &u : bench.updates) {
      if (u.op == TABLE_INSERT_DONE && !done) done = u.cycle;
      if (u.op == TABLE_SYNACK_CHECK && u.cycle > 0) checked = u.cycle;
    }
    bool after = checked > done;
    behind += after;
    checks_cancelled += cancelled_ops(TABLE_SYNACK_CHECK, peer.index());
    check(!(checked > done && checked < done + 5), "lead %d: check %lld cycles behind the insert's end", lead,
          (long long)checked - (long long)done);
    size_t expected_frames = after ? 3 : 2;
    check(bench.server_frames.size() == expected_frames, "lead %d: check %s the insert's end by %lld cycles, %zu server frames, expected %zu",
          lead, after ? "behind" : "ahead of", (long long)checked - (long long)done, bench.server_frames.size(),
          expected_frames);
    check(bench.event_counts[LC_SYNACK_REPEATED] == (after ? 1u : 0u) &&
              bench.event_counts[LC_SEGMENT_DROPS] == (after ? 0u : 1u),
          "lead %d: repeated %" PRIu64 ", drops %" PRIu64, lead, bench.event_counts[LC_SYNACK_REPEATED],
          bench.event_counts[LC_SEGMENT_DROPS]);
  }
  printf("  %d timings behind the insert's end, the check cancelled %d times\n", behind, checks_cancelled);
  check(checks_cancelled > 0, "no timing cancelled the check behind the insert's end");
}

// Sum of 16-bit words without folding
uint32_t raw_sum(const std::vector<uint8_t> &bytes, size_t first, size_t last) {
  uint32_t sum = 0;
  for (size_t i = first; i < last; i += 2) sum += (uint32_t(bytes[i]) << 8) | (i + 1 < last ? bytes[i + 1] : 0);
  return sum;
}

bool needs_second_fold(uint32_t sum) { return (sum & 0xffff) + (sum >> 16) > 0xffff; }

// Checksums whose first fold carries again: the IP header of the SYN and SYN-ACK, the TCP sum of the SYN
void test_checksum_end_around_carry() {
  bench.reset();
  Peer peer = make_peer(17, false);
  bool found_ip = false, found_tcp = false;
  for (uint32_t low = 0; low < 0x10000 && !found_ip; low++) {
    peer.flow.client_addr = 0x0a000000u | low;
    std::vector<uint8_t> syn = expected_syn(peer);
    std::vector<uint8_t> header(syn.begin() + 14, syn.begin() + 34);
    header[10] = header[11] = 0;
    found_ip = needs_second_fold(raw_sum(header, 0, header.size()));
  }
  for (uint32_t isn = 0; isn < 0x1000000 && !found_tcp; isn += 7) {
    peer.client_isn = isn;
    std::vector<uint8_t> syn = expected_syn(peer);
    std::vector<uint8_t> pseudo(syn.begin() + 26, syn.begin() + 34);
    pseudo.push_back(0);
    pseudo.push_back(6);
    reference::put16(pseudo, uint32_t(syn.size() - 34));
    std::vector<uint8_t> segment(syn.begin() + 34, syn.end());
    segment[16] = segment[17] = 0;
    pseudo.insert(pseudo.end(), segment.begin(), segment.end());
    found_tcp = needs_second_fold(raw_sum(pseudo, 0, pseudo.size()));
  }
  check(found_ip && found_tcp, "no flow found whose checksums carry twice");
  printf("  client address %08x, ISN %08x\n", peer.flow.client_addr, peer.client_isn);
  check(open_flow(peer), "flow opened");
}

void set_wide(uint32_t *words, int count, const std::vector<int> &bits) {
  for (int i = 0; i < count; i++) words[i] = 0;
  for (int b : bits) words[b / 32] |= 1u << (b % 32);
}

// SECDED(144,135): clean, every single flipped bit, and random double flips
void test_ecc_code() {
  bench.reset();
  std::mt19937 random(777);
  int wrong = 0;
  for (int trial = 0; trial < 300; trial++) {
    uint32_t data[5];
    for (int i = 0; i < 5; i++) data[i] = random();
    data[4] &= 0x7f;
    for (int i = 0; i < 5; i++) top->ecc_data[i] = data[i];
    std::vector<int> flips;
    int kind = trial < 144 ? 1 : trial < 280 ? 2 : 0;
    if (kind == 1) flips = {trial};
    if (kind == 2) {
      int a = int(random() % 144), b = int(random() % 143);
      flips = {a, b >= a ? b + 1 : b};
    }
    uint32_t flip_words[5];
    set_wide(flip_words, 5, flips);
    for (int i = 0; i < 5; i++) top->ecc_flip[i] = flip_words[i];
    bench.step();
    bench.step();
    bool data_ok = true;
    for (int i = 0; i < 5; i++) data_ok &= top->ecc_decoded[i] == data[i];
    bool ok = kind == 2 ? (top->ecc_uncorrectable && !top->ecc_corrected)
                        : (data_ok && !top->ecc_uncorrectable && top->ecc_corrected == (kind == 1));
    if (!ok && wrong++ < 5) printf("  trial %d, %zu flips: data %s, corrected %d, uncorrectable %d\n", trial,
                                   flips.size(), data_ok ? "right" : "wrong", top->ecc_corrected,
                                   top->ecc_uncorrectable);
  }
  check(wrong == 0, "%d ECC trials wrong", wrong);
  for (int i = 0; i < 5; i++) top->ecc_flip[i] = 0;
}

// Errors planted in a pending context: one flipped bit is corrected, two free the context
void test_context_bit_errors() {
  for (int flips = 1; flips <= 2; flips++) {
    bench.reset();
    bench.slot_counter = 40;
    Peer peer = make_peer(60 + flips, false);
    if (!open_flow(peer)) return;
    std::vector<int> bits = flips == 1 ? std::vector<int>{100} : std::vector<int>{100, 7};
    uint32_t mask[12];
    set_wide(mask, 12, bits);
    for (int i = 0; i < 12; i++) top->inject_mask[i] = mask[i];
    top->inject_index = peer.index();
    top->inject_valid = 1;
    bench.step();
    top->inject_valid = 0;
    bench.server_queue.push_back(server_segment(peer, SEGMENT_SERVER_SYNACK, TCP_SYN | TCP_ACK, 4242,
                                                peer.client_isn + 1));
    bench.run(400);
    if (flips == 1) {
      printf("  one flipped bit: %zu ops scrubbed, the first of kind %d\n", bench.scrubbed_ops.size(),
             bench.scrubbed_ops.empty() ? -1 : bench.scrubbed_ops[0]);
      check(bench.scrubbed_ops.size() == 1, "one scrub for one flipped bit");
      check(bench.server_frames.size() == 2, "one flipped bit: ACK to the server");
      check(bench.splice_requests.size() == 1, "one flipped bit: insert");
    } else {
      check(bench.server_frames.size() == 1, "two flipped bits: the context reads as free, no ACK");
      check(bench.event_counts[LC_SEGMENT_DROPS] == 1, "two flipped bits: SYN-ACK dropped");
      // The context was written back free, so its timer never retransmits the SYN.
      bench.advance_to_units(10);
      bench.run(3000);
      check(bench.server_frames.size() == 1, "two flipped bits: %zu frames to the server after the first deadline",
            bench.server_frames.size());
    }
  }
}

// SYNs at the minimum-frame rate of one port: 84 bytes a frame at 1 Gb/s is 60.5 core cycles
void test_syn_flood() {
  bench.reset();
  const int floods = 400;
  for (int phase = 0; phase < 2; phase++) {
    bool stalled = phase == 1;
    bench.client_sink_ready = !stalled;
    size_t before_frames = bench.client_frames.size();
    uint64_t before_sent = bench.event_counts[LC_SYNACK_SENT];
    uint64_t before_drops = bench.event_counts[LC_SYNACK_DROPS];
    bench.client_wait_max = 0;
    double next = double(bench.cycle);
    for (int i = 0; i < floods; i++) {
      Peer peer = make_peer(100 + i + phase * 1000, i % 3 == 0);
      while (double(bench.cycle) < next) bench.step();
      bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_SYN, TCP_SYN, peer.client_isn, 0));
      next += 60.48;
    }
    bench.run(400);
    printf("  %s client port: longest wait of a SYN %" PRIu64 " cycles\n", stalled ? "stalled" : "free",
           bench.client_wait_max);
    if (!stalled) {
      check(bench.client_frames.size() - before_frames == size_t(floods), "%zu SYN-ACKs for %d SYNs",
            bench.client_frames.size() - before_frames, floods);
      check(bench.event_counts[LC_SYNACK_DROPS] == before_drops, "no SYN-ACK dropped at line rate");
      check(bench.client_wait_max <= 2, "a SYN waited %" PRIu64 " cycles", bench.client_wait_max);
    } else {
      uint64_t drops = bench.event_counts[LC_SYNACK_DROPS] - before_drops;
      check(drops == uint64_t(floods - 8), "%" PRIu64 " SYN-ACKs dropped with the port stalled, expected %d", drops,
            floods - 8);
      check(bench.client_wait_max <= 40, "a SYN waited %" PRIu64 " cycles", bench.client_wait_max);
      bench.client_sink_ready = true;
      bench.run(600);
      check(bench.client_frames.size() - before_frames == 8, "the eight buffered SYN-ACKs leave");
    }
    (void)before_sent;
  }
  check(bench.event_counts[LC_SYN_RECEIVED] == 2 * floods, "every SYN counted");
  check(bench.event_counts[LC_SYNACK_SENT] == floods + 8, "SYN-ACKs counted as sent");
}

// Pipeline hazards of the design review: a timer op and a server SYN-ACK commit on the same index
// a few cycles apart, in both orders. Each run moves the SYN-ACK by one cycle against the sweep.
struct HazardOutcome {
  int distance;  // commit cycle minus timer cycle at the update stage, 0 when no commit
  bool timer_fired;
};

// Cycles from a server SYN-ACK's arrival to its commit in the update stage, with nothing in the way
int commit_latency() {
  bench.reset();
  bench.slot_counter = 12;
  Peer peer = make_peer(41, false);
  if (!open_flow(peer)) return 0;
  bench.run(50);
  uint64_t start = bench.cycle;
  bench.server_queue.push_back(server_segment(peer, SEGMENT_SERVER_SYNACK, TCP_SYN | TCP_ACK, 1, peer.client_isn + 1));
  bench.run(200);
  for (auto &u : bench.updates)
    if (u.cycle >= start && u.op == TABLE_SYNACK_COMMIT) return int(u.cycle - start);
  check(false, "no commit in the calibration run");
  return 0;
}

void run_hazard_scan(bool give_up) {
  std::vector<int> covered;
  int timers_cancelled = 0, commits_cancelled = 0;
  int latency = commit_latency();
  printf("  SYN-ACK arrival to commit: %d cycles\n", latency);
  for (int offset = -12; offset <= 12; offset++) {
    bench.reset();
    bench.slot_counter = 12;
    Peer peer = make_peer(40, true);
    if (!open_flow(peer)) return;
    int index = peer.index();

    // Bring the context to the timer deadline that the scan aims at
    uint32_t deadline = 9;
    if (give_up) {
      const uint32_t steps[3] = {16, 32, 64};
      for (int retry = 0; retry < 3; retry++) {
        size_t frames = bench.server_frames.size();
        bench.advance_to_units(deadline);
        if (!wait_server_frames(frames + 1, 5000)) {
          check(false, "retransmission %d missing", retry + 1);
          return;
        }
        deadline += steps[retry];
      }
    }
    bench.advance_to_units(deadline - 1);
    bench.run_until([&] { return int(top->probe_sweep_index) == ((index + 1) & (CONTEXTS - 1)); }, 5000);
    bench.advance_to_units(deadline);

    // Predicted update-stage cycle of the sweep's op on this index
    uint64_t sweep_gap = uint64_t((index - int(top->probe_sweep_index)) & (CONTEXTS - 1));
    uint64_t timer_cycle = bench.cycle + sweep_gap + 4;
    int64_t inject = int64_t(timer_cycle) - latency + offset;
    bench.run_until([&] { return int64_t(bench.cycle) >= inject; }, 5000);
    size_t server_before = bench.server_frames.size();
    size_t client_before = bench.client_frames.size();
    uint64_t start = bench.cycle;
    uint32_t server_isn = 0x40000000u + uint32_t(offset + 100);
    bench.server_queue.push_back(server_segment(peer, SEGMENT_SERVER_SYNACK, TCP_SYN | TCP_ACK, server_isn,
                                                peer.client_isn + 1));
    bench.run(4000);

    uint64_t timer_at = 0, commit_at = 0;
    for (auto &u : bench.updates) {
      if (u.cycle < start || u.index != index) continue;
      if (u.op == TABLE_TIMER && u.units == deadline && timer_at == 0) timer_at = u.cycle;
      if (u.op == TABLE_SYNACK_COMMIT && commit_at == 0) commit_at = u.cycle;
    }
    int distance = commit_at ? int(int64_t(commit_at) - int64_t(timer_at)) : 0;
    if (!timer_at) check(false, "offset %d: no timer op found", offset);
    covered.push_back(distance);
    timers_cancelled += cancelled_ops(TABLE_TIMER, index);
    // A cancelled visit is made again at once: the sweep goes back to its index.
    for (auto &c : bench.cancelled) {
      if (c.op != TABLE_TIMER || c.index != index) continue;
      bool again = false;
      for (auto &u : bench.updates) again |= u.op == TABLE_TIMER && u.index == index && u.cycle > c.cycle && u.cycle <= c.cycle + 16;
      check(again, "offset %d: cancelled visit of context %d not made again within 16 cycles", offset, index);
    }
    commits_cancelled += cancelled_ops(TABLE_SYNACK_COMMIT, index);

    std::vector<Frame> to_server(bench.server_frames.begin() + long(server_before), bench.server_frames.end());
    std::vector<Frame> to_client(bench.client_frames.begin() + long(client_before), bench.client_frames.end());
    bool timer_first = commit_at == 0 || distance > 0;
    std::vector<uint8_t> ack = expected_to_server(peer, TCP_ACK, peer.client_isn + 1, server_isn + 1,
                                                  bench.syn_window, -1);
    if (give_up) {
      if (timer_first) {
        // The give-up frees the context, so the SYN-ACK is dropped
        check(to_server.empty(), "offset %d (distance %d): %zu frames to the server after the give-up", offset,
              distance, to_server.size());
        check(to_client.size() == 1, "offset %d (distance %d): %zu RSTs to the client", offset, distance,
              to_client.size());
        if (to_client.size() == 1) check_frame(to_client[0].bytes, expected_rst_to_client(peer), "give-up RST");
        check(bench.splice_requests.empty(), "offset %d (distance %d): insert after the give-up", offset, distance);
      } else {
        check(to_server.size() == 1, "offset %d (distance %d): %zu frames to the server", offset, distance,
              to_server.size());
        if (to_server.size() == 1) check_frame(to_server[0].bytes, ack, "ACK to the server");
        check(to_client.empty(), "offset %d (distance %d): RST to the client after the commit", offset, distance);
        check(bench.splice_requests.size() == 1, "offset %d: one insert", offset);
      }
    } else {
      // A retransmission ahead of the commit is followed by the ACK; after the commit no timer fires
      size_t expected_frames = timer_first ? 2 : 1;
      check(to_server.size() == expected_frames, "offset %d (distance %d): %zu frames to the server, expected %zu",
            offset, distance, to_server.size(), expected_frames);
      if (to_server.size() == expected_frames) {
        if (timer_first) check_frame(to_server[0].bytes, expected_syn(peer), "retransmitted SYN");
        check_frame(to_server.back().bytes, ack, "ACK to the server");
      }
      check(bench.splice_requests.size() == 1, "offset %d: one insert", offset);
      check(to_client.empty(), "offset %d: no RST to the client", offset);
      // The insert frees the context: no timer may fire later
      bench.advance_to_units(deadline + 200);
      bench.run(3000);
      check(bench.server_frames.size() == server_before + expected_frames, "offset %d: frames after the insert",
            offset);
    }
  }
  check_hazard_distances(covered, timers_cancelled, commits_cancelled);
}

// A client ACK that opens a context and a server RST for the same flow a few cycles apart: the
// RST compares its flow with the one the open has just written.

uint64_t update_cycle(uint64_t after, int op, int index) {
  for (auto &u : bench.updates)
    if (u.cycle >= after && u.op == op && u.index == index) return u.cycle;
  return 0;
}

void test_hazard_open_then_server_rst() {
  bench.reset();
  bench.slot_counter = 30;
  Peer peer = make_peer(50, false);
  if (!do_syn(peer)) return;
  bench.run(50);
  uint64_t start = bench.cycle;
  bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_MISS, TCP_ACK, peer.client_isn + 1, peer.cookie + 1));
  bench.run(300);
  int client_latency = int(update_cycle(start, TABLE_CLIENT, peer.index()) - start);
  start = bench.cycle;
  bench.server_queue.push_back(server_segment(peer, SEGMENT_SERVER_RST, TCP_RST, 0, 0));
  bench.run(300);
  int rst_latency = int(update_cycle(start, TABLE_SERVER_RST, peer.index()) - start);
  printf("  ACK to update stage %d cycles, server RST %d cycles\n", client_latency, rst_latency);

  std::vector<int> covered;
  int opens_cancelled = 0, resets_cancelled = 0;
  for (int offset = -8; offset <= 8; offset++) {
    bench.reset();
    bench.slot_counter = 30;
    if (!do_syn(peer)) return;
    bench.run(50);
    size_t server_before = bench.server_frames.size(), client_before = bench.client_frames.size();
    start = bench.cycle;
    bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_MISS, TCP_ACK, peer.client_isn + 1,
                                                peer.cookie + 1));
    int64_t inject = int64_t(start) + client_latency - rst_latency + offset;
    bench.run_until([&] { return int64_t(bench.cycle) >= inject; }, 1000);
    bench.server_queue.push_back(server_segment(peer, SEGMENT_SERVER_RST, TCP_RST, 0, 0));
    bench.run(600);
    uint64_t open_at = update_cycle(start, TABLE_CLIENT, peer.index());
    uint64_t rst_at = update_cycle(start, TABLE_SERVER_RST, peer.index());
    int distance = int(int64_t(rst_at) - int64_t(open_at));
    covered.push_back(distance);
    opens_cancelled += cancelled_ops(TABLE_CLIENT, peer.index());
    resets_cancelled += cancelled_ops(TABLE_SERVER_RST, peer.index());
    check(bench.server_frames.size() == server_before + 1, "offset %d: SYN to the server", offset);
    if (distance > 0) {
      check(bench.client_frames.size() == client_before + 1, "offset %d (distance %d): RST to the client", offset,
            distance);
      if (bench.client_frames.size() == client_before + 1)
        check_frame(bench.client_frames.back().bytes, expected_rst_to_client(peer), "RST to the client");
      check(bench.event_counts[LC_SERVER_RST] == 1, "offset %d (distance %d): server RST counted", offset, distance);
    } else {
      check(bench.client_frames.size() == client_before, "offset %d (distance %d): RST before the open", offset,
            distance);
      check(bench.event_counts[LC_SEGMENT_DROPS] == 1, "offset %d (distance %d): early RST dropped", offset,
            distance);
    }
  }
  check_hazard_distances(covered, opens_cancelled, resets_cancelled);
}

// Two sweep visits of neighbouring contexts both retried (a flipped bit in each), with a client
// op taking the pipeline in the cycle between their results: the second visit's rewind overrides
// the first's before the sweep has issued again, so the first context waits for the next pass
// (design review M7, found by the Murphi model of the pending table). Each retried visit must be
// made again within 16 cycles.
int timer_visits(int index, uint64_t from, uint64_t to) {
  int count = 0;
  for (auto &u : bench.updates) count += u.op == TABLE_TIMER && u.index == index && u.cycle >= from && u.cycle <= to;
  return count;
}

void test_sweep_rewind_overridden() {
  Peer peer = make_peer(77, false);
  const int away = kDual ? 250 : 1000;
  int first = (peer.index() + away) & (CONTEXTS - 1);
  if (first == CONTEXTS - 1) first = away;
  int second = first + 1;

  // Cycles from a hit's arrival to its op in the update stage, with nothing in the way
  bench.reset();
  uint64_t start = bench.cycle;
  bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_HIT, TCP_ACK, peer.client_isn + 1, 1));
  bench.run(100);
  int latency = int(update_cycle(start, TABLE_CLIENT, peer.index()) - start);
  printf("  hit arrival to update stage: %d cycles\n", latency);

  int overriding = 0;
  for (int offset = -6; offset <= 6; offset++) {
    bench.reset();
    uint32_t mask[12];
    for (int index : {first, second}) {
      set_wide(mask, 12, std::vector<int>{20});
      for (int i = 0; i < 12; i++) top->inject_mask[i] = mask[i];
      top->inject_index = index;
      top->inject_valid = 1;
      bench.step();
      top->inject_valid = 0;
    }
    bench.run_until([&] { return int(top->probe_sweep_index) == first - 16; }, 5000);
    uint64_t from = bench.cycle;

    // The first visit is granted when the sweep's index reaches it and is in the update stage four
    // cycles later; its redo would be granted in the cycle after, the cycle the hit must take.
    uint64_t first_update = bench.cycle + 16 + 4;
    int64_t inject = int64_t(first_update) + 1 + 4 - latency + offset;
    bench.run_until([&] { return int64_t(bench.cycle) >= inject; }, 1000);
    bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_HIT, TCP_ACK, peer.client_isn + 1, 1));
    bench.run(300);

    uint64_t first_at = 0, second_at = 0;
    for (auto &u : bench.updates) {
      if (u.op != TABLE_TIMER || u.cycle < from) continue;
      if (u.index == first && !first_at) first_at = u.cycle;
      if (u.index == second && !second_at) second_at = u.cycle;
    }
    uint64_t hit_at = update_cycle(from, TABLE_CLIENT, peer.index());
    bool first_again = first_at && timer_visits(first, first_at + 1, first_at + 16) > 0;
    bool second_again = second_at && timer_visits(second, second_at + 1, second_at + 16) > 0;
    bool pattern = first_at && second_at == first_at + 1 && hit_at == first_at + 5;
    check(first_at && second_at, "offset %d: the sweep did not visit contexts %d and %d", offset, first, second);
    check(second_again, "offset %d: retried visit of context %d not made again within 16 cycles", offset, second);
    overriding += pattern;
    check(first_again, "offset %d: retried visit of context %d not made again within 16 cycles", offset, first);
  }
  printf("  offsets with the hit between the two results: %d\n", overriding);
}

void test_hazard_give_up_then_synack() { run_hazard_scan(true); }
void test_hazard_retransmit_then_synack() { run_hazard_scan(false); }


// IPv6 flows of the dual-stack variant. The first flow and its values are those of the flow
// model's IPv6 unit tests: client 2001:db8::10 port 49152, server 2001:db8:0:1::20 port 80, tuple
// hash 0xbdbe189d, and with key 00 01 .. 0f, key id 1, slot counter 0, MSS index 3 and client ISN
// 0xcafef00d the cookie 0x39090043, whose hash bits come from the OpenSSL SIPHASH MAC there.
Flow ipv6_flow(uint32_t client_low = 0x10) {
  Flow flow{client_low, 0x20, 49152, 80};
  flow.client_upper[0] = 0x20010db8;
  flow.server_upper[0] = 0x20010db8;
  flow.server_upper[1] = 0x00000001;
  flow.ipv6 = true;
  return flow;
}

const Key MODEL_TEST_KEY{{0x03020100, 0x07060504, 0x0b0a0908, 0x0f0e0d0c}};  // bytes 00 01 .. 0f

Peer make_peer6(uint32_t seed, bool vlan = false) {
  Peer peer = make_peer(seed, vlan);
  peer.flow = ipv6_flow(0x10 + seed);
  peer.flow.client_port = uint16_t(49152 + seed % 1000);
  return peer;
}

void test_ipv6_cookie_vector() {
  bench.reset();
  Flow flow = ipv6_flow();
  check(reference::tuple_hash(flow) == 0xbdbe189du, "reference tuple hash %08x", reference::tuple_hash(flow));
  check((reference::tuple_hash(flow) >> INDEX_SHIFT) == 379, "context index");
  bench.key_current = MODEL_TEST_KEY;
  bench.key_id = 1;
  bench.slot_counter = 0;
  check(reference::cookie(bench.key_current, 1, flow, 0xcafef00d, 0, 3) == 0x39090043u, "reference cookie");
  CookieResult issued = cookie_operation(COOKIE_ISSUE, flow, 0xcafef00d, 3u << 27);
  check(issued.cookie == 0x39090043u, "issued IPv6 cookie %08x, expected 39090043", issued.cookie);
  check(issued.latency == 38, "IPv6 cookie took %" PRIu64 " cycles, expected 38", issued.latency);
  printf("  IPv6 cookie engine latency %" PRIu64 " cycles\n", issued.latency);

  // The model's 48-byte message with slot counter 5, key id 1 and MSS index 2
  bench.slot_counter = 5;
  CookieResult second = cookie_operation(COOKIE_ISSUE, ipv6_flow(), 0x12345678, 2u << 27);
  check(second.cookie == 0x716ca23bu, "issued %08x, expected 716ca23b", second.cookie);
  check(cookie_operation(COOKIE_VALIDATE, flow, 0x12345678, second.cookie).match, "valid in its own slot");
  bench.slot_counter = 6;
  check(cookie_operation(COOKIE_VALIDATE, flow, 0x12345678, second.cookie).match, "valid in the next slot");
  check(cookie_operation(COOKIE_RECOMPUTE, flow, 0x12345678, second.cookie & 0xf8000000u).cookie == second.cookie,
        "recomputed in the next slot");
  bench.slot_counter = 7;
  check(!cookie_operation(COOKIE_VALIDATE, flow, 0x12345678, second.cookie).match, "invalid two slots later");
  bench.slot_counter = 5;
  Flow other = flow;
  other.client_upper[1] ^= 0x00010000;
  check(!cookie_operation(COOKIE_VALIDATE, other, 0x12345678, second.cookie).match, "upper address bits hashed");
  Flow short_form = flow;
  short_form.ipv6 = false;
  check(!cookie_operation(COOKIE_VALIDATE, short_form, 0x12345678, second.cookie).match,
        "the IPv4 message of the same tuple differs");
  CookieResult ipv4 = cookie_operation(COOKIE_ISSUE, make_peer(1).flow, 77, 0);
  check(ipv4.latency == 26, "IPv4 cookie in the dual-stack engine took %" PRIu64 " cycles, expected 26", ipv4.latency);
  bench.key_id = 0;
}

// SYN-ACK, SYN and ACK of an untagged IPv6 flow: 78, 78 and 74 bytes
void test_ipv6_handshake() {
  bench.reset();
  bench.key_current = MODEL_TEST_KEY;
  bench.key_id = 1;
  bench.slot_counter = 0;
  Peer peer = make_peer(70, false);
  peer.flow = ipv6_flow();
  peer.client_isn = 0xcafef00d;
  check(do_syn(peer), "SYN-ACK");
  check(peer.cookie == 0x39090043u, "cookie %08x", peer.cookie);
  check(!bench.client_frames.empty() && bench.client_frames.back().bytes.size() == 78, "SYN-ACK of 78 bytes");
  check(do_ack(peer), "SYN to the server");
  check(!bench.server_frames.empty() && bench.server_frames.back().bytes.size() == 78, "SYN of 78 bytes");
  bench.splice_latency = 300;
  check(do_server_synack(peer, 0x80000000), "server handshake");
  check(bench.server_frames.size() == 2 && bench.server_frames.back().bytes.size() == 74, "ACK of 74 bytes");
  check(bench.splice_requests.size() == 1 && bench.splice_requests[0].offset == 0x80000000u - 0x39090043u,
        "insert with the offset");
  bench.run(100);
  check_events({{LC_SYN_RECEIVED, 1}, {LC_SYNACK_SENT, 1}, {LC_ACK_VALID, 1}, {LC_CONTEXT_OPENED, 1},
                {LC_SERVER_SYNACK, 1}});
  bench.key_id = 0;
}

// A tagged IPv6 flow: server RST, client RST, data and FIN refused while waiting, and a refused
// insert, each with its frames built from the neighbour entry in the IPv6 form. IPv6 data meets
// the flow cell limit as IPv4 data does, 0 here, and is counted in LC_HOLD_REFUSED_FLOW beyond this
// bench's 16 counters.
void test_ipv6_rsts_and_data() {
  bench.reset();
  bench.slot_counter = 100;
  Peer peer = make_peer6(71, true);
  check(open_flow(peer), "first handshake");
  bench.slot_counter = 101;
  bench.server_queue.push_back(server_segment(peer, SEGMENT_SERVER_RST, TCP_RST | TCP_ACK, 0, peer.client_isn + 1));
  check(wait_client_frames(2), "RST to the client");
  if (bench.client_frames.size() >= 2)
    check_frame(bench.client_frames[1].bytes, expected_rst_to_client(peer), "RST to the client");

  // Second handshake: data and a FIN are refused and dropped, and the client's RST resets the server
  check(open_flow(peer), "second handshake");
  size_t verdicts = bench.verdicts.size();
  bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_MISS, TCP_ACK | TCP_PSH, peer.client_isn + 1,
                                              peer.cookie + 1, 100));
  bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_MISS, TCP_ACK | TCP_FIN, peer.client_isn + 1,
                                              peer.cookie + 1));
  bench.run(300);
  check(bench.verdicts.size() == verdicts + 1 && !bench.verdicts.back(), "data dropped by its verdict");
  bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_MISS, TCP_RST, peer.client_isn + 1, 0));
  check(wait_server_frames(3), "RST to the server");
  if (bench.server_frames.size() >= 3)
    check_frame(bench.server_frames[2].bytes, expected_rst_to_server(peer), "RST to the server");

  // Third handshake, opened by an ACK with data, and its insert refused
  check(do_syn(peer), "third SYN-ACK");
  bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_MISS, TCP_ACK | TCP_PSH, peer.client_isn + 1,
                                              peer.cookie + 1, 40));
  check(wait_server_frames(4), "SYN for the ACK with data");
  if (bench.server_frames.size() >= 4) check_frame(bench.server_frames[3].bytes, expected_syn(peer), "SYN");
  bench.splice_status = STATUS_REFUSED;
  check(do_server_synack(peer, 0x5555aaaa), "server SYN-ACK");
  check(wait_server_frames(5) && wait_client_frames(5), "RSTs of the refusal");
  if (bench.server_frames.size() >= 5)
    check_frame(bench.server_frames[4].bytes, expected_rst_to_server(peer), "RST to the server after the refusal");
  if (bench.client_frames.size() >= 5)
    check_frame(bench.client_frames[4].bytes, expected_rst_to_client(peer), "RST to the client after the refusal");
  bench.run(200);
  check_events({{LC_SYN_RECEIVED, 3}, {LC_SYNACK_SENT, 3}, {LC_ACK_VALID, 3}, {LC_CONTEXT_OPENED, 3},
                {LC_SERVER_RST, 1}, {LC_CLIENT_RST, 1}, {LC_DATA_REFUSED, 1}, {LC_SERVER_SYNACK, 1},
                {LC_INSERT_REFUSED, 1}});
}

// An IPv6 flow of IPv4-compatible addresses beside the IPv4 flow of the same addresses: the
// context keeps each flow's kind, so the retransmitted SYNs and the give-up RSTs keep their form
void test_ipv6_compatible_beside_ipv4() {
  bench.reset();
  bench.slot_counter = 9;
  Peer ipv4 = make_peer(72, false);
  Peer compatible = ipv4;
  compatible.flow.ipv6 = true;
  compatible.source_mac ^= 1;
  check(ipv4.index() != compatible.index(), "the two tuples share a context index");
  bench.tick_period = 16;
  check(open_flow(ipv4), "IPv4 flow");
  check(open_flow(compatible), "IPv6 flow of the same addresses");
  check(bench.client_frames.size() == 2 && bench.client_frames[0].bytes.size() == 58 &&
            bench.client_frames[1].bytes.size() == 78, "SYN-ACKs of 58 and 78 bytes");
  bool done = wait_client_frames(4, 16ull * 17000);
  bench.tick_period = 0;
  check(done, "%zu frames to the clients", bench.client_frames.size());
  check(bench.server_frames.size() == 8, "%zu SYNs to the servers, expected 8", bench.server_frames.size());
  for (const Frame &frame : bench.server_frames) {
    bool six = frame.bytes.size() == 78;
    check_frame(frame.bytes, expected_syn(six ? compatible : ipv4), six ? "IPv6 SYN" : "IPv4 SYN");
  }
  for (size_t i = 2; i < bench.client_frames.size(); i++) {
    bool six = bench.client_frames[i].bytes.size() == 74;
    check_frame(bench.client_frames[i].bytes, expected_rst_to_client(six ? compatible : ipv4), "give-up RST");
  }
  bench.run(3000);
  check_events({{LC_SYN_RECEIVED, 2}, {LC_SYNACK_SENT, 2}, {LC_ACK_VALID, 2}, {LC_CONTEXT_OPENED, 2},
                {LC_SYN_RETRIES, 6}, {LC_GIVE_UPS, 2}});
}

// IPv6 SYNs at the minimum-frame rate of one port: 98 bytes on the wire, 784 ns, 70.6 core cycles
void test_ipv6_syn_flood() {
  bench.reset();
  const int floods = 400;
  double next = double(bench.cycle);
  for (int i = 0; i < floods; i++) {
    Peer peer = make_peer6(200 + i, i % 3 == 0);
    while (double(bench.cycle) < next) bench.step();
    bench.client_queue.push_back(client_segment(peer, SEGMENT_CLIENT_SYN, TCP_SYN, peer.client_isn, 0));
    next += 70.56;
  }
  bench.run(400);
  printf("  longest wait of an IPv6 SYN %" PRIu64 " cycles\n", bench.client_wait_max);
  check(bench.client_frames.size() == size_t(floods), "%zu SYN-ACKs for %d SYNs", bench.client_frames.size(), floods);
  check(bench.client_wait_max <= 2, "a SYN waited %" PRIu64 " cycles", bench.client_wait_max);
  check(bench.event_counts[LC_SYNACK_DROPS] == 0, "no SYN-ACK dropped");
  for (int i = 0; i < 3 && i < int(bench.client_frames.size()); i++) {
    Peer peer = make_peer6(200 + i, i % 3 == 0);
    peer.cookie = reference::cookie(bench.key_current, bench.key_id, peer.flow, peer.client_isn, bench.slot_counter,
                                    peer.mss_index(bench.mss_table));
    check_frame(bench.client_frames[i].bytes, expected_synack(peer, peer.cookie), "SYN-ACK in the flood");
  }
}

// The engine picks the slot counter and the key when it accepts a message, a cycle later in the
// dual-stack engine, so a slot step and a key commit while the hash runs must leave the cookie as
// the reference gives it for the values at the pick. Each cycle of the hash after the pick is
// tried, with IPv4 messages and, in the dual-stack variant, IPv6 ones.
void test_cookie_slot_step_during_hash() {
  bench.reset();
  const Key key_a{{0x11111111, 0x22222222, 0x33333333, 0x44444444}};
  const Key key_b{{0x55555555, 0x66666666, 0x77777777, 0x88888888}};
  const int first_after_pick = kDual ? 2 : 1;
  for (int kind = 0; kind < (kDual ? 2 : 1); kind++) {
    const Flow flow = kind ? ipv6_flow(0x77) : Flow{0x0a010203, 0xc0a80a05, 51515, 443};
    const int latency = kDual ? (kind ? 21 : 15) : 26;
    for (int change_at = first_after_pick; change_at < latency; change_at++) {
      const uint32_t counter = 0x2340 + uint32_t(change_at);
      const uint32_t isn = 0x5eed0000u + uint32_t(change_at);
      const int mss_index = change_at % 4;
      bench.key_current = key_a;
      bench.key_previous = {{0, 0, 0, 0}};
      bench.key_id = 0;
      bench.slot_counter = counter;

      top->cookie_request_op = COOKIE_ISSUE;
      top->cookie_request_ipv6 = flow.ipv6;
      set_address(top->cookie_client_addr.data(), flow.client_upper, flow.client_addr);
      set_address(top->cookie_server_addr.data(), flow.server_upper, flow.server_addr);
      top->cookie_client_port = flow.client_port;
      top->cookie_server_port = flow.server_port;
      top->cookie_request_isn = isn;
      top->cookie_request_cookie = uint32_t(mss_index) << 27;
      bench.run_until([] { return top->cookie_request_ready != 0; }, 100);
      top->cookie_request_valid = 1;
      bench.step();
      top->cookie_request_valid = 0;

      // A slot step and a key commit land before the step numbered change_at after the acceptance.
      bool done = false;
      for (int k = 1; k <= 100 && !done; k++) {
        if (k == change_at) {
          bench.slot_counter = counter + 1;
          bench.key_previous = key_a;
          bench.key_current = key_b;
          bench.key_id = 1;
        }
        done = top->cookie_result_valid != 0;
        if (!done) bench.step();
      }
      const uint32_t expected = reference::cookie(key_a, 0, flow, isn, counter, mss_index);
      check(done, "%s message, change after %d cycles: no result", kind ? "IPv6" : "IPv4", change_at);
      check(top->cookie_result == expected, "%s message, slot step and key commit %d cycles after acceptance: cookie %08x, "
            "expected %08x", kind ? "IPv6" : "IPv4", change_at, uint32_t(top->cookie_result), expected);
      bench.run(2);
    }
  }
  bench.key_current = key_a;
  bench.key_previous = {{0, 0, 0, 0}};
  bench.key_id = 0;
  bench.slot_counter = 0;
}
}  // namespace

int main(int argc, char **argv) {
  context = new VerilatedContext;
  context->commandArgs(argc, argv);
  context->errorLimit(1000000);
  top = new Vlink_unit_top{context};

  struct Test {
    const char *name;
    void (*function)();
    bool dual_only = false;
  };
  const Test tests[] = {
      {"siphash_published_vector", test_siphash_published_vector},
      {"siphash_random_messages", test_siphash_random_messages},
      {"cookie_issue_and_validate", test_cookie_issue_and_validate},
      {"cookie_slot_wrap", test_cookie_slot_wrap},
      {"cookie_slot_step_during_hash", test_cookie_slot_step_during_hash},
      {"full_handshake", test_full_handshake},
      {"mss_and_untagged", test_mss_and_untagged},
      {"retransmit_and_give_up", test_retransmit_and_give_up},
      {"server_rst", test_server_rst},
      {"client_rst", test_client_rst},
      {"context_busy_and_data", test_context_busy_and_data},
      {"invalid_acks", test_invalid_acks},
      {"reopen", test_reopen},
      {"insert_refused", test_insert_refused},
      {"synack_wrong_ack", test_synack_wrong_ack},
      {"checksum_end_around_carry", test_checksum_end_around_carry},
      {"ecc_code", test_ecc_code},
      {"context_bit_errors", test_context_bit_errors},
      {"syn_flood", test_syn_flood},
      {"hazard_give_up_then_synack", test_hazard_give_up_then_synack},
      {"hazard_retransmit_then_synack", test_hazard_retransmit_then_synack},
      {"hazard_open_then_server_rst", test_hazard_open_then_server_rst},
      {"context_takeover", test_context_takeover},
      {"takeover_tick_wrap", test_takeover_tick_wrap},
      {"takeover_flood", test_takeover_flood},
      {"rst_meets_insert", test_rst_meets_insert},
      {"synack_repeated", test_synack_repeated},
      {"hazard_insert_done_then_repeat", test_hazard_insert_done_then_repeat},
      {"sweep_rewind_overridden", test_sweep_rewind_overridden},
      {"ipv6_cookie_vector", test_ipv6_cookie_vector, true},
      {"ipv6_handshake", test_ipv6_handshake, true},
      {"ipv6_rsts_and_data", test_ipv6_rsts_and_data, true},
      {"ipv6_compatible_beside_ipv4", test_ipv6_compatible_beside_ipv4, true},
      {"ipv6_syn_flood", test_ipv6_syn_flood, true},
  };

  int passed = 0, failed = 0;
  const char *only = argc > 1 && argv[argc - 1][0] != '+' ? argv[argc - 1] : nullptr;
  for (const Test &test : tests) {
    if (only && std::string(only) != test.name) continue;
    if (test.dual_only && !kDual) {
      printf("skip %s (dual-stack variant only)\n", test.name);
      continue;
    }
    checks_failed_in_test = 0;
    int errors_before = context->errorCount();
    printf("test %s\n", test.name);
    test.function();
    int assertion_errors = context->errorCount() - errors_before;
    if (assertion_errors) printf("  FAIL: %d assertion errors\n", assertion_errors);
    bool ok = checks_failed_in_test == 0 && assertion_errors == 0;
    printf("%s %s\n", ok ? "PASS" : "FAIL", test.name);
    (ok ? passed : failed)++;
  }
  printf("%d passed, %d failed\n", passed, failed);
  top->final();
  delete top;
  delete context;
  return failed == 0 && passed > 0 ? 0 : 1;
}
