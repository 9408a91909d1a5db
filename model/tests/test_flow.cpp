// Whole-model cases: handshake, timers, resets, reopen, bridging, registers
#include "checksum.h"
#include "cookie.h"
#include "flow_model.h"
#include "frames.h"
#include "model_access.h"
#include "test_runner.h"
#include "tuple_search.h"

using namespace erhu;
using namespace erhu::detail;

namespace {

constexpr int kClientPort = 0;
constexpr int kServerPort = 4;
const MacAddress kClientSideMac = mac_address(0x02000000000A);
const MacAddress kServerSideMac = mac_address(0x02000000000B);
const CookieKey kKey = {0x03020100, 0x07060504, 0x0b0a0908, 0x0f0e0d0c};

// Counter indices of the counter map
int port_counter(int port, int index) { return 16 * port + index; }
int link_counter(int link, int index) { return 128 + 32 * link + index; }
int lookup_counter(int index) { return 256 + index; }
constexpr int PC_TX_FRAMES = 3;
constexpr int PC_BRIDGED = 6;
constexpr int PC_SPLICED = 7;
constexpr int PC_CONSUMED = 8;
constexpr int PC_BAD_FORWARDED = 9;
constexpr int PC_SEGMENT_DROPS = 10;
constexpr int PC_LOCAL_SENT = 13;
constexpr int PC_RUNT_DROPS = 14;
constexpr int LC_SYN_RECEIVED = 0;
constexpr int LC_SYNACK_SENT = 1;
constexpr int LC_ACK_VALID = 3;
constexpr int LC_ACK_INVALID = 4;
constexpr int LC_CONTEXT_OPENED = 5;
constexpr int LC_CONTEXT_BUSY = 6;
constexpr int LC_SERVER_SYNACK = 7;
constexpr int LC_SERVER_RST = 8;
constexpr int LC_SYN_RETRIES = 9;
constexpr int LC_GIVE_UPS = 10;
constexpr int LC_INSERT_REFUSED = 11;
constexpr int LC_CLIENT_RST = 12;
constexpr int LC_DATA_REFUSED = 13;
constexpr int LC_SEGMENT_DROPS = 14;
constexpr int LC_REOPENED = 15;
constexpr int LC_CONTEXT_TAKEN = 16;
constexpr int LC_SYNACK_REPEATED = 17;
constexpr int KC_INSERTS = 2;
constexpr int KC_INSERT_REFUSED = 3;

Tuple default_tuple(bool ipv6) {
  Tuple tuple;
  tuple.ipv6 = ipv6;
  if (ipv6) {
    tuple.client_address = ipv6_address({0x2001, 0x0db8, 0, 0, 0, 0, 0, 0x0010});
    tuple.server_address = ipv6_address({0x2001, 0x0db8, 0, 1, 0, 0, 0, 0x0020});
  } else {
    tuple.client_address = ipv4_address(0xC0000201);  // 192.0.2.1
    tuple.server_address = ipv4_address(0xC6336402);  // 198.51.100.2
  }
  tuple.client_port = 49152;
  tuple.server_port = 80;
  return tuple;
}

struct Harness {
  FlowModel model;
  KeyStore keys;
  Tuple tuple;
  bool vlan_valid = false;
  uint16_t vlan_tci = 0;

  explicit Harness(bool dual = false, const ModelRules& rules = ModelRules{})
      : model(dual, rules), tuple(default_tuple(dual)) {
    model.write_register(0x0103, 1);  // proxy on link 0
    for (uint16_t i = 0; i < 4; ++i) model.write_register(uint16_t(0x0010 + i), kKey[i]);
    model.write_register(0x0014, 1);
    keys.current = kKey;
    keys.current_id = true;
  }

  TcpFields client_fields(uint8_t flags, uint32_t sequence, uint32_t acknowledgment) const {
    TcpFields fields;
    fields.destination_mac = kServerSideMac;
    fields.source_mac = kClientSideMac;
    fields.vlan_valid = vlan_valid;
    fields.vlan_tci = vlan_tci;
    fields.ipv6 = tuple.ipv6;
    fields.source_address = tuple.client_address;
    fields.destination_address = tuple.server_address;
    fields.source_port = tuple.client_port;
    fields.destination_port = tuple.server_port;
    fields.sequence_number = sequence;
    fields.acknowledgment_number = acknowledgment;
    fields.flags = flags;
    fields.window = 29200;
    return fields;
  }

  TcpFields server_fields(uint8_t flags, uint32_t sequence, uint32_t acknowledgment) const {
    TcpFields fields = client_fields(flags, sequence, acknowledgment);
    std::swap(fields.destination_mac, fields.source_mac);
    std::swap(fields.source_address, fields.destination_address);
    std::swap(fields.source_port, fields.destination_port);
    fields.window = 28960;
    return fields;
  }

  Frame client(uint8_t flags, uint32_t sequence, uint32_t acknowledgment, std::vector<uint8_t> payload = {},
               int mss = -1) const {
    TcpFields fields = client_fields(flags, sequence, acknowledgment);
    fields.payload = std::move(payload);
    if (mss >= 0) fields.mss_valid = true, fields.mss = uint16_t(mss);
    return build_tcp_frame(fields, 60);
  }

  Frame server(uint8_t flags, uint32_t sequence, uint32_t acknowledgment, std::vector<uint8_t> payload = {}) const {
    TcpFields fields = server_fields(flags, sequence, acknowledgment);
    fields.payload = std::move(payload);
    if (flags & kTcpSyn) fields.mss_valid = true, fields.mss = 1400;
    return build_tcp_frame(fields, 60);
  }

  // Built frames as the specification's table gives them
  Frame expected_synack(uint32_t cookie, uint32_t client_isn, uint16_t mss) const {
    TcpFields fields = server_fields(kTcpSyn | kTcpAck, cookie, client_isn + 1);
    fields.window = 16384;
    fields.mss_valid = true;
    fields.mss = mss;
    return build_tcp_frame(fields);
  }
  Frame expected_syn(uint32_t client_isn, uint16_t mss) const {
    TcpFields fields = client_fields(kTcpSyn, client_isn, 0);
    fields.window = 65535;
    fields.mss_valid = true;
    fields.mss = mss;
    return build_tcp_frame(fields);
  }
  Frame expected_ack(uint32_t client_isn, uint32_t server_isn) const {
    TcpFields fields = client_fields(kTcpAck, client_isn + 1, server_isn + 1);
    fields.window = 65535;
    return build_tcp_frame(fields);
  }
  Frame expected_rst_to_server(uint32_t client_isn) const {
    TcpFields fields = client_fields(kTcpRst, client_isn + 1, 0);
    fields.window = 0;
    return build_tcp_frame(fields);
  }
  Frame expected_rst_to_client(uint32_t cookie, uint32_t client_isn) const {
    TcpFields fields = server_fields(kTcpRst | kTcpAck, cookie + 1, client_isn + 1);
    fields.window = 0;
    return build_tcp_frame(fields);
  }

  uint32_t cookie(uint32_t client_isn, uint8_t mss_index) const {
    return issue_cookie(keys, tuple, client_isn, model_slot(), mss_index);
  }
  uint32_t model_slot() const { return const_cast<FlowModel&>(model).read_register(0x0017); }

  // Handshake up to the SYN to the server; returns the cookie
  uint32_t open(uint32_t client_isn) {
    model.receive(kClientPort, client(kTcpSyn, client_isn, 0, {}, 1460));
    const std::vector<OutputFrame> synack = model.take_output(kClientPort);
    if (synack.size() != 1) return 0;
    const uint32_t cookie = parse_tcp_frame(synack[0].frame)->fields.sequence_number;
    model.receive(kClientPort, client(kTcpAck, client_isn + 1, cookie + 1));
    return cookie;
  }
};

bool same(const std::vector<OutputFrame>& frames, size_t index, const Frame& expected, FrameClass cls) {
  if (index >= frames.size()) return false;
  return frames[index].frame.bytes == expected.bytes && frames[index].frame.good == expected.good &&
         frames[index].cls == cls;
}

// Rewrites the first payload word of an untagged IPv4 segment so that the segment's sum
// without its checksum folds to 0xFFFF. The checksum is then zero, and the field is set to
// 0xFFFF, the other form of zero, which a receiver accepts as well.
Frame with_checksum_ffff(Frame frame) {
  uint8_t* tcp = &frame.bytes[14 + 20];
  uint8_t* payload = tcp + (tcp[12] >> 4) * 4;
  store16(payload, fold(uint32_t(load16(tcp + 16)) + load16(payload)));
  store16(tcp + 16, 0xFFFF);
  return frame;
}

// Fills both buckets of the tuple with residents of its tag, whose alternates are each
// other, and the stash after them, so no rule can place the tuple.
void fill_buckets_of(FlowModel& model, const Tuple& tuple) {
  SpliceTable& table = FlowModelAccess::splice_table(model);
  const uint32_t hash = tuple_hash(tuple);
  const uint32_t bucket = first_bucket(hash, false);
  const uint8_t tag = bucket_tag(hash, false);
  const uint32_t second = alternate_bucket(bucket, tag, false);
  for (uint32_t i = 0; i < 26; ++i) {
    const uint32_t target = i >= 5 && i < 10 ? second : bucket;
    const std::optional<Tuple> resident = test::tuple_with_hash(0xFFFFFF, target | uint32_t(tag) << 17, 500 + i);
    if (resident) table.request(SpliceOp::Insert, false, target, tag, *resident, i);
  }
}

}  // namespace

TEST_CASE(handshake_end_to_end) {
  Harness h;
  const uint32_t client_isn = 0x1000;
  const uint32_t server_isn = 0x50000000;

  // Client SYN: cookie SYN-ACK on the client port, MSS 1460 is index 3
  h.model.receive(kClientPort, h.client(kTcpSyn, client_isn, 0, {}, 1460));
  const uint32_t cookie = h.cookie(client_isn, 3);
  CHECK_EQ(cookie, cookie_isn(kKey, h.tuple, client_isn, 0, true, 3));
  std::vector<OutputFrame> out = h.model.take_output(kClientPort);
  CHECK_EQ(out.size(), 1u);
  CHECK(same(out, 0, h.expected_synack(cookie, client_isn, 1460), FrameClass::Local));
  CHECK_EQ(out[0].frame.bytes.size(), 58u);  // unpadded, the TX MAC pads
  CHECK(h.model.take_output(kServerPort).empty());

  // Cookie ACK: SYN to the server with the client's ISN
  h.model.receive(kClientPort, h.client(kTcpAck, client_isn + 1, cookie + 1));
  CHECK(h.model.take_output(kClientPort).empty());
  out = h.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 1u);
  CHECK(same(out, 0, h.expected_syn(client_isn, 1460), FrameClass::Local));
  CHECK_EQ(FlowModelAccess::open_contexts(h.model, 0), 1u);

  // Server SYN-ACK: ACK to the server, flow inserted with offset S - cookie
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, server_isn, client_isn + 1));
  CHECK(h.model.take_output(kClientPort).empty());
  out = h.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 1u);
  CHECK(same(out, 0, h.expected_ack(client_isn, server_isn), FrameClass::Local));
  CHECK_EQ(FlowModelAccess::open_contexts(h.model, 0), 0u);

  // Client data: ack shifted into server space
  const std::vector<uint8_t> request = {'G', 'E', 'T', ' ', '/', '\r', '\n'};
  h.model.receive(kClientPort, h.client(kTcpAck | kTcpPsh, client_isn + 1, cookie + 1, request));
  out = h.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 1u);
  std::optional<ParsedTcpFrame> parsed = parse_tcp_frame(out[0].frame);
  CHECK(parsed && parsed->tcp_checksum_ok && parsed->ip_checksum_ok);
  CHECK_EQ(parsed->fields.acknowledgment_number, server_isn + 1);
  CHECK_EQ(parsed->fields.sequence_number, client_isn + 1);
  CHECK(parsed->fields.payload == request);
  CHECK(out[0].cls == FrameClass::Forwarded);

  // Server data: seq shifted into cookie space
  const std::vector<uint8_t> reply(100, 0x5A);
  h.model.receive(kServerPort, h.server(kTcpAck | kTcpPsh, server_isn + 1, client_isn + 8, reply));
  out = h.model.take_output(kClientPort);
  CHECK_EQ(out.size(), 1u);
  parsed = parse_tcp_frame(out[0].frame);
  CHECK(parsed && parsed->tcp_checksum_ok);
  CHECK_EQ(parsed->fields.sequence_number, cookie + 1);
  CHECK_EQ(parsed->fields.acknowledgment_number, client_isn + 8);

  // Counters
  CHECK_EQ(h.model.counter(link_counter(0, LC_SYN_RECEIVED)), 1u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_SYNACK_SENT)), 1u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_ACK_VALID)), 1u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_CONTEXT_OPENED)), 1u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_SERVER_SYNACK)), 1u);
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_CONSUMED)), 2u);
  CHECK_EQ(h.model.counter(port_counter(kServerPort, PC_CONSUMED)), 1u);
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_SPLICED)), 1u);
  CHECK_EQ(h.model.counter(port_counter(kServerPort, PC_SPLICED)), 1u);
  CHECK_EQ(h.model.counter(port_counter(kServerPort, PC_LOCAL_SENT)), 2u);
  CHECK_EQ(h.model.counter(port_counter(kServerPort, PC_TX_FRAMES)), 3u);
  CHECK_EQ(h.model.counter(lookup_counter(KC_INSERTS)), 1u);
}

