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

  // IPv6 is bridged by the IPv4 variant, and so is a second VLAN tag
  Harness v6(true);
  Frame ipv6_syn = v6.client(kTcpSyn, 1, 0);
  h.model.receive(kClientPort, ipv6_syn);
  CHECK(same(h.model.take_output(kServerPort), 0, ipv6_syn, FrameClass::Forwarded));
  h.vlan_valid = true;
  h.vlan_tci = 7;
  Frame stacked = h.client(kTcpSyn, 1, 0);
  h.vlan_valid = false;
  const uint8_t inner[4] = {0x81, 0x00, 0x00, 0x05};
  stacked.bytes.insert(stacked.bytes.begin() + 16, inner, inner + 4);
  h.model.receive(kClientPort, stacked);
  CHECK(same(h.model.take_output(kServerPort), 0, stacked, FrameClass::Forwarded));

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
// server's SYN-ACK always hits the new entry: it is spliced and sets both close bits, and
// the proxy builds no RST of its own.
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

// The dual-stack link controller drops every IPv6 segment handed to it and counts it. The
// parser still consumes them, inserts for a server SYN and splices hits.
TEST_CASE(ipv6_segments_dropped_by_link_controller) {
  Harness h(true);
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