// The design without a hold manager refuses the data; test_hold.cpp has the hold buffer's rules.
TEST_CASE(data_before_server_synack_is_refused) {
  ModelRules rules;
  rules.hold_buffer = false;
  Harness h(false, rules);
  const uint32_t cookie = h.open(500);
  h.model.take_output(kServerPort);
  h.model.receive(kClientPort, h.client(kTcpAck | kTcpPsh, 501, cookie + 1, {1, 2, 3}));
  h.model.receive(kClientPort, h.client(kTcpAck, 501, cookie + 1));
  CHECK(h.model.take_output(kServerPort).empty());
  CHECK_EQ(h.model.counter(link_counter(0, LC_DATA_REFUSED)), 1u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_SEGMENT_DROPS)), 0u);  // a bare ACK is dropped silently
}

// Retransmissions 1,000, 2,000 and 4,000 ticks apart, then the RST to the client 8,000 later.
// The first deadline is rounded up to the 125-tick unit.
TEST_CASE(silent_server_timers) {
  Harness h;
  h.model.advance_ticks(10);
  const uint32_t client_isn = 0x77777777;
  const uint32_t cookie = h.open(client_isn);
  CHECK_EQ(h.model.take_output(kServerPort).size(), 1u);

  const uint64_t expected_times[3] = {1125, 3125, 7125};
  for (uint64_t when : expected_times) {
    h.model.advance_ticks(when - 1 - h.model.time_ticks());
    CHECK(h.model.take_output(kServerPort).empty());
    h.model.advance_ticks(1);
    const std::vector<OutputFrame> out = h.model.take_output(kServerPort);
    CHECK_EQ(out.size(), 1u);
    CHECK(same(out, 0, h.expected_syn(client_isn, 1460), FrameClass::Local));
  }
  h.model.advance_ticks(15125 - 1 - h.model.time_ticks());
  CHECK(h.model.take_output(kClientPort).empty());
  h.model.advance_ticks(1);
  const std::vector<OutputFrame> out = h.model.take_output(kClientPort);
  CHECK_EQ(out.size(), 1u);
  CHECK(same(out, 0, h.expected_rst_to_client(cookie, client_isn), FrameClass::Local));
  CHECK(h.model.take_output(kServerPort).empty());
  CHECK_EQ(h.model.counter(link_counter(0, LC_SYN_RETRIES)), 3u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_GIVE_UPS)), 1u);
  CHECK_EQ(FlowModelAccess::open_contexts(h.model, 0), 0u);

  // A late SYN-ACK finds no context
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, 9, client_isn + 1));
  CHECK(h.model.take_output(kServerPort).empty());
  CHECK_EQ(h.model.counter(link_counter(0, LC_SEGMENT_DROPS)), 1u);
}

TEST_CASE(server_rst_resets_client) {
  Harness h;
  const uint32_t client_isn = 4242;
  const uint32_t cookie = h.open(client_isn);
  h.model.take_output(kServerPort);
  h.model.receive(kServerPort, h.server(kTcpRst | kTcpAck, 0, client_isn + 1));
  const std::vector<OutputFrame> out = h.model.take_output(kClientPort);
  CHECK_EQ(out.size(), 1u);
  CHECK(same(out, 0, h.expected_rst_to_client(cookie, client_isn), FrameClass::Local));
  CHECK(h.model.take_output(kServerPort).empty());
  CHECK_EQ(h.model.counter(link_counter(0, LC_SERVER_RST)), 1u);
  CHECK_EQ(FlowModelAccess::open_contexts(h.model, 0), 0u);

  // No timer fires for the freed context
  h.model.advance_ticks(20000);
  CHECK(h.model.take_output(kServerPort).empty());
  CHECK(h.model.take_output(kClientPort).empty());
}

TEST_CASE(client_rst_resets_server) {
  Harness h;
  const uint32_t client_isn = 31337;
  h.open(client_isn);
  h.model.take_output(kServerPort);
  h.model.receive(kClientPort, h.client(kTcpRst, client_isn + 1, 0));
  const std::vector<OutputFrame> out = h.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 1u);
  CHECK(same(out, 0, h.expected_rst_to_server(client_isn), FrameClass::Local));
  CHECK_EQ(h.model.counter(link_counter(0, LC_CLIENT_RST)), 1u);
}

TEST_CASE(server_synack_with_wrong_ack_is_dropped) {
  Harness h;
  h.open(100);
  h.model.take_output(kServerPort);
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, 1, 102));
  CHECK(h.model.take_output(kServerPort).empty());
  CHECK(h.model.take_output(kClientPort).empty());
  CHECK_EQ(FlowModelAccess::open_contexts(h.model, 0), 1u);
}

TEST_CASE(invalid_ack_and_busy_context) {
  Harness h;
  // No cookie
  h.model.receive(kClientPort, h.client(kTcpAck, 10, 12345));
  CHECK(h.model.take_output(kServerPort).empty());
  CHECK_EQ(h.model.counter(link_counter(0, LC_ACK_INVALID)), 1u);

  // A second tuple on the same context index
  h.open(1000);
  const uint32_t index = tuple_hash(h.tuple) >> 21;
  const std::optional<Tuple> other = test::tuple_with_hash(0xFFE00000, index << 21, 77);
  CHECK(bool(other));
  CHECK(*other != h.tuple);
  h.tuple = *other;
  h.open(2000);
  CHECK_EQ(h.model.take_output(kServerPort).size(), 1u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_ACK_VALID)), 2u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_CONTEXT_BUSY)), 1u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_CONTEXT_OPENED)), 1u);
}

// A cookie from the previous slot is accepted, two slots old is not.
TEST_CASE(cookie_ack_across_slots) {
  Harness h;
  h.model.receive(kClientPort, h.client(kTcpSyn, 900, 0));
  const uint32_t cookie = parse_tcp_frame(h.model.take_output(kClientPort)[0].frame)->fields.sequence_number;
  CHECK_EQ((cookie >> 27) & 3, 0u);  // no MSS option
  h.model.advance_ticks(64000 * 2 - 1);
  CHECK_EQ(h.model.read_register(0x0017), 1u);
  h.model.receive(kClientPort, h.client(kTcpAck, 901, cookie + 1));
  CHECK_EQ(h.model.take_output(kServerPort).size(), 1u);

  Harness late;
  late.model.receive(kClientPort, late.client(kTcpSyn, 900, 0));
  const uint32_t late_cookie = parse_tcp_frame(late.model.take_output(kClientPort)[0].frame)->fields.sequence_number;
  late.model.write_register(0x0017, 2);
  late.model.receive(kClientPort, late.client(kTcpAck, 901, late_cookie + 1));
  CHECK(late.model.take_output(kServerPort).empty());
  CHECK_EQ(late.model.counter(link_counter(0, LC_ACK_INVALID)), 1u);
}

// Key rotation between the SYN and the ACK keeps the cookie valid.
TEST_CASE(key_rotation_mid_handshake) {
  Harness h;
  h.model.advance_ticks(150000);
  h.model.receive(kClientPort, h.client(kTcpSyn, 3000, 0, {}, 1300));
  const uint32_t cookie = parse_tcp_frame(h.model.take_output(kClientPort)[0].frame)->fields.sequence_number;
  CHECK_EQ((cookie >> 27) & 3, 1u);  // 1,220 <= 1,300 < 1,440
  for (uint16_t i = 0; i < 4; ++i) h.model.write_register(uint16_t(0x0010 + i), 0xA5A5A5A5u + i);
  h.model.write_register(0x0014, 1);
  CHECK_EQ(h.model.read_register(0x0015) & 3, 0u);
  h.model.receive(kClientPort, h.client(kTcpAck, 3001, cookie + 1));
  CHECK_EQ(h.model.take_output(kServerPort).size(), 1u);

  // The SYN-ACK recomputes the cookie under the previous key
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, 0x9000, 3001));
  h.model.take_output(kServerPort);
  h.model.receive(kServerPort, h.server(kTcpAck, 0x9001, 3001, {7}));
  const std::vector<OutputFrame> out = h.model.take_output(kClientPort);
  CHECK_EQ(out.size(), 1u);
  CHECK_EQ(parse_tcp_frame(out[0].frame)->fields.sequence_number, cookie + 1);
}

TEST_CASE(reopen_of_closed_flow) {
  Harness h;
  uint32_t client_isn = 10;
  const uint32_t server_isn = 20000;
  uint32_t cookie = h.open(client_isn);
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, server_isn, client_isn + 1));
  h.model.take_output(kServerPort);

  // FIN both ways sets both close bits; both FINs are spliced
  h.model.receive(kClientPort, h.client(kTcpFin | kTcpAck, client_isn + 1, cookie + 1));
  h.model.receive(kServerPort, h.server(kTcpFin | kTcpAck, server_isn + 1, client_isn + 2));
  CHECK_EQ(h.model.take_output(kServerPort).size(), 1u);
  CHECK_EQ(h.model.take_output(kClientPort).size(), 1u);

  // The last ACK carries no valid cookie, so it is spliced
  h.model.receive(kClientPort, h.client(kTcpAck, client_isn + 2, cookie + 2));
  std::vector<OutputFrame> out = h.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 1u);
  CHECK_EQ(parse_tcp_frame(out[0].frame)->fields.acknowledgment_number, server_isn + 2);
  CHECK(parse_tcp_frame(out[0].frame)->tcp_checksum_ok);
  CHECK_EQ(h.model.counter(link_counter(0, LC_REOPENED)), 0u);

  // The same tuple connects again: the cookie ACK hits the closed entry and reopens
  client_isn = 0x80000000;
  h.model.receive(kClientPort, h.client(kTcpSyn, client_isn, 0, {}, 1460));
  out = h.model.take_output(kClientPort);
  CHECK_EQ(out.size(), 1u);
  cookie = parse_tcp_frame(out[0].frame)->fields.sequence_number;
  h.model.receive(kClientPort, h.client(kTcpAck, client_isn + 1, cookie + 1));
  out = h.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 1u);
  CHECK(same(out, 0, h.expected_syn(client_isn, 1460), FrameClass::Local));
  CHECK_EQ(h.model.counter(link_counter(0, LC_REOPENED)), 1u);
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_CONSUMED)), 4u);

  // New server ISN, new offset
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, 0x12340000, client_isn + 1));
  CHECK_EQ(h.model.take_output(kServerPort).size(), 1u);
  h.model.receive(kClientPort, h.client(kTcpAck | kTcpPsh, client_isn + 1, cookie + 1, {9, 9}));
  out = h.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 1u);
  CHECK_EQ(parse_tcp_frame(out[0].frame)->fields.acknowledgment_number, 0x12340001u);
}

TEST_CASE(server_initiated_flow_passes) {
  Harness h;
  const uint32_t server_isn = 0xFFFFFFF0;
  const Frame syn = h.server(kTcpSyn, server_isn, 0);
  h.model.receive(kServerPort, syn);
  std::vector<OutputFrame> out = h.model.take_output(kClientPort);
  CHECK(same(out, 0, syn, FrameClass::Forwarded));
  CHECK_EQ(h.model.counter(lookup_counter(KC_INSERTS)), 1u);

  // The client's SYN-ACK hits the zero-offset entry
  const Frame synack = h.client(kTcpSyn | kTcpAck, 5555, server_isn + 1);
  h.model.receive(kClientPort, synack);
  out = h.model.take_output(kServerPort);
  CHECK(same(out, 0, synack, FrameClass::Forwarded));
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_SPLICED)), 1u);
}

TEST_CASE(bridging_and_bad_frames) {
  Harness h;

  // Not TCP
  const Frame arp = build_ethernet_frame(mac_address(0xFFFFFFFFFFFF), kClientSideMac, false, 0, 0x0806,
                                         std::vector<uint8_t>(46, 0x11));
  h.model.receive(kClientPort, arp);
  CHECK(same(h.model.take_output(kServerPort), 0, arp, FrameClass::Forwarded));
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_BRIDGED)), 1u);

  // A short frame is bridged as it is, and one without a whole Ethernet header is a runt
  Frame short_frame = arp;
  short_frame.bytes.resize(14);
  h.model.receive(kClientPort, short_frame);
  CHECK(same(h.model.take_output(kServerPort), 0, short_frame, FrameClass::Forwarded));
  Frame runt = arp;
  runt.bytes.resize(13);
  h.model.receive(kClientPort, runt);
  CHECK(h.model.take_output(kServerPort).empty());
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_RUNT_DROPS)), 1u);

  // A SYN with a bad end is dropped; with a bad TCP checksum too
  Frame syn = h.client(kTcpSyn, 1, 0);
  syn.good = false;
  h.model.receive(kClientPort, syn);
  Frame corrupt = h.client(kTcpSyn, 1, 0);
  corrupt.bytes[14 + 20 + 4] ^= 0x01;
  h.model.receive(kClientPort, corrupt);
  CHECK(h.model.take_output(kClientPort).empty());
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_CONSUMED)), 2u);
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_SEGMENT_DROPS)), 0u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_SYN_RECEIVED)), 0u);

  // Server SYN with a bad end: forwarded with the bad end, nothing inserted
  Frame server_syn = h.server(kTcpSyn, 77, 0);
  server_syn.good = false;
  h.model.receive(kServerPort, server_syn);
  std::vector<OutputFrame> out = h.model.take_output(kClientPort);
  CHECK(same(out, 0, server_syn, FrameClass::Forwarded));
  CHECK_EQ(h.model.counter(port_counter(kServerPort, PC_BAD_FORWARDED)), 1u);
  CHECK_EQ(h.model.counter(port_counter(kServerPort, PC_BRIDGED)), 1u);
  CHECK_EQ(h.model.counter(lookup_counter(KC_INSERTS)), 0u);

  // Spliced frame with a bad end keeps it, and a bad-end FIN sets no close bit
  const uint32_t cookie = h.open(60);
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, 1000, 61));
  h.model.take_output(kServerPort);
  Frame fin = h.client(kTcpFin | kTcpAck, 61, cookie + 1);
  fin.good = false;
  h.model.receive(kClientPort, fin);
  out = h.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 1u);
  CHECK(!out[0].frame.good);
  CHECK_EQ(parse_tcp_frame(out[0].frame)->fields.acknowledgment_number, 1001u);
  const uint32_t hash = tuple_hash(h.tuple);
  const SpliceResponse state = FlowModelAccess::splice_table(h.model).request(
      SpliceOp::Lookup, false, first_bucket(hash, false), bucket_tag(hash, false), h.tuple, 0);
  CHECK_EQ(state.close, 0);

  // A client IPv6 SYN in the IPv4 variant, and a SYN behind a second VLAN tag, are unchecked TCP
  // and dropped under the default policy; from the server they are bridged.
  Harness v6(true);
  Frame ipv6_syn = v6.client(kTcpSyn, 1, 0);
  h.model.receive(kClientPort, ipv6_syn);
  CHECK(h.model.take_output(kServerPort).empty());
  h.vlan_valid = true;
  h.vlan_tci = 7;
  Frame stacked = h.client(kTcpSyn, 1, 0);
  h.vlan_valid = false;
  const uint8_t inner[4] = {0x81, 0x00, 0x00, 0x05};
  stacked.bytes.insert(stacked.bytes.begin() + 16, inner, inner + 4);
  h.model.receive(kClientPort, stacked);
  CHECK(h.model.take_output(kServerPort).empty());
  CHECK_EQ(h.model.counter(port_counter(kClientPort, 15)), 2u);
  h.model.receive(kServerPort, stacked);
  CHECK(same(h.model.take_output(kClientPort), 0, stacked, FrameClass::Forwarded));

  // Proxy disabled: a SYN is bridged
  h.model.write_register(0x0103, 0);
  const Frame plain_syn = h.client(kTcpSyn, 5, 0);
  h.model.receive(kClientPort, plain_syn);
  CHECK(same(h.model.take_output(kServerPort), 0, plain_syn, FrameClass::Forwarded));
}

TEST_CASE(vlan_and_neighbour_table) {
  Harness h;
  h.vlan_valid = true;
  h.vlan_tci = 0x2064;
  const uint32_t client_isn = 1;
  h.model.receive(kClientPort, h.client(kTcpSyn, client_isn, 0, {}, 536));
  std::vector<OutputFrame> out = h.model.take_output(kClientPort);
  const uint32_t cookie = h.cookie(client_isn, 0);
  CHECK(same(out, 0, h.expected_synack(cookie, client_isn, 536), FrameClass::Local));
  CHECK_EQ(out[0].frame.bytes.size(), 62u);
  h.model.receive(kClientPort, h.client(kTcpAck, client_isn + 1, cookie + 1));
  out = h.model.take_output(kServerPort);
  CHECK(same(out, 0, h.expected_syn(client_isn, 536), FrameClass::Local));
}

TEST_CASE(dual_stack_handshake) {
  Harness h(true);
  FlowModelAccess::set_ipv6_handshake(h.model, true);
  const uint32_t client_isn = 0xCAFEF00D;
  h.model.receive(kClientPort, h.client(kTcpSyn, client_isn, 0, {}, 1440));
  std::vector<OutputFrame> out = h.model.take_output(kClientPort);
  const uint32_t cookie = h.cookie(client_isn, 2);
  CHECK(same(out, 0, h.expected_synack(cookie, client_isn, 1440), FrameClass::Local));
  CHECK_EQ(out[0].frame.bytes.size(), 14u + 40 + 24);
  CHECK(parse_tcp_frame(out[0].frame)->tcp_checksum_ok);
  h.model.receive(kClientPort, h.client(kTcpAck, client_isn + 1, cookie + 1));
  out = h.model.take_output(kServerPort);
  CHECK(same(out, 0, h.expected_syn(client_isn, 1440), FrameClass::Local));
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, 7, client_isn + 1));
  out = h.model.take_output(kServerPort);
  CHECK(same(out, 0, h.expected_ack(client_isn, 7), FrameClass::Local));
  h.model.receive(kServerPort, h.server(kTcpAck, 8, client_isn + 1, {1, 2, 3, 4, 5}));
  out = h.model.take_output(kClientPort);
  CHECK_EQ(out.size(), 1u);
  CHECK(parse_tcp_frame(out[0].frame)->tcp_checksum_ok);
  CHECK_EQ(parse_tcp_frame(out[0].frame)->fields.sequence_number, cookie + 1);
}

TEST_CASE(registers_and_counter_snapshot) {
  FlowModel ipv4(false);
  FlowModel dual(true);
  CHECK_EQ(ipv4.read_register(0x0000), 0x45524855u);
  CHECK_EQ(ipv4.read_register(0x0001), 1u);
  CHECK_EQ(dual.read_register(0x0001), 0x10001u);
  CHECK_EQ(ipv4.read_register(0x0004), 90000u);
  CHECK_EQ(ipv4.read_register(0x0130), 1220u << 16 | 536u);
  CHECK_EQ(ipv4.read_register(0x0131), 1460u << 16 | 1440u);
  CHECK_EQ(ipv4.read_register(0x0132), 65535u << 16 | 16384u);
  CHECK_EQ(ipv4.read_register(0x0133), 0u);
  CHECK_EQ(ipv4.read_register(0x0134), 3u << 16 | 4096u);
  ipv4.write_register(0x0005, 0xDEADBEEF);
  CHECK_EQ(ipv4.read_register(0x0005), 0xDEADBEEFu);
  ipv4.write_register(0x0016, 1234);
  ipv4.advance_ticks(6);
  CHECK_EQ(ipv4.read_register(0x0016), 1240u);

  // Counter snapshot: the high word comes from the low word's read
  const Frame arp = build_ethernet_frame(mac_address(1), mac_address(2), false, 0, 0x0806, std::vector<uint8_t>(46));
  for (int i = 0; i < 3; ++i) ipv4.receive(2, arp);
  CHECK_EQ(ipv4.read_register(uint16_t(0x1000 + 2 * port_counter(2, PC_BRIDGED))), 3u);
  CHECK_EQ(ipv4.read_register(uint16_t(0x1001 + 2 * port_counter(2, PC_BRIDGED))), 0u);
  CHECK_EQ(ipv4.read_register(uint16_t(0x1000 + 2 * port_counter(6, PC_TX_FRAMES))), 3u);
  CHECK_EQ(ipv4.take_output(6).size(), 3u);
}

// The first deadline is the 125-tick unit of the ACK plus nine units; a TIME_TICKS write
// does not move the timers, which count ticks since reset.
TEST_CASE(timer_units_and_time_loads) {
  Harness h;
  h.model.advance_ticks(250);
  h.model.write_register(0x0016, 77);
  const uint32_t client_isn = 5;
  h.open(client_isn);
  CHECK_EQ(h.model.take_output(kServerPort).size(), 1u);
  h.model.advance_ticks(1124);
  CHECK(h.model.take_output(kServerPort).empty());
  h.model.advance_ticks(1);
  CHECK_EQ(h.model.take_output(kServerPort).size(), 1u);
  h.model.advance_ticks(1999);
  CHECK(h.model.take_output(kServerPort).empty());
  h.model.advance_ticks(1);
  CHECK_EQ(h.model.take_output(kServerPort).size(), 1u);
  CHECK_EQ(h.model.time_ticks(), 77u + 3125);
}

// An IPv4 total length beyond the frame fails the TCP checksum but is still classified.
TEST_CASE(truncated_datagram) {
  Harness h;
  const uint32_t cookie = h.open(40);
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, 400, 41));
  h.model.take_output(kServerPort);

  Frame data = h.client(kTcpAck, 41, cookie + 1, std::vector<uint8_t>(100, 1));
  data.bytes.resize(data.bytes.size() - 10);
  h.model.receive(kClientPort, data);
  std::vector<OutputFrame> out = h.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 1u);
  CHECK_EQ(out[0].frame.bytes.size(), data.bytes.size());
  CHECK_EQ(load32(&out[0].frame.bytes[14 + 20 + 8]), 401u);

  Frame syn = h.client(kTcpSyn, 9, 0, std::vector<uint8_t>(30, 2));
  syn.bytes.resize(syn.bytes.size() - 4);
  h.model.receive(kClientPort, syn);
  CHECK(h.model.take_output(kClientPort).empty());
  CHECK_EQ(h.model.counter(link_counter(0, LC_SYN_RECEIVED)), 1u);

  // A TCP header cut short is bridged
  Frame stub = h.client(kTcpAck, 41, cookie + 1);
  stub.bytes.resize(14 + 20 + 19);
  h.model.receive(kClientPort, stub);
  CHECK(same(h.model.take_output(kServerPort), 0, stub, FrameClass::Forwarded));
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_BRIDGED)), 1u);
}

// A zero offset leaves a spliced segment byte for byte as received in both directions, even
// with a checksum field of 0xFFFF, which the RFC 1624 update would turn into 0x0000.
TEST_CASE(zero_offset_leaves_segment_unchanged) {
  Harness h;
  h.model.receive(kServerPort, h.server(kTcpSyn, 0x3000, 0));
  CHECK_EQ(h.model.take_output(kClientPort).size(), 1u);

  const Frame client = with_checksum_ffff(h.client(kTcpAck | kTcpPsh, 0x500, 0x3001, {0, 0, 'h', 'i'}));
  const std::optional<ParsedTcpFrame> parsed = parse_tcp_frame(client);
  CHECK(parsed && parsed->tcp_checksum_ok);
  CHECK(parsed && parsed->tcp_checksum == 0xFFFF);
  h.model.receive(kClientPort, client);
  CHECK(same(h.model.take_output(kServerPort), 0, client, FrameClass::Forwarded));

  const Frame server = with_checksum_ffff(h.server(kTcpAck | kTcpPsh, 0x3001, 0x504, {0, 0, 'o', 'k'}));
  CHECK(parse_tcp_frame(server)->tcp_checksum_ok);
  h.model.receive(kServerPort, server);
  CHECK(same(h.model.take_output(kClientPort), 0, server, FrameClass::Forwarded));
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_SPLICED)), 1u);
  CHECK_EQ(h.model.counter(port_counter(kServerPort, PC_SPLICED)), 1u);
}

// A non-zero offset still applies the update to a checksum field of 0xFFFF.
TEST_CASE(nonzero_offset_updates_checksum_ffff) {
  Harness h;
  const uint32_t client_isn = 0x700;
  const uint32_t server_isn = 0x91000000;
  const uint32_t cookie = h.open(client_isn);
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, server_isn, client_isn + 1));
  h.model.take_output(kServerPort);

  const Frame server = with_checksum_ffff(h.server(kTcpAck | kTcpPsh, server_isn + 1, client_isn + 1, {0, 0, 1}));
  h.model.receive(kServerPort, server);
  const std::vector<OutputFrame> out = h.model.take_output(kClientPort);
  CHECK_EQ(out.size(), 1u);
  if (out.empty()) return;
  const std::optional<ParsedTcpFrame> parsed = parse_tcp_frame(out[0].frame);
  CHECK(parsed && parsed->tcp_checksum_ok);
  CHECK_EQ(parsed->fields.sequence_number, cookie + 1);
  CHECK_EQ(parsed->tcp_checksum, update_checksum(0xFFFF, server_isn + 1, cookie + 1));
}

// A refused insert sends an RST to the server and one to the client, and no ACK.
TEST_CASE(refused_insert_resets_both_ends) {
  Harness h;
  fill_buckets_of(h.model, h.tuple);
  CHECK_EQ(FlowModelAccess::splice_table(h.model).stash_used(), 16u);
  const uint32_t client_isn = 0x2222;
  const uint32_t cookie = h.open(client_isn);
  CHECK_EQ(h.model.take_output(kServerPort).size(), 1u);

  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, 0x6000, client_isn + 1));
  std::vector<OutputFrame> out = h.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 1u);
  CHECK(same(out, 0, h.expected_rst_to_server(client_isn), FrameClass::Local));
  out = h.model.take_output(kClientPort);
  CHECK_EQ(out.size(), 1u);
  CHECK(same(out, 0, h.expected_rst_to_client(cookie, client_isn), FrameClass::Local));
  CHECK_EQ(h.model.counter(link_counter(0, LC_SERVER_SYNACK)), 1u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_INSERT_REFUSED)), 1u);
  CHECK_EQ(h.model.counter(lookup_counter(KC_INSERT_REFUSED)), 1u);
  CHECK_EQ(FlowModelAccess::open_contexts(h.model, 0), 0u);

  // Nothing was inserted, so the server's data misses and is bridged without a shift
  const Frame data = h.server(kTcpAck | kTcpPsh, 0x6001, client_isn + 1, {5});
  h.model.receive(kServerPort, data);
  CHECK(same(h.model.take_output(kClientPort), 0, data, FrameClass::Forwarded));
}

// The model answers the insert before it takes the next frame, so an RST that follows the
// server's SYN-ACK always hits the new entry: it is spliced and sets the server close bit
// alone, and the proxy builds no RST of its own.
TEST_CASE(rst_after_insert_is_spliced) {
  Harness h;
  const uint32_t client_isn = 0x4444;
  const uint32_t server_isn = 0x10000;
  const uint32_t cookie = h.open(client_isn);
  h.model.take_output(kServerPort);
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, server_isn, client_isn + 1));
  CHECK(same(h.model.take_output(kServerPort), 0, h.expected_ack(client_isn, server_isn), FrameClass::Local));

  h.model.receive(kServerPort, h.server(kTcpRst | kTcpAck, server_isn + 1, client_isn + 1));
  std::vector<OutputFrame> out = h.model.take_output(kClientPort);
  CHECK_EQ(out.size(), 1u);
  if (out.empty()) return;
  CHECK(out[0].cls == FrameClass::Forwarded);
  CHECK_EQ(parse_tcp_frame(out[0].frame)->fields.sequence_number, cookie + 1);
  CHECK(h.model.take_output(kServerPort).empty());
  CHECK_EQ(h.model.counter(link_counter(0, LC_SERVER_RST)), 0u);
  const uint32_t hash = tuple_hash(h.tuple);
  const SpliceResponse state = FlowModelAccess::splice_table(h.model).request(
      SpliceOp::Lookup, false, first_bucket(hash, false), bucket_tag(hash, false), h.tuple, 0);
  CHECK_EQ(state.close, kCloseServer);
}

// A stale server RST lands on a live entry and sets only the server bit, so a late handshake
// ACK with a valid cookie is spliced to the server instead of reopening the entry, and the
// server's data still reaches the client in cookie space.
TEST_CASE(server_rst_never_opens_a_reopen) {
  Harness h;
  const uint32_t client_isn = 0x7100;
  const uint32_t server_isn = 0x3000000;
  const uint32_t cookie = h.open(client_isn);
  h.model.take_output(kServerPort);
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, server_isn, client_isn + 1));
  h.model.take_output(kServerPort);

  h.model.receive(kServerPort, h.server(kTcpRst, 0x12345678, 0));
  std::vector<OutputFrame> out = h.model.take_output(kClientPort);
  CHECK_EQ(out.size(), 1u);
  CHECK(!out.empty() && out[0].cls == FrameClass::Forwarded);
  if (!out.empty()) CHECK_EQ(parse_tcp_frame(out[0].frame)->fields.sequence_number, 0x12345678u - (server_isn - cookie));

  h.model.receive(kClientPort, h.client(kTcpAck, client_isn + 1, cookie + 1));
  out = h.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 1u);
  CHECK(!out.empty() && out[0].cls == FrameClass::Forwarded);
  if (!out.empty()) CHECK_EQ(parse_tcp_frame(out[0].frame)->fields.acknowledgment_number, server_isn + 1);
  CHECK_EQ(h.model.counter(link_counter(0, LC_REOPENED)), 0u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_ACK_VALID)), 1u);

  h.model.receive(kServerPort, h.server(kTcpAck | kTcpPsh, server_isn + 1, client_isn + 1, std::vector<uint8_t>(60, 1)));
  out = h.model.take_output(kClientPort);
  CHECK_EQ(out.size(), 1u);
  if (!out.empty()) CHECK_EQ(parse_tcp_frame(out[0].frame)->fields.sequence_number, cookie + 1);

  // A client RST then sets the client bit as well, and the entry is closed.
  h.model.receive(kClientPort, h.client(kTcpRst, client_isn + 1, 0));
  const uint32_t hash = tuple_hash(h.tuple);
  const SpliceResponse state = FlowModelAccess::splice_table(h.model).request(
      SpliceOp::Lookup, false, first_bucket(hash, false), bucket_tag(hash, false), h.tuple, 0);
  CHECK_EQ(state.close, kCloseClient | kCloseServer);
}

// Deadlines in units of 125 ticks: nine units after the unit of the opening ACK, then the
// previous deadline plus 16, 32 and 64 units. An ACK in the last tick of unit 0 is first
// retransmitted 1,001 ticks later, one in the first tick of unit 1 1,125 ticks later.
TEST_CASE(timer_deadlines_at_unit_edges) {
  for (const uint64_t opened : {uint64_t(124), uint64_t(125)}) {
    Harness h;
    h.model.advance_ticks(opened);
    const uint32_t client_isn = 0x5151;
    const uint32_t cookie = h.open(client_isn);
    CHECK_EQ(h.model.take_output(kServerPort).size(), 1u);
    const uint64_t first = opened == 124 ? 1125 : 1250;
    const uint64_t deadlines[4] = {first, first + 2000, first + 6000, first + 14000};
    for (int step = 0; step < 4; ++step) {
      h.model.advance_ticks(deadlines[step] - 1 - h.model.time_ticks());
      CHECK(h.model.take_output(kServerPort).empty());
      CHECK(h.model.take_output(kClientPort).empty());
      h.model.advance_ticks(1);
      const int port = step < 3 ? kServerPort : kClientPort;
      const Frame expected =
          step < 3 ? h.expected_syn(client_isn, 1460) : h.expected_rst_to_client(cookie, client_isn);
      CHECK(same(h.model.take_output(port), 0, expected, FrameClass::Local));
    }
    CHECK_EQ(FlowModelAccess::open_contexts(h.model, 0), 0u);
  }
}

// Contexts due in the same unit fire in index order, whatever order they opened in.
TEST_CASE(timers_due_together_fire_in_index_order) {
  Harness h;
  const std::optional<Tuple> high = test::tuple_with_hash(0xFFE00000, 1500u << 21, 41);
  const std::optional<Tuple> low = test::tuple_with_hash(0xFFE00000, 200u << 21, 42);
  CHECK(high && low);
  if (!high || !low) return;
  h.tuple = *high;
  h.open(0x100);
  const Frame high_syn = h.expected_syn(0x100, 1460);
  h.tuple = *low;
  h.open(0x200);
  const Frame low_syn = h.expected_syn(0x200, 1460);
  CHECK_EQ(h.model.take_output(kServerPort).size(), 2u);
  h.model.advance_ticks(1125);
  const std::vector<OutputFrame> out = h.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 2u);
  CHECK(same(out, 0, low_syn, FrameClass::Local));
  CHECK(same(out, 1, high_syn, FrameClass::Local));
}

// A reopen counts one valid ACK and one reopen, whatever the table step then finds.
TEST_CASE(reopen_counts_once) {
  Harness h;
  const uint32_t client_isn = 10;
  const uint32_t cookie = h.open(client_isn);
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, 0x8000, client_isn + 1));
  h.model.take_output(kServerPort);
  SpliceTable& table = FlowModelAccess::splice_table(h.model);
  const uint32_t hash = tuple_hash(h.tuple);
  auto close_entry = [&]() {
    table.request(SpliceOp::Insert, false, first_bucket(hash, false), bucket_tag(hash, false), h.tuple, 0x55);
    table.request(SpliceOp::LookupRst, false, first_bucket(hash, false), bucket_tag(hash, false), h.tuple, 0);
  };

  // Reopen that opens a context
  close_entry();
  const Frame reopen = h.client(kTcpAck, client_isn + 1, cookie + 1);
  h.model.receive(kClientPort, reopen);
  CHECK(same(h.model.take_output(kServerPort), 0, h.expected_syn(client_isn, 1460), FrameClass::Local));
  CHECK_EQ(h.model.counter(link_counter(0, LC_ACK_VALID)), 2u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_REOPENED)), 1u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_CONTEXT_OPENED)), 2u);

  // Reopen that finds the context holding the tuple: dropped silently after the delete
  close_entry();
  h.model.receive(kClientPort, reopen);
  CHECK(h.model.take_output(kServerPort).empty());
  CHECK_EQ(h.model.counter(link_counter(0, LC_ACK_VALID)), 3u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_REOPENED)), 2u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_CONTEXT_OPENED)), 2u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_ACK_INVALID)), 0u);
  CHECK_EQ(table.flows(), 0u);

  // Reopen that finds the context index taken by another tuple
  Harness other;
  const uint32_t other_cookie = other.open(client_isn);
  other.model.receive(kServerPort, other.server(kTcpSyn | kTcpAck, 0x8000, client_isn + 1));
  const std::optional<Tuple> neighbour = test::tuple_with_hash(0xFFE00000, hash & 0xFFE00000, 43);
  CHECK(bool(neighbour));
  if (!neighbour) return;
  const Tuple closed = other.tuple;
  other.tuple = *neighbour;
  other.open(0x999);
  other.tuple = closed;
  SpliceTable& other_table = FlowModelAccess::splice_table(other.model);
  other_table.request(SpliceOp::LookupRst, false, first_bucket(hash, false), bucket_tag(hash, false), closed, 0);
  other.model.take_output(kServerPort);
  other.model.receive(kClientPort, other.client(kTcpAck, client_isn + 1, other_cookie + 1));
  CHECK(other.model.take_output(kServerPort).empty());
  CHECK_EQ(other.model.counter(link_counter(0, LC_ACK_VALID)), 3u);
  CHECK_EQ(other.model.counter(link_counter(0, LC_REOPENED)), 1u);
  CHECK_EQ(other.model.counter(link_counter(0, LC_CONTEXT_BUSY)), 1u);
}

// Without the IPv6 handshake rule the dual-stack link controller drops every IPv6 segment handed
// to it and counts it. The parser still consumes them, inserts for a server SYN and splices hits.
TEST_CASE(ipv6_segments_dropped_by_link_controller) {
  ModelRules rules;
  rules.ipv6_handshake = false;
  Harness h(true, rules);
  h.model.receive(kClientPort, h.client(kTcpSyn, 0x100, 0, {}, 1460));
  CHECK(h.model.take_output(kClientPort).empty());
  h.model.receive(kClientPort, h.client(kTcpAck, 0x101, 0x12345678));
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, 0x900, 0x101));
  h.model.receive(kServerPort, h.server(kTcpRst, 0x901, 0));
  CHECK(h.model.take_output(kServerPort).empty());
  CHECK(h.model.take_output(kClientPort).empty());
  CHECK_EQ(h.model.counter(link_counter(0, LC_SEGMENT_DROPS)), 4u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_SYN_RECEIVED)), 0u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_ACK_INVALID)), 0u);
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_CONSUMED)), 2u);
  CHECK_EQ(h.model.counter(port_counter(kServerPort, PC_CONSUMED)), 2u);

  // Server-initiated flow, then a pure ACK on its closed entry: no cookie check, spliced
  const Frame syn = h.server(kTcpSyn, 0x4000, 0);
  h.model.receive(kServerPort, syn);
  CHECK(same(h.model.take_output(kClientPort), 0, syn, FrameClass::Forwarded));
  const uint32_t hash = tuple_hash(h.tuple);
  FlowModelAccess::splice_table(h.model).request(SpliceOp::LookupRst, false, first_bucket(hash, true),
                                                bucket_tag(hash, true), h.tuple, 0);
  const Frame last_ack = h.client(kTcpAck, 0x101, 0x4001);
  h.model.receive(kClientPort, last_ack);
  CHECK(same(h.model.take_output(kServerPort), 0, last_ack, FrameClass::Forwarded));
  CHECK_EQ(h.model.counter(link_counter(0, LC_SEGMENT_DROPS)), 5u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_REOPENED)), 0u);
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_SPLICED)), 1u);

  // IPv4 segments still take the handshake in the dual-stack variant
  h.tuple = default_tuple(false);
  h.model.receive(kClientPort, h.client(kTcpSyn, 0x100, 0, {}, 1460));
  CHECK_EQ(h.model.take_output(kClientPort).size(), 1u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_SYN_RECEIVED)), 1u);
}

// Aging registers at their reset values and their write rules
TEST_CASE(aging_registers) {
  Harness h;
  CHECK_EQ(h.model.read_register(0x0020), 2000u);
  CHECK_EQ(h.model.read_register(0x0021), 131072u);
  CHECK_EQ(h.model.read_register(0x0022), 1u);
  CHECK_EQ(h.model.read_register(0x0023), 16u);
  CHECK_EQ(h.model.read_register(0x0024), 2048u);
  CHECK_EQ(h.model.read_register(0x0025), 0u);
  h.model.write_register(0x0020, 0);
  h.model.write_register(0x0021, 0);
  h.model.write_register(0x0024, 0);
  CHECK_EQ(h.model.read_register(0x0020), 1u);
  CHECK_EQ(h.model.read_register(0x0021), 131072u);
  CHECK_EQ(h.model.read_register(0x0024), 1u);
  h.model.write_register(0x0021, 12);
  CHECK_EQ(h.model.read_register(0x0021), 12u);
  Harness dual(true);
  CHECK_EQ(dual.model.read_register(0x0021), 65536u);
}

// A closed flow keeps being spliced through the close linger, its last ACK restarts it, and the
// sweep then deletes it; the tuple opens again with a new handshake.
TEST_CASE(aging_close_linger_end_to_end) {
  Harness h;
  h.tuple = *test::tuple_with_hash(0x1FFFF, 1, 77);
  h.model.write_register(0x0021, 4);  // one visit a tick, bucket 1 at ticks 2, 6, 10, ...
  h.model.write_register(0x0020, 4);
  const uint32_t client_isn = 0x9000;
  const uint32_t server_isn = 0x44440000;
  const uint32_t cookie = h.open(client_isn);
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, server_isn, client_isn + 1));
  h.model.take_output(kServerPort);
  h.model.receive(kClientPort, h.client(kTcpFin | kTcpAck, client_isn + 1, cookie + 1));
  h.model.receive(kServerPort, h.server(kTcpFin | kTcpAck, server_isn + 1, client_isn + 2));
  CHECK_EQ(h.model.take_output(kServerPort).size(), 1u);
  CHECK_EQ(h.model.take_output(kClientPort).size(), 1u);

  // Three visits, then the last ACK is still spliced and clears the age.
  h.model.advance_ticks(12);
  const Frame last_ack = h.client(kTcpAck, client_isn + 2, cookie + 2);
  h.model.receive(kClientPort, last_ack);
  std::vector<OutputFrame> out = h.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 1u);
  if (!out.empty()) CHECK_EQ(parse_tcp_frame(out[0].frame)->fields.acknowledgment_number, server_isn + 2);

  // Deleted at the fourth visit after it: present at tick 25, gone at tick 26.
  h.model.advance_ticks(13);
  const uint32_t hash = tuple_hash(h.tuple);
  SpliceTable& table = FlowModelAccess::splice_table(h.model);
  CHECK_EQ(table.age_of(first_bucket(hash, false), bucket_tag(hash, false), h.tuple), 3);
  h.model.advance_ticks(1);
  CHECK_EQ(table.age_of(first_bucket(hash, false), bucket_tag(hash, false), h.tuple), -1);
  CHECK_EQ(h.model.counter(lookup_counter(9)), 1u);
  CHECK_EQ(h.model.counter(lookup_counter(8)), 0u);
  CHECK_EQ(h.model.counter(lookup_counter(10)), 0u);

  // A retransmitted last ACK now misses and is taken as an invalid cookie.
  h.model.receive(kClientPort, last_ack);
  CHECK(h.model.take_output(kServerPort).empty());
  CHECK_EQ(h.model.counter(link_counter(0, LC_ACK_INVALID)), 1u);

  // A new connection on the tuple
  const uint32_t again = h.open(0x123456);
  CHECK(again != 0);
  out = h.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 1u);
  CHECK(same(out, 0, h.expected_syn(0x123456, 1460), FrameClass::Local));
}

// With the idle interval at one sweep an open flow goes after four sweeps without a hit, counted
// as aged idle, and the sweep restart puts the sweep back at bucket 0.
TEST_CASE(aging_idle_timeout_end_to_end) {
  Harness h;
  h.tuple = *test::tuple_with_hash(0x1FFFF, 0, 78);
  h.model.write_register(0x0021, 2);
  h.model.write_register(0x0020, 2);
  h.model.advance_ticks(1);
  h.model.restart_aging_sweep();  // bucket 0 at the next tick
  h.model.write_register(0x0024, 1);
  const uint32_t client_isn = 0x777;
  const uint32_t cookie = h.open(client_isn);
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, 0x1000, client_isn + 1));
  h.model.take_output(kServerPort);
  const uint32_t hash = tuple_hash(h.tuple);
  SpliceTable& table = FlowModelAccess::splice_table(h.model);
  h.model.advance_ticks(1);
  CHECK_EQ(table.age_of(first_bucket(hash, false), bucket_tag(hash, false), h.tuple), 1);
  h.model.advance_ticks(4);
  CHECK_EQ(table.age_of(first_bucket(hash, false), bucket_tag(hash, false), h.tuple), 3);
  h.model.receive(kClientPort, h.client(kTcpAck | kTcpPsh, client_isn + 1, cookie + 1, {1, 2, 3}));
  CHECK_EQ(h.model.take_output(kServerPort).size(), 1u);
  CHECK_EQ(table.age_of(first_bucket(hash, false), bucket_tag(hash, false), h.tuple), 0);
  h.model.advance_ticks(6);
  CHECK_EQ(table.age_of(first_bucket(hash, false), bucket_tag(hash, false), h.tuple), 3);
  h.model.advance_ticks(2);
  CHECK_EQ(table.age_of(first_bucket(hash, false), bucket_tag(hash, false), h.tuple), -1);
  CHECK_EQ(h.model.counter(lookup_counter(8)), 1u);
  CHECK_EQ(h.model.counter(lookup_counter(9)), 0u);
}

// Context takeover (R19): a valid ACK of another flow at the same index is refused while the
// handshake there is protected, and takes it once the tick count has moved on by 2.
TEST_CASE(takeover_after_two_ticks) {
  Harness h;
  h.model.advance_ticks(10);
  const Tuple first = h.tuple;
  const uint32_t hash = tuple_hash(first);
  const std::optional<Tuple> second = test::tuple_with_hash(0xFFE00000, hash & 0xFFE00000, 91);
  CHECK(bool(second));
  if (!second) return;
  const uint32_t first_isn = 0x1111;
  const uint32_t first_cookie = h.open(first_isn);
  CHECK_EQ(h.model.take_output(kServerPort).size(), 1u);

  // Second flow's SYN and ACK one tick later: busy, nothing sent
  h.model.advance_ticks(1);
  h.tuple = *second;
  const uint32_t second_isn = 0x2222;
  const uint32_t second_cookie = h.open(second_isn);
  CHECK(h.model.take_output(kServerPort).empty());
  CHECK_EQ(h.model.counter(link_counter(0, LC_CONTEXT_BUSY)), 1u);

  // A tick later the same ACK takes the context: RST to the first client, SYN to the second server.
  h.model.advance_ticks(1);
  h.model.receive(kClientPort, h.client(kTcpAck, second_isn + 1, second_cookie + 1));
  CHECK(same(h.model.take_output(kServerPort), 0, h.expected_syn(second_isn, 1460), FrameClass::Local));
  h.tuple = first;
  std::vector<OutputFrame> out = h.model.take_output(kClientPort);
  CHECK_EQ(out.size(), 1u);
  CHECK(same(out, 0, h.expected_rst_to_client(first_cookie, first_isn), FrameClass::Local));
  CHECK_EQ(h.model.counter(link_counter(0, LC_CONTEXT_TAKEN)), 1u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_CONTEXT_OPENED)), 2u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_ACK_VALID)), 3u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_GIVE_UPS)), 0u);
  CHECK_EQ(FlowModelAccess::open_contexts(h.model, 0), 1u);

  // The first server's late SYN-ACK finds the second flow there and is dropped.
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, 0x5000, first_isn + 1));
  CHECK(h.model.take_output(kServerPort).empty());
  CHECK_EQ(h.model.counter(link_counter(0, LC_SEGMENT_DROPS)), 1u);

  // The second server's SYN-ACK completes its handshake.
  h.tuple = *second;
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, 0x6000, second_isn + 1));
  CHECK(same(h.model.take_output(kServerPort), 0, h.expected_ack(second_isn, 0x6000), FrameClass::Local));
}

// The opening stamp keeps the low eight bits of the tick count, which wrap every 256 ticks; the
// age in timer units decides beyond two units, so a handshake 256 or 257 ticks old can be taken,
// and one a tick old cannot.
TEST_CASE(takeover_stamp_wraps) {
  for (const uint64_t age : {uint64_t(256), uint64_t(257), uint64_t(1)}) {
    Harness h;
    const Tuple first = h.tuple;
    const Tuple second = *test::tuple_with_hash(0xFFE00000, tuple_hash(first) & 0xFFE00000, 92);
    h.model.advance_ticks(10);
    h.open(0x10);
    h.tuple = second;
    const uint32_t cookie = h.open(0x20);
    h.model.take_output(kServerPort);
    h.model.advance_ticks(age);
    h.model.receive(kClientPort, h.client(kTcpAck, 0x21, cookie + 1));
    const bool taken = !h.model.take_output(kServerPort).empty();
    CHECK_EQ(taken, age != 1);
    CHECK_EQ(h.model.counter(link_counter(0, LC_CONTEXT_TAKEN)), age != 1 ? 1u : 0u);
  }

}

// Without the takeover rule, as the RTL was before it, the ACK stays refused as busy.
TEST_CASE(takeover_rule_off) {
  ModelRules rules;
  rules.context_takeover = false;
  Harness h;
  FlowModel model(false, rules);
  model.write_register(0x0103, 1);
  for (uint16_t i = 0; i < 4; ++i) model.write_register(uint16_t(0x0010 + i), kKey[i]);
  model.write_register(0x0014, 1);
  const Tuple first = h.tuple;
  const Tuple second = *test::tuple_with_hash(0xFFE00000, tuple_hash(first) & 0xFFE00000, 93);
  for (const Tuple& tuple : {first, second}) {
    h.tuple = tuple;
    model.receive(kClientPort, h.client(kTcpSyn, 0x30, 0, {}, 1460));
    const uint32_t cookie = parse_tcp_frame(model.take_output(kClientPort)[0].frame)->fields.sequence_number;
    model.advance_ticks(5);
    model.receive(kClientPort, h.client(kTcpAck, 0x31, cookie + 1));
  }
  CHECK_EQ(model.take_output(kServerPort).size(), 1u);
  CHECK_EQ(model.counter(link_counter(0, LC_CONTEXT_BUSY)), 1u);
  CHECK_EQ(model.counter(link_counter(0, 16)), 0u);
}

// Repeated SYN-ACK (M2): with the first ISN the ACK is sent again and the entry kept; with a new
// ISN the offset is overwritten before the ACK; a wrong ack is dropped. None reaches the client.
TEST_CASE(repeated_synack_answered) {
  Harness h;
  const uint32_t client_isn = 0xABC0;
  const uint32_t first_isn = 0x70000000;
  const uint32_t second_isn = 0x12340000;
  const uint32_t cookie = h.open(client_isn);
  h.model.take_output(kServerPort);
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, first_isn, client_isn + 1));
  CHECK(same(h.model.take_output(kServerPort), 0, h.expected_ack(client_isn, first_isn), FrameClass::Local));
  const uint64_t inserts = h.model.counter(lookup_counter(KC_INSERTS));

  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, first_isn, client_isn + 1));
  CHECK(same(h.model.take_output(kServerPort), 0, h.expected_ack(client_isn, first_isn), FrameClass::Local));
  CHECK(h.model.take_output(kClientPort).empty());
  CHECK_EQ(h.model.counter(lookup_counter(KC_INSERTS)), inserts);
  CHECK_EQ(h.model.counter(link_counter(0, LC_SYNACK_REPEATED)), 1u);

  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, second_isn, client_isn + 1));
  CHECK(same(h.model.take_output(kServerPort), 0, h.expected_ack(client_isn, second_isn), FrameClass::Local));
  CHECK(h.model.take_output(kClientPort).empty());
  CHECK_EQ(h.model.counter(lookup_counter(KC_INSERTS)), inserts + 1);
  CHECK_EQ(h.model.counter(link_counter(0, LC_SYNACK_REPEATED)), 2u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_SERVER_SYNACK)), 1u);

  // Server data in the new ISN's space reaches the client in cookie space.
  h.model.receive(kServerPort, h.server(kTcpAck | kTcpPsh, second_isn + 1, client_isn + 1, {7, 7}));
  std::vector<OutputFrame> out = h.model.take_output(kClientPort);
  CHECK_EQ(out.size(), 1u);
  if (!out.empty()) CHECK_EQ(parse_tcp_frame(out[0].frame)->fields.sequence_number, cookie + 1);

  // Another ack, and a SYN-ACK with FIN set, which is not a SYN-ACK here and is spliced
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, second_isn, client_isn + 2));
  CHECK(h.model.take_output(kServerPort).empty());
  CHECK(h.model.take_output(kClientPort).empty());
  CHECK_EQ(h.model.counter(link_counter(0, LC_SEGMENT_DROPS)), 1u);
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck | kTcpFin, second_isn, client_isn + 1));
  out = h.model.take_output(kClientPort);
  CHECK_EQ(out.size(), 1u);
  CHECK(!out.empty() && out[0].cls == FrameClass::Forwarded);
}

// Once another flow has opened the context at the index, a repeated SYN-ACK is dropped; with the
// rule off it is spliced to the client as the RTL did before.
TEST_CASE(repeated_synack_after_context_reuse_and_rule_off) {
  Harness h;
  const uint32_t client_isn = 0x55;
  h.open(client_isn);
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, 0x900, client_isn + 1));
  h.model.take_output(kServerPort);
  const Tuple first = h.tuple;
  h.tuple = *test::tuple_with_hash(0xFFE00000, tuple_hash(first) & 0xFFE00000, 94);
  h.open(0x66);
  h.model.take_output(kServerPort);
  h.tuple = first;
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, 0x900, client_isn + 1));
  CHECK(h.model.take_output(kServerPort).empty());
  CHECK(h.model.take_output(kClientPort).empty());
  CHECK_EQ(h.model.counter(link_counter(0, LC_SEGMENT_DROPS)), 1u);

  ModelRules rules;
  rules.repeated_synack = false;
  rules.server_rst_sets_server_bit = false;
  FlowModel model(false, rules);
  model.write_register(0x0103, 1);
  SpliceTable& table = FlowModelAccess::splice_table(model);
  const uint32_t hash = tuple_hash(first);
  table.request(SpliceOp::Insert, false, first_bucket(hash, false), bucket_tag(hash, false), first, 0x100);
  model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, 0x900, client_isn + 1));
  std::vector<OutputFrame> out = model.take_output(kClientPort);
  CHECK_EQ(out.size(), 1u);
  if (!out.empty()) CHECK_EQ(parse_tcp_frame(out[0].frame)->fields.sequence_number, 0x900u - 0x100u);
  model.receive(kServerPort, h.server(kTcpRst, 0x901, 0));
  CHECK_EQ(table.request(SpliceOp::Lookup, false, first_bucket(hash, false), bucket_tag(hash, false), first, 0).close,
           kCloseClient | kCloseServer);
}

// The host moves the slot counter from 10 to 13 and then 17 while a handshake is pending. A
// dual-stack context keeps its cookie, and an IPv4 context rebuilds it on the retired timeline that
// the write to 13 started, which the write to 17 leaves alone, so the SYN-ACK, its repeat and the
// RST to the client all take the cookie that the client holds. Without those rules a context
// recomputes it with counter 14 at slot counter 17, which changes Δ, overwrites the entry at the
// repeat and sends an RST that the client would not take.
TEST_CASE(context_cookie_after_slot_writes) {
  struct Form {
    bool dual;
    bool ipv6;
    bool rule;
    bool stored;
  };
  for (const Form form : {Form{false, false, true, true}, Form{false, false, false, false},
                          Form{true, false, true, true}, Form{true, true, true, true},
                          Form{true, true, false, false}}) {
    ModelRules rules;
    rules.stored_cookie = form.rule;
    rules.slot_timelines = form.rule;
    Harness h(form.dual, rules);
    h.tuple = default_tuple(form.ipv6);
    const uint32_t client_isn = 0x5000;
    const uint32_t server_isn = 0x60000000;
    h.model.write_register(0x0017, 10);
    const uint32_t cookie = h.open(client_isn);
    CHECK_EQ(cookie >> 30, 2u);
    h.model.take_output(kServerPort);
    const uint32_t recomputed = cookie_isn(kKey, h.tuple, client_isn, 14, true, (cookie >> 27) & 3);
    CHECK(recomputed != cookie);
    const uint32_t expected = form.stored ? cookie : recomputed;

    // SYN-ACK three slots on: both forms still give the client's cookie.
    h.model.write_register(0x0017, 13);
    h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, server_isn, client_isn + 1));
    CHECK(same(h.model.take_output(kServerPort), 0, h.expected_ack(client_isn, server_isn), FrameClass::Local));
    const uint64_t inserts = h.model.counter(lookup_counter(KC_INSERTS));

    // Repeat seven slots on
    h.model.write_register(0x0017, 17);
    h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, server_isn, client_isn + 1));
    CHECK(same(h.model.take_output(kServerPort), 0, h.expected_ack(client_isn, server_isn), FrameClass::Local));
    CHECK_EQ(h.model.counter(link_counter(0, LC_SYNACK_REPEATED)), 1u);
    CHECK_EQ(h.model.counter(lookup_counter(KC_INSERTS)), inserts + (form.stored ? 0u : 1u));
    h.model.receive(kServerPort, h.server(kTcpAck | kTcpPsh, server_isn + 1, client_isn + 1, {7, 7}));
    std::vector<OutputFrame> out = h.model.take_output(kClientPort);
    CHECK_EQ(out.size(), 1u);
    if (!out.empty()) CHECK_EQ(parse_tcp_frame(out[0].frame)->fields.sequence_number, expected + 1);

    // A second flow whose server resets while the counter stands seven slots on
    Harness r(form.dual, rules);
    r.tuple = default_tuple(form.ipv6);
    r.model.write_register(0x0017, 10);
    const uint32_t reset_cookie = r.open(client_isn);
    r.model.take_output(kServerPort);
    r.model.write_register(0x0017, 17);
    r.model.receive(kServerPort, r.server(kTcpRst, 0, client_isn + 1));
    const uint32_t reset_recomputed = cookie_isn(kKey, r.tuple, client_isn, 14, true, (reset_cookie >> 27) & 3);
    out = r.model.take_output(kClientPort);
    CHECK(same(out, 0, r.expected_rst_to_client(form.stored ? reset_cookie : reset_recomputed, client_isn),
               FrameClass::Local));
    CHECK_EQ(r.model.counter(link_counter(0, LC_SERVER_RST)), 1u);
  }
}

// A SYN-ACK that hits while a handshake of its tuple is pending is committed as a first SYN-ACK,
// and its insert overwrites the entry's offset.
TEST_CASE(synack_hit_on_pending_handshake) {
  Harness h;
  const uint32_t client_isn = 0x4321;
  const uint32_t server_isn = 0x8000000;
  const uint32_t cookie = h.open(client_isn);
  h.model.take_output(kServerPort);
  SpliceTable& table = FlowModelAccess::splice_table(h.model);
  const uint32_t hash = tuple_hash(h.tuple);
  table.request(SpliceOp::Insert, false, first_bucket(hash, false), bucket_tag(hash, false), h.tuple, 0x100);
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, server_isn, client_isn + 1));
  CHECK(same(h.model.take_output(kServerPort), 0, h.expected_ack(client_isn, server_isn), FrameClass::Local));
  CHECK(h.model.take_output(kClientPort).empty());
  CHECK_EQ(h.model.counter(link_counter(0, LC_SERVER_SYNACK)), 1u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_SYNACK_REPEATED)), 0u);
  CHECK_EQ(FlowModelAccess::open_contexts(h.model, 0), 0u);
  CHECK_EQ(table.request(SpliceOp::Lookup, false, first_bucket(hash, false), bucket_tag(hash, false), h.tuple, 0).offset,
           server_isn - cookie);
}

namespace {

constexpr int PC_UNCHECKED_TCP = 15;
constexpr int LC_ICMP_REWRITTEN = 18;
constexpr int KC_LOOKUPS = 0;

uint16_t ones_complement(const std::vector<uint8_t>& bytes, size_t from, size_t length) {
  return uint16_t(~fold(add_words(0, &bytes[from], length)));
}

// IPv4 header of protocol `protocol` with a correct header checksum
std::vector<uint8_t> ipv4_header(const IpAddress& source, const IpAddress& destination, uint8_t protocol,
                                 uint16_t total_length, uint16_t fragment = 0x4000) {
  std::vector<uint8_t> header(20, 0);
  header[0] = 0x45;
  store16(&header[2], total_length);
  store16(&header[6], fragment);
  header[8] = 64;
  header[9] = protocol;
  std::copy(&source[12], &source[16], &header[12]);
  std::copy(&destination[12], &destination[16], &header[16]);
  store16(&header[10], ones_complement(header, 0, 20));
  return header;
}

// ICMP error of the type quoting the first `quote` bytes of a segment's TCP header. Its outer
// total length ends with the quote, and `trim` takes bytes off it (to cut a lane word in half).
Frame icmp_error(uint8_t type, const Frame& quoted_segment, size_t quote, size_t trim = 0) {
  const size_t ip = 14;
  const std::vector<uint8_t>& segment = quoted_segment.bytes;
  std::vector<uint8_t> icmp = {type, uint8_t(type == 3 ? 4 : 0), 0, 0, 0, 0, 0x05, 0x78};  // next-hop MTU 1,400
  icmp.insert(icmp.end(), segment.begin() + ip, segment.begin() + ip + 20 + quote);
  std::vector<uint8_t> padded = icmp;
  if (padded.size() & 1) padded.push_back(0);
  store16(&icmp[2], ones_complement(padded, 0, padded.size()));
  const IpAddress router = ipv4_address(0xC0000AFE);
  std::vector<uint8_t> payload =
      ipv4_header(router, ipv4_address(load32(&segment[ip + 12])), 1, uint16_t(20 + icmp.size() - trim), 0);
  payload.insert(payload.end(), icmp.begin(), icmp.end());
  return build_ethernet_frame(kServerSideMac, kClientSideMac, false, 0, kEtherTypeIpv4, payload);
}

bool icmp_checksum_ok(const Frame& frame) {
  const size_t icmp = 14 + 20;
  const size_t length = load16(&frame.bytes[14 + 2]) - 20;
  std::vector<uint8_t> message(frame.bytes.begin() + icmp, frame.bytes.begin() + icmp + length);
  if (message.size() & 1) message.push_back(0);
  return fold(add_words(0, message.data(), message.size())) == 0xFFFF;
}

}  // namespace

// ICMP errors (R9): a client-port error quoting a server segment gets + offset in its quoted
// sequence number and is forwarded to the server; a server-port error quoting a client segment
// with ACK gets - offset in its quoted acknowledgment number. Exactly one checksum word changes:
// the quoted TCP checksum when it is quoted, else the ICMP checksum.
TEST_CASE(icmp_errors_rewritten_both_ways) {
  Harness h;
  const uint32_t client_isn = 0x1000;
  const uint32_t server_isn = 0x90000000;
  const uint32_t cookie = h.open(client_isn);
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, server_isn, client_isn + 1));
  h.model.take_output(kServerPort);

  // The server's segment as the client saw it, quoted 8 bytes deep by a client-side router
  const Frame seen_by_client = h.server(kTcpAck | kTcpPsh, cookie + 1, client_isn + 1, std::vector<uint8_t>(40, 3));
  const Frame sent_by_server = h.server(kTcpAck | kTcpPsh, server_isn + 1, client_isn + 1, std::vector<uint8_t>(40, 3));
  const uint64_t lookups = h.model.counter(lookup_counter(KC_LOOKUPS));
  Frame error = icmp_error(3, seen_by_client, 8);
  CHECK(icmp_checksum_ok(error));
  h.model.receive(kClientPort, error);
  std::vector<OutputFrame> out = h.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 1u);
  if (out.empty()) return;
  const size_t quoted_tcp = 14 + 20 + 8 + 20;
  CHECK_EQ(load32(&out[0].frame.bytes[quoted_tcp + 4]), server_isn + 1);
  CHECK(icmp_checksum_ok(out[0].frame));
  CHECK(out[0].cls == FrameClass::Forwarded);
  CHECK_EQ(out[0].frame.bytes.size(), error.bytes.size());
  for (size_t i = 0; i < error.bytes.size(); ++i) {
    const bool changed_field = i >= quoted_tcp + 4 && i < quoted_tcp + 8;
    const bool changed_checksum = i == 14 + 20 + 2 || i == 14 + 20 + 3;
    if (!changed_field && !changed_checksum) CHECK_EQ(out[0].frame.bytes[i], error.bytes[i]);
  }
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_SPLICED)), 1u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_ICMP_REWRITTEN)), 1u);
  CHECK_EQ(h.model.counter(lookup_counter(KC_LOOKUPS)), lookups + 1);

  // Quoted 20 bytes deep: the quoted TCP checksum is restored to the server's, the ICMP
  // checksum is left as it was.
  error = icmp_error(3, seen_by_client, 20);
  h.model.receive(kClientPort, error);
  out = h.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 1u);
  if (out.empty()) return;
  CHECK_EQ(load32(&out[0].frame.bytes[quoted_tcp + 4]), server_isn + 1);
  CHECK_EQ(load16(&out[0].frame.bytes[quoted_tcp + 16]), load16(&sent_by_server.bytes[14 + 20 + 16]));
  CHECK_EQ(load16(&out[0].frame.bytes[14 + 20 + 2]), load16(&error.bytes[14 + 20 + 2]));
  CHECK(icmp_checksum_ok(out[0].frame));

  // 17 bytes of TCP header, the outer datagram ending inside the checksum's lane word: the
  // quoted checksum does not count, so the ICMP checksum takes the update.
  error = icmp_error(11, seen_by_client, 18, 1);
  h.model.receive(kClientPort, error);
  out = h.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 1u);
  if (out.empty()) return;
  CHECK_EQ(load16(&out[0].frame.bytes[quoted_tcp + 16]), load16(&error.bytes[quoted_tcp + 16]));
  CHECK(load16(&out[0].frame.bytes[14 + 20 + 2]) != load16(&error.bytes[14 + 20 + 2]));

  // A server-side router quotes the client's segment with its acknowledgment in server space.
  const Frame client_segment = h.client(kTcpAck | kTcpPsh, client_isn + 1, server_isn + 41, std::vector<uint8_t>(8, 9));
  error = icmp_error(11, client_segment, 14);
  h.model.receive(kServerPort, error);
  out = h.model.take_output(kClientPort);
  CHECK_EQ(out.size(), 1u);
  if (out.empty()) return;
  CHECK_EQ(load32(&out[0].frame.bytes[quoted_tcp + 8]), cookie + 41);
  CHECK_EQ(load32(&out[0].frame.bytes[quoted_tcp + 4]), client_isn + 1);
  CHECK(icmp_checksum_ok(out[0].frame));
  CHECK_EQ(h.model.counter(port_counter(kServerPort, PC_SPLICED)), 1u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_ICMP_REWRITTEN)), 4u);
}

// Bridged unchanged without a lookup: a quote cut short before the field, a server-port quote of
// a segment without ACK, another ICMP type, an error inside a fragment; bridged after a lookup
// that misses: an error for a flow that is not spliced.
TEST_CASE(icmp_errors_bridged) {
  Harness h;
  const uint32_t cookie = h.open(0x500);
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, 0x7000, 0x501));
  h.model.take_output(kServerPort);
  const Frame server_segment = h.server(kTcpAck, cookie + 1, 0x501);
  const Frame client_segment = h.client(kTcpAck, 0x501, 0x7001);
  const uint64_t lookups = h.model.counter(lookup_counter(KC_LOOKUPS));
  const uint64_t bridged = h.model.counter(port_counter(kClientPort, PC_BRIDGED));

  std::vector<Frame> unchanged_client = {icmp_error(3, server_segment, 6), icmp_error(3, server_segment, 8, 1),
                                         icmp_error(5, server_segment, 8), icmp_error(12, server_segment, 20)};
  Frame fragment = icmp_error(3, server_segment, 8);
  store16(&fragment.bytes[14 + 6], 0x2000);
  unchanged_client.push_back(fragment);
  for (const Frame& frame : unchanged_client) {
    h.model.receive(kClientPort, frame);
    CHECK(same(h.model.take_output(kServerPort), 0, frame, FrameClass::Forwarded));
  }
  const Frame no_ack = icmp_error(3, h.client(kTcpSyn, 0x500, 0), 20);
  const Frame short_quote = icmp_error(3, client_segment, 14, 2);
  for (const Frame& frame : {no_ack, short_quote}) {
    h.model.receive(kServerPort, frame);
    CHECK(same(h.model.take_output(kClientPort), 0, frame, FrameClass::Forwarded));
  }
  CHECK_EQ(h.model.counter(lookup_counter(KC_LOOKUPS)), lookups);
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_BRIDGED)), bridged + 5);

  // Lookup that misses
  Harness other;
  other.tuple.client_port = 1234;
  const Frame stranger = icmp_error(3, other.server(kTcpAck, 5, 6), 8);
  h.model.receive(kClientPort, stranger);
  CHECK(same(h.model.take_output(kServerPort), 0, stranger, FrameClass::Forwarded));
  CHECK_EQ(h.model.counter(lookup_counter(KC_LOOKUPS)), lookups + 1);
  CHECK_EQ(h.model.counter(link_counter(0, LC_ICMP_REWRITTEN)), 0u);

  // With the rule off, as the RTL was before it, a quoting error is bridged.
  ModelRules rules;
  rules.icmp_rewrite = false;
  FlowModel model(false, rules);
  model.write_register(0x0103, 1);
  const Frame quoting = icmp_error(3, server_segment, 8);
  model.receive(kClientPort, quoting);
  CHECK(same(model.take_output(kServerPort), 0, quoting, FrameClass::Forwarded));
}

// Unchecked TCP toward the servers: IPv4 fragments of protocol 6, stacked tags over TCP or a third
// tag, and IPv6 that may carry TCP in the IPv4 variant are dropped from a client port and counted,
// or passed unchanged with POLICY bit 1; server ports bridge them.
TEST_CASE(unchecked_tcp_policy) {
  Harness h;
  const Frame syn = h.client(kTcpSyn, 1, 0, {}, 1460);
  Frame first_fragment = syn;
  store16(&first_fragment.bytes[14 + 6], 0x2000);
  Frame later_fragment = syn;
  store16(&later_fragment.bytes[14 + 6], 0x0010);
  Frame service_tag = syn;
  const uint8_t s_tag[4] = {0x88, 0xA8, 0x00, 0x09};
  service_tag.bytes.insert(service_tag.bytes.begin() + 12, s_tag, s_tag + 4);
  Frame three_tags = service_tag;
  const uint8_t c_tag[4] = {0x81, 0x00, 0x00, 0x01};
  three_tags.bytes.insert(three_tags.bytes.begin() + 16, c_tag, c_tag + 4);
  three_tags.bytes.insert(three_tags.bytes.begin() + 16, c_tag, c_tag + 4);
  Harness v6(true);
  Frame hop_by_hop = v6.client(kTcpSyn, 1, 0);
  hop_by_hop.bytes[14 + 6] = 0;
  const std::vector<Frame> unchecked = {first_fragment, later_fragment, service_tag, three_tags, hop_by_hop};

  // Not TCP in those forms: UDP behind stacked tags, IPv6 UDP, an ICMP fragment
  Frame udp_stacked = service_tag;
  udp_stacked.bytes[18 + 9] = 17;
  Frame ipv6_udp = hop_by_hop;
  ipv6_udp.bytes[14 + 6] = 17;
  Frame icmp_fragment = later_fragment;
  icmp_fragment.bytes[14 + 9] = 1;
  const std::vector<Frame> checked = {udp_stacked, ipv6_udp, icmp_fragment};

  for (const Frame& frame : unchecked) {
    h.model.receive(kClientPort, frame);
    CHECK(h.model.take_output(kServerPort).empty());
  }
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_UNCHECKED_TCP)), 5u);
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_BRIDGED)), 0u);
  for (const Frame& frame : checked) {
    h.model.receive(kClientPort, frame);
    CHECK(same(h.model.take_output(kServerPort), 0, frame, FrameClass::Forwarded));
  }
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_BRIDGED)), 3u);
  for (const Frame& frame : unchecked) {
    h.model.receive(kServerPort, frame);
    CHECK(same(h.model.take_output(kClientPort), 0, frame, FrameClass::Forwarded));
  }
  CHECK_EQ(h.model.counter(port_counter(kServerPort, PC_UNCHECKED_TCP)), 0u);

  // Policy bit 1 passes them unchanged, counted as unchecked and bridged.
  h.model.write_register(0x0103, 3);
  CHECK_EQ(h.model.read_register(0x0103), 3u);
  for (const Frame& frame : unchecked) {
    h.model.receive(kClientPort, frame);
    CHECK(same(h.model.take_output(kServerPort), 0, frame, FrameClass::Forwarded));
  }
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_UNCHECKED_TCP)), 10u);
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_BRIDGED)), 8u);

  // Proxy off: bridged and not counted; rule off: bridged and bit 1 reads 0
  h.model.write_register(0x0103, 2);
  h.model.receive(kClientPort, first_fragment);
  CHECK(same(h.model.take_output(kServerPort), 0, first_fragment, FrameClass::Forwarded));
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_UNCHECKED_TCP)), 10u);
  ModelRules rules;
  rules.unchecked_tcp = false;
  FlowModel model(false, rules);
  model.write_register(0x0103, 3);
  CHECK_EQ(model.read_register(0x0103), 1u);
  model.receive(kClientPort, first_fragment);
  CHECK(same(model.take_output(kServerPort), 0, first_fragment, FrameClass::Forwarded));
}

// A segment that would wait for its end and is longer than 960 lane words (1,920 bytes) is
// forwarded unchanged without its state change; from a client it is unchecked TCP instead. A
// spliced segment is decided at its lookup and spliced as always.
TEST_CASE(undecided_after_960_words) {
  Harness h;
  const std::vector<uint8_t> long_payload(1920 - 54 + 1 - 4, 0x42);  // 1,921 bytes with the MSS option
  const Frame long_syn = h.client(kTcpSyn, 0x100, 0, long_payload, 1460);
  CHECK_EQ(long_syn.bytes.size(), 1921u);
  h.model.receive(kClientPort, long_syn);
  CHECK(h.model.take_output(kClientPort).empty());
  CHECK(h.model.take_output(kServerPort).empty());
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_UNCHECKED_TCP)), 1u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_SYN_RECEIVED)), 0u);

  // 1,920 bytes is decided at its end as usual.
  const Frame syn_1920 = h.client(kTcpSyn, 0x100, 0, std::vector<uint8_t>(1920 - 54 - 4, 0x42), 1460);
  CHECK_EQ(syn_1920.bytes.size(), 1920u);
  h.model.receive(kClientPort, syn_1920);
  CHECK_EQ(h.model.take_output(kClientPort).size(), 1u);

  // A long client segment that misses, with the policy passing it
  h.model.write_register(0x0103, 3);
  const Frame long_data = h.client(kTcpAck | kTcpPsh, 0x101, 0x5, std::vector<uint8_t>(1900, 1));
  h.model.receive(kClientPort, long_data);
  CHECK(same(h.model.take_output(kServerPort), 0, long_data, FrameClass::Forwarded));
  CHECK_EQ(h.model.counter(port_counter(kClientPort, PC_UNCHECKED_TCP)), 2u);
  CHECK_EQ(h.model.counter(link_counter(0, LC_ACK_INVALID)), 0u);
  h.model.write_register(0x0103, 1);

  // A long spliced segment is spliced.
  const uint32_t cookie = h.open(0x2000);
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, 0x700000, 0x2001));
  h.model.take_output(kServerPort);
  h.model.receive(kClientPort, h.client(kTcpAck | kTcpPsh, 0x2001, cookie + 1, std::vector<uint8_t>(1900, 2)));
  std::vector<OutputFrame> out = h.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 1u);
  if (!out.empty()) CHECK_EQ(parse_tcp_frame(out[0].frame)->fields.acknowledgment_number, 0x700001u);

  // From the server: a long SYN passes without its insert, a long RST that misses passes.
  Harness other;
  other.tuple.client_port = 999;
  const uint64_t inserts = h.model.counter(lookup_counter(KC_INSERTS));
  const Frame long_server_syn = other.server(kTcpSyn, 0x10, 0, std::vector<uint8_t>(1900, 3));
  h.model.receive(kServerPort, long_server_syn);
  CHECK(same(h.model.take_output(kClientPort), 0, long_server_syn, FrameClass::Forwarded));
  CHECK_EQ(h.model.counter(lookup_counter(KC_INSERTS)), inserts);
  const Frame long_rst = other.server(kTcpRst, 0x11, 0, std::vector<uint8_t>(1900, 4));
  h.model.receive(kServerPort, long_rst);
  CHECK(same(h.model.take_output(kClientPort), 0, long_rst, FrameClass::Forwarded));
  CHECK_EQ(h.model.counter(link_counter(0, LC_SEGMENT_DROPS)), 0u);

  // Without the unchecked TCP rule, as the RTL was before it, a long client SYN passes unchanged.
  ModelRules rules;
  rules.unchecked_tcp = false;
  FlowModel model(false, rules);
  model.write_register(0x0103, 1);
  model.receive(kClientPort, long_syn);
  CHECK(same(model.take_output(kServerPort), 0, long_syn, FrameClass::Forwarded));
}

// An ICMP error behind one 802.1Q tag is rewritten the same way; behind two tags it is bridged.
TEST_CASE(icmp_error_tagged) {
  Harness h;
  const uint32_t client_isn = 0x3000;
  const uint32_t server_isn = 0x40000000;
  const uint32_t cookie = h.open(client_isn);
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, server_isn, client_isn + 1));
  h.model.take_output(kServerPort);
  const Frame seen = h.server(kTcpAck, cookie + 1, client_isn + 1, std::vector<uint8_t>(10, 5));
  Frame tagged = icmp_error(3, seen, 8);
  const uint8_t tag[4] = {0x81, 0x00, 0x00, 0x2A};
  tagged.bytes.insert(tagged.bytes.begin() + 12, tag, tag + 4);
  h.model.receive(kClientPort, tagged);
  std::vector<OutputFrame> out = h.model.take_output(kServerPort);
  CHECK_EQ(out.size(), 1u);
  if (out.empty()) return;
  const size_t quoted_tcp = 18 + 20 + 8 + 20;
  CHECK_EQ(load32(&out[0].frame.bytes[quoted_tcp + 4]), server_isn + 1);
  std::vector<uint8_t> message(out[0].frame.bytes.begin() + 18 + 20, out[0].frame.bytes.end());
  CHECK_EQ(fold(add_words(0, message.data(), message.size())), 0xFFFF);

  Frame stacked = tagged;
  stacked.bytes.insert(stacked.bytes.begin() + 16, tag, tag + 4);
  h.model.receive(kClientPort, stacked);
  CHECK(same(h.model.take_output(kServerPort), 0, stacked, FrameClass::Forwarded));
  CHECK_EQ(h.model.counter(link_counter(0, LC_ICMP_REWRITTEN)), 1u);
}

// A server SYN-ACK that hits a server-initiated flow's zero-offset entry (a simultaneous open)
// finds no context of its flow and is dropped and counted.
TEST_CASE(synack_hit_on_server_initiated_entry) {
  Harness h;
  h.model.receive(kServerPort, h.server(kTcpSyn, 0x9000, 0));
  CHECK_EQ(h.model.take_output(kClientPort).size(), 1u);
  h.model.receive(kServerPort, h.server(kTcpSyn | kTcpAck, 0x9000, 0x1235));
  CHECK(h.model.take_output(kClientPort).empty());
  CHECK(h.model.take_output(kServerPort).empty());
  CHECK_EQ(h.model.counter(link_counter(0, LC_SEGMENT_DROPS)), 1u);
  CHECK_EQ(h.model.counter(port_counter(kServerPort, PC_CONSUMED)), 1u);
}
